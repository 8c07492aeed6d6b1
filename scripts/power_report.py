#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser(description="Tables of where the workload power of a sign-off run goes: groups, "
                                 "units, clock cells by level and the recirculating enable banks.")
parser.add_argument("run", help="sign-off run folder, such as build/so_release15")
parser.add_argument("--netlist", help="routed netlist of the same layout, by default the run's own layout/final.v")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
parser.add_argument("--output", help="file for the tables, stdout by default")
args = parser.parse_args()
run = args.run
netlist_path = args.netlist or os.path.join(run, "layout", "final.v")
GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    sys.exit(f"FAIL  {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as file:
        return file.read().splitlines()


# Liberty groups as (kind, arguments, attributes, subgroups)
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", "\n".join(read_lines(path)), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        kind, arguments = tokens[position], []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, groups = {}, []
        if tokens[position] == ";":
            position += 1
            return kind, arguments, attributes, groups
        if tokens[position] != "{":
            fail(f"{path}: unparsed group {kind}")
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 4 if tokens[position + 3] == ";" else 3
            elif tokens[position + 1] == "(":
                groups.append(group())
            else:
                fail(f"{path}: unparsed token {tokens[position]!r}")
        position += 1
        return kind, arguments, attributes, groups

    try:
        top = group()
        return top[2], {cell[1][0]: cell for cell in top[3] if cell[0] == "cell"}
    except IndexError:
        fail(f"{path}: ends inside a group")


def subgroups(node, kind):
    return [child for child in node[3] if child[0] == kind]


def pin_of(cell, name):
    for pin in subgroups(cell, "pin"):
        if pin[1][0] == name:
            return pin
    fail(f"Liberty: {cell[1][0]} has no pin {name}")


def internal_groups(pin, related=None):
    return [group for group in subgroups(pin, "internal_power") if group[2].get("related_pin") == related]


# Liberty's operators share Python's order (! & ^ |), so an expression is
# evaluated on truth tables held in integers.
def expression(text):
    if re.search(r"[^\w\s!*&+|^()]", text) or re.search(r"[\w)]\s+[\w(!]", text):
        fail(f"Liberty: unparsed expression {text!r}")
    python = re.sub(r"\b1\b", "ONES", text.replace("!", "~").replace("*", "&").replace("+", "|"))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return compile(python, text, "eval"), names, text.replace(" ", "")


def evaluate(function, values, ones):
    return eval(function[0], {"__builtins__": {}}, dict(values, ONES=ones)) & ones


def truth_tables(names):
    ones = (1 << (1 << len(names))) - 1
    return ones, {name: sum(1 << code for code in range(1 << len(names)) if code >> index & 1)
                  for index, name in enumerate(names)}


def lookup(table, slew, load=None):
    tables = {child[0]: [[float(number) for number in row.split(",")] for row in child[1]] for child in table[3]}
    values = tables["values"]
    if "index_1" not in tables:
        return values[0][0]

    def axis(name, value):
        points = tables[name][0]
        upper = min(max(next((index for index, point in enumerate(points) if point >= value), len(points) - 1), 1),
                    len(points) - 1)
        return upper - 1, min(max((value - points[upper - 1]) / (points[upper] - points[upper - 1]), 0.0), 1.0)

    first, first_share = axis("index_1", slew)
    if load is None:
        return values[0][first] + first_share * (values[0][first + 1] - values[0][first])
    second, second_share = axis("index_2", load)
    low, high = (values[row][second] + second_share * (values[row][second + 1] - values[row][second])
                 for row in (first, first + 1))
    return low + first_share * (high - low)


# one rising and one falling edge, pJ
def energy(group, slew, load=None):
    return sum(lookup(table, slew, load) for table in group[3] if table[0] in ("rise_power", "fall_power"))


library_attributes, library = read_liberty(args.liberty)
volts = float(library_attributes.get("nom_voltage", "nan"))
functions, outputs = {}, {}
for name, cell in library.items():
    outputs[name] = {pin[1][0] for pin in subgroups(cell, "pin") if pin[2].get("direction") == "output"}
    if not (subgroups(cell, "ff") or subgroups(cell, "latch") or subgroups(cell, "statetable")):
        functions[name] = {pin[1][0]: expression(pin[2]["function"])
                           for pin in subgroups(cell, "pin") if "function" in pin[2]}

# sign-off figures, instance power, the tool's groups and the activity
report_path = os.path.join(run, "report.json")
try:
    figures = json.loads("\n".join(read_lines(report_path))).get("figures", {})
except json.JSONDecodeError as error:
    fail(f"{report_path}: {error}")
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "clock_slew_ps"):
    if key not in figures:
        fail(f"{report_path}: no figure {key}")

table_path = os.path.join(run, "power", "instances.tsv")
rows = read_lines(table_path)
if rows[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
    fail(f"{table_path}: unexpected header")
power = {}
for number, line in enumerate(rows[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        power[fields[0]] = (fields[1], *(float(field) * 1e3 for field in fields[2:]))
    except ValueError:
        fail(f"{table_path}:{number}: unparsed line {line[:80]!r}")

groups_path = os.path.join(run, "power", "clocks.log")
tool_group = {}
finished = False
for number, line in enumerate(read_lines(groups_path), 1):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
        tool_group.setdefault(fields[2], fields[1])
    elif line == "SCRIPT FINISHED":
        finished = True
    elif not (len(fields) == 4 and fields[0] == "CLOCK"):
        fail(f"{groups_path}:{number}: unparsed line {line[:80]!r}")
if not finished:
    fail(f"{groups_path}: the run did not finish")

activity_path = os.path.join(run, "activity", "activity.tcl")
activity = {}
depth = 0
for number, line in enumerate(read_lines(activity_path), 1):
    match = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if depth == 0 and match:
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{activity_path}:{number}: unparsed line {line[:80]!r}")
    elif depth or line.startswith("foreach "):
        depth += line.count("{") - line.count("}")
    elif line.strip():
        fail(f"{activity_path}:{number}: unparsed line {line[:80]!r}")
if not activity:
    fail(f"{activity_path}: no activity")


def pin_activity(name, pin=None):
    key = name if pin is None else f"{name}.{pin}"
    if key not in activity:
        fail(f"{activity_path}: no activity for {key}")
    return activity[key]


# routed netlist
instances = {}
connection = r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s]+)?\s*\)"
for statement in re.sub(r"//[^\n]*", "", "\n".join(read_lines(netlist_path))).split(";"):
    statement = statement.strip()
    if not statement or statement == "endmodule" or re.match(r"(module|input|output|inout|wire)\b", statement):
        continue
    match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
    if not match or re.sub(connection, "", match.group(3)).strip(" \n,"):
        fail(f"{netlist_path}: unparsed statement {statement[:80]!r}")
    pins = {}
    for pin, net in re.findall(connection, match.group(3)):
        if net.startswith("{"):
            bits = re.findall(r"\\\S+|[^,\s{}]+", net)
            pins.update((f"{pin}[{len(bits) - 1 - index}]", bit.lstrip("\\")) for index, bit in enumerate(bits))
        elif net:
            pins[pin] = net.lstrip("\\")
    instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
if not instances:
    fail(f"{netlist_path}: no instance")
missing = [name for name in instances if name not in power]
if missing:
    fail(f"{len(missing)} instances of the netlist are not in {table_path}, such as {missing[0]}")

driver, loads = {}, collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()) or cell not in library and pin.startswith("A_DOUT"):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def net_activity(net):
    return pin_activity(*driver[net]) if net in driver else pin_activity(net)


def output_loads(name):
    cell, pins = instances[name]
    return [load for pin, net in pins.items() if pin in outputs.get(cell, ()) for load, _ in loads.get(net, [])]


# the sign-off's groups, summed again to hold what was read to its figures
def tool_group_of(name, cell):
    if cell not in library:
        return "SRAM macros"
    return {"clock": "clock network", "sequential": "registers"}.get(tool_group.get(name), "logic")


totals = collections.defaultdict(lambda: [0.0] * 4)
for name, (cell, *values) in power.items():
    for group in (tool_group_of(name, cell), "total"):
        totals[group] = [sum(pair) for pair in zip(totals[group], values)]
for group, key in (("total", "power_mw"), ("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
                   ("logic", "combinational_power_mw"), ("SRAM macros", "macro_power_mw")):
    if abs(totals[group][3] - figures[key]) > 1e-4 * figures["power_mw"]:
        fail(f"{group}: {totals[group][3]:.4f} mW in {table_path}, {figures[key]:.4f} mW in {report_path}")

# clock trees from the ports, through buffers, inverters and gates
flop_cells = {cell for cell, _ in instances.values() if cell in library and subgroups(library[cell], "ff")}
clock_cells, clock_depth, clock_gate, flop_clock = {}, {}, {}, {}
for port in ("clk_core", "pclk"):
    frontier, depth = [(port, None)], 0
    while frontier:
        depth += 1
        following = []
        for net, gate in frontier:
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if cell in flop_cells and pin == "CLK":
                    flop_clock[name] = (port, gate)
                elif cell == GATE_CELL and pin == "CLK" or re.match(r"sg13g2_(inv|buf)_\d+$", cell) and pin == "A":
                    clock_cells[name], clock_depth[name] = port, depth
                    clock_gate[name] = name if cell == GATE_CELL else gate
                    out = pins.get("GCLK" if cell == GATE_CELL else "Y" if "inv" in cell else "X")
                    if out:
                        following.append((out, name if cell == GATE_CELL else gate))
        frontier = following
unclocked = [name for name, (cell, _) in instances.items() if cell in flop_cells and name not in flop_clock]
if unclocked:
    fail(f"{len(unclocked)} flops reach no clock port through the trees, such as {unclocked[0]}")
hub_depth = min(clock_depth[name] for name, port in clock_cells.items()
                if port == "clk_core" and instances[name][0] == GATE_CELL)
below_hub = ["head drivers"] + [f"template level {level}" for level in range(1, 7)] + \
            ["register taps", "upper leaf cells", "lower leaf cells"]


# levels by the tree's own name prefixes, and by depth below the gates
def clock_level(name):
    cell = instances[name][0]
    if clock_cells[name] == "pclk":
        if cell == GATE_CELL:
            return "pclk gates"
        return "pclk trees behind the gates" if clock_gate[name] else "pclk tree"
    for prefix, level in (("clk_load", "trim loads"), ("clk_dummy", "dummy loads"), ("clk_root", "root and trunk"),
                          ("clk_trunk", "root and trunk"), ("clk_free_head", "heads"), ("clk_bank", "bank buffers")):
        if name.startswith(prefix):
            return level
    if cell == GATE_CELL:
        return "heads" if name.startswith("u_") else "bank gates"
    if "_gates_" in name:
        return "taps of bank gates"
    if any(instances[load][0] not in library for load in output_loads(name)):
        return "SRAM taps"
    if not 1 <= clock_depth[name] - hub_depth <= len(below_hub):
        fail(f"clock cell {name} at an unexpected depth")
    return below_hub[clock_depth[name] - hub_depth - 1]


# units: a cell of synthesis without a name goes with the units it drives
def prefix_unit(name):
    if name in clock_cells:
        return f"{clock_cells[name]} clock tree"
    if name.startswith(("FILLER_", "DECAP_")) or name not in instances:
        return "fill and decap"
    return name.split(".")[0] if name.startswith("u_") else None


unit_of, visiting = {}, set()


def unit(name):
    stack = [name]
    while stack:
        current = stack[-1]
        if current in unit_of:
            stack.pop()
            continue
        named = prefix_unit(current)
        targets = output_loads(current)
        pending = [load for load in targets if load not in unit_of and load not in visiting and not prefix_unit(load)]
        if not named and pending and current not in visiting:
            visiting.add(current)
            stack.extend(pending)
            continue
        votes = collections.Counter(prefix_unit(load) or unit_of.get(load) for load in targets)
        votes.pop(None, None)
        unit_of[current] = named or (votes.most_common(1)[0][0] if votes else "others")
        stack.pop()
    return unit_of[name]


# recirculating enables: a net on one of whose values D equals the flop's own Q
def root(net):
    inverted, path = 0, []
    while net in driver:
        name, pin = driver[net]
        cell, pins = instances[name]
        function = functions.get(cell, {}).get(pin)
        if not function or function[2] not in ("A", "(A)", "!A", "!(A)"):
            break
        inverted ^= function[2].startswith("!")
        path.append(name)
        net = pins["A"]
    return net, inverted, path


def cone(flop, levels):
    pins = instances[flop][1]
    q = root(pins["Q"])[0]
    top, top_inverted, top_path = root(pins["D"])
    nodes, leaves, depth_of, frontier = {}, [], {top: 0}, [top]
    for level in range(levels + 1):
        following = []
        for net in frontier:
            source = driver.get(net)
            function = functions.get(instances[source[0]][0], {}).get(source[1]) if source else None
            if net == q or function is None or level == levels:
                leaves.append(net)
                continue
            inputs = {pin: root(instances[source[0]][1][pin]) for pin in function[1]}
            nodes[net] = (source[0], function, inputs)
            for source_net, _, _ in inputs.values():
                if source_net not in depth_of:
                    depth_of[source_net] = level + 1
                    following.append(source_net)
        frontier = following
    return q, top, top_inverted, top_path, nodes, leaves, depth_of


def recirculation(flop):
    found = None
    for levels in (1, 2, 3, 4):
        q, top, top_inverted, top_path, nodes, leaves, depth_of = cone(flop, levels)
        if q not in leaves:
            continue
        if len(leaves) > 14:
            break
        ones, value = truth_tables(leaves)
        shift = 1 << leaves.index(q)

        def value_of(net):
            if net not in value:
                function, inputs = nodes[net][1:]
                value[net] = evaluate(function, {pin: value_of(source) ^ (ones if inverted else 0)
                                                 for pin, (source, inverted, _) in inputs.items()}, ones)
            return value[net]

        def with_q(function, bit):
            half = function & (value[q] if bit else value[q] ^ ones)
            return half | (half >> shift if bit else half << shift)

        for net in nodes:
            value_of(net)
        d = value[top] ^ (ones if top_inverted else 0)
        d_low, d_high = with_q(d, 0), with_q(d, 1)
        hold = ~d_low & d_high & ones
        if not hold:
            break
        candidates = []
        for net, function in value.items():
            if net == q or with_q(function, 0) != with_q(function, 1):
                continue
            for polarity in (0, 1):
                where = function if polarity else function ^ ones
                if where and where & hold == where and where != ones:
                    candidates.append((depth_of[net], -bin(where).count("1"), net, polarity, where))
        if not candidates:
            found = "no select"
            continue
        _, _, select, polarity, where = min(candidates)

        # The mux cells count only where a net of the cone already holds the
        # loaded value; otherwise the enable is folded into the next-state
        # logic, which a gate would not remove.
        loading = ~where & ones
        plain = d_low & loading == d_high & loading and any(
            with_q(function, 0) == with_q(function, 1) and (function ^ d) & loading in (0, loading)
            for net, function in value.items() if net not in (q, top))
        mux = set()
        if plain:
            mux.update(top_path)
            for net in nodes:
                if with_q(value[net], 0) != with_q(value[net], 1):
                    mux.add(nodes[net][0])
                    for source, _, path in nodes[net][2].values():
                        if source == q or source in nodes and nodes[source][0] in mux:
                            mux.update(path)
            mux = {name for name in mux if all(load in mux | {flop} for load in output_loads(name))}
        return select, polarity, mux
    return found


# Liberty energies at the sign-off's clock slew
slew = figures["clock_slew_ps"] / 1000.0
gate = library[GATE_CELL]
gate_clock = energy(internal_groups(pin_of(gate, "CLK"))[0], slew)
gate_output = next(group for group in internal_groups(pin_of(gate, "GCLK"), "CLK") if "when" not in group[2])
gate_enable = next(group for group in internal_groups(pin_of(gate, "GATE")) if "when" not in group[2])


def still_energy(cell, q_value):
    results = []
    for scan in (0, 1):
        state = {"RESET_B": 1, "SCE": 0, "D": q_value, "Q": q_value, "Q_N": 1 - q_value, "SCD": scan}
        matched = [group for group in internal_groups(pin_of(library[cell], "CLK")) if "when" in group[2]
                   and evaluate(expression(group[2]["when"]), state, 1)]
        if len(matched) != 1:
            fail(f"Liberty: {cell}/CLK has {len(matched)} internal power groups for the data still at Q = {q_value}")
        results.append(energy(matched[0], slew))
    return sum(results) / 2


still = {cell: (still_energy(cell, 0), still_energy(cell, 1)) for cell in flop_cells}


def clock_pin_uw(flop):
    low, high = still[instances[flop][0]]
    duty = pin_activity(flop, "Q")[1]
    return pin_activity(flop, "CLK")[0] / 2 * (low * (1 - duty) + high * duty) * 1e-6


# The timer's figure of a clock pin: the unconditional table in full plus
# each conditional one at its state's probability, the pins taken as
# independent. For a held flop that is about twice the data-still figure.
def timed_clock_uw(flop):
    total = 0.0
    for group in internal_groups(pin_of(library[instances[flop][0]], "CLK")):
        share = 1.0
        if "when" in group[2]:
            condition = expression(group[2]["when"])
            ones, values = truth_tables(condition[1])
            true = evaluate(condition, values, ones)
            duties = [pin_activity(flop, name)[1] for name in condition[1]]
            share = sum(math.prod(duty if code >> index & 1 else 1 - duty for index, duty in enumerate(duties))
                        for code in range(1 << len(duties)) if true >> code & 1)
        total += share * energy(group, slew)
    return pin_activity(flop, "CLK")[0] / 2 * total * 1e-6


# registers and ports behind a select net, a few levels of logic back
def origins(net, levels=6):
    found, frontier = set(), [net]
    for _ in range(levels):
        following = []
        for current in frontier:
            name, pin = driver.get(current, (current, None))
            function = functions.get(instances[name][0], {}).get(pin) if pin else None
            if function:
                following += [instances[name][1][input_pin] for input_pin in function[1]]
            else:
                found.add(name.split("$")[0])
        frontier = following
    return sorted(found)


# banks by clock, upstream gate, select net and the value that holds
banks = collections.defaultdict(list)
unbanked = collections.Counter()
muxes = {}
for flop in sorted(flop_clock):
    found = recirculation(flop)
    if found == "no select":
        unbanked[(flop_clock[flop][0], prefix_unit(flop))] += 1
    elif found:
        select, polarity, muxes[flop] = found
        banks[(*flop_clock[flop], select, polarity)].append(flop)

bank_rows = []
for (port, gate_name, select, polarity), flops in banks.items():
    toggles, duty = net_activity(select)
    frequency = pin_activity(flops[0], "CLK")[0] / 2

    # A flop behind a gate loads only on an edge that the gate passes, so the
    # select's loading cycles are all taken to fall on such edges.
    passed = frequency * 2 / pin_activity(port)[0]
    loading = min(1.0, (duty if polarity == 0 else 1 - duty) / passed) if passed else 1.0
    clock_uw = sum(clock_pin_uw(flop) for flop in flops)
    timed_uw = sum(timed_clock_uw(flop) for flop in flops)
    mux_uw = sum(power[name][4] for flop in flops for name in muxes[flop]) * 1e3
    load = len(flops) * float(pin_of(library[instances[flops[0]][0]], "CLK")[2]["capacitance"])
    cost_uw = (frequency * (gate_clock + loading * energy(gate_output, slew, load))
               + toggles / 2 * energy(gate_enable, slew)) * 1e-6
    source = driver.get(select)
    bank_rows.append({
        "port": port, "clock": gate_name.split(".")[-2] if "." in (gate_name or "") else gate_name or "free",
        "unit": collections.Counter(prefix_unit(flop) for flop in flops).most_common(1)[0][0],
        "width": len(flops), "select": select, "held": "high" if polarity else "low",
        "driver": f"{instances[source[0]][0]} ``{source[0]}``" if source else "port", "origins": origins(select),
        "registers": sorted({re.sub(r"\[\d+\]", "", flop.split("$")[0]) for flop in flops}),
        "loading": loading, "clock_uw": clock_uw, "mux_uw": mux_uw, "cost_uw": cost_uw,
        "saving_uw": clock_uw * (1 - loading) + mux_uw - cost_uw,
        "timed_uw": timed_uw * (1 - loading) + mux_uw - cost_uw})

# tables
output = open(args.output, "w") if args.output else sys.stdout


def table(title, header, lines):
    def row(cells):
        return ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in cells)
    output.write(f".. csv-table:: {title}\n   :header: {row(header)}\n\n")
    for line in lines:
        output.write(f"   {row(line)}\n")
    output.write("\n")


def sentence(text):
    output.write(textwrap.fill(text, 78) + "\n\n")


def plural(count, noun):
    return f"{count} {noun}{'s' if count != 1 else ''}"


def mw(value):
    return f"{value:.3f}"


output.write(f".. generated by scripts/power_report.py from {run} and {netlist_path}\n\n")
definitions = {"clock network": "every cell with a clock on an output pin", "registers": "every other register",
               "logic": "every other cell", "SRAM macros": "every macro"}
lines = [[group, definitions[group], *map(mw, totals[group])] for group in definitions]
lines.append(["total", "", *map(mw, totals["total"])])
table("Workload power at the typical corner by the sign-off's groups (mW)",
      ["Group", "Instances", "Internal", "Switching", "Leakage", "Total"], lines)

pins = [sum(clock_pin_uw(flop) for flop in flop_clock) / 1e3, sum(timed_clock_uw(flop) for flop in flop_clock) / 1e3]
clock_mw, registers_mw = totals["clock network"][3], totals["registers"][3]
lines = [["clock network", mw(clock_mw), mw(clock_mw)],
         ["registers' clock pins", *(mw(part) for part in pins)],
         ["clock network and registers' clock pins", *(mw(clock_mw + part) for part in pins)],
         ["registers, the rest", *(mw(registers_mw - part) for part in pins)],
         ["logic", mw(totals["logic"][3]), mw(totals["logic"][3])],
         ["SRAM macros", mw(totals["SRAM macros"][3]), mw(totals["SRAM macros"][3])]]
table("The registers' clock pins beside the clock network (mW)",
      ["Part", "Clock pins with the data still", "Clock pins as timed"], lines)

unit_power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, (cell, *values) in power.items():
    named = prefix_unit(name)
    entry = unit_power[named or unit(name)]
    entry[0] += 1
    entry[1 if named else 2] += values[3]
    entry[3] += values[3] if cell not in library else 0.0
lines = [[name, f"{count:,}", mw(macro), mw(named - macro), mw(assigned), mw(named + assigned),
          f"{100 * (named + assigned) / totals['total'][3]:.1f}"]
         for name, (count, named, assigned, macro) in sorted(unit_power.items(), key=lambda item: -sum(item[1][1:3]))]
table("Workload power by unit (mW)",
      ["Unit", "Cells", "SRAM macros", "Other named cells", "Cells of synthesis assigned", "Total", "Share (%)"],
      lines)

levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name in clock_cells:
    entry = levels[clock_level(name)]
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += power[name][index + 1]
order = ["root and trunk", "heads"] + below_hub + ["taps of bank gates", "bank gates", "bank buffers", "SRAM taps",
                                                   "dummy loads", "trim loads", "pclk tree",
                                                   "pclk gates", "pclk trees behind the gates"]
lines = [[level, levels[level][0], *map(mw, levels[level][1:]), f"{100 * levels[level][4] / clock_mw:.1f}"]
         for level in order if level in levels]
lines.append(["total", len(clock_cells),
              *(mw(sum(entry[index] for entry in levels.values())) for index in range(1, 5)),
              f"{100 * sum(entry[4] for entry in levels.values()) / clock_mw:.1f}"])
table("Clock cells by level (mW)", ["Level", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
      lines)

copies = collections.defaultdict(lambda: [0, 0.0])
for name in clock_cells:
    if clock_cells[name] == "clk_core" and clock_level(name) != "root and trunk":
        entry = copies[clock_gate[name] or "free"]
        entry[0] += 1
        entry[1] += power[name][4]
lines = [[copy.split(".")[-2] if copy in instances and "." in copy else copy,
          f"{pin_activity(copy, 'GATE')[1]:.3f}" if copy in instances else "1", count, mw(total)]
         for copy, (count, total) in sorted(copies.items(), key=lambda item: -item[1][1])]
table("clk_core below the hub by copy, with its head and trims (mW)",
      ["Copy", "Share of edges passed", "Cells", "Power"], lines)

# An open-output load's own power is its input's internal power; the
# charge of its input capacitance is in the switching power of its tap.
loads_by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name in clock_cells:
    if clock_level(name) in ("trim loads", "dummy loads"):
        cell = instances[name][0]
        entry = loads_by_cell[(clock_level(name), cell)]
        entry[0] += 1
        entry[1] += power[name][4] * 1e3
        capacitance = float(pin_of(library[cell], "A")[2]["capacitance"]) * 1e-12
        entry[2] += capacitance * volts ** 2 * pin_activity(name, "A")[0] / 2 * 1e6
lines = [[kind, cell, count, f"{float(pin_of(library[cell], 'A')[2]['capacitance']) * 1e3:.1f}", f"{own:.1f}",
          f"{charge:.1f}", f"{own + charge:.1f}"]
         for (kind, cell), (count, own, charge) in sorted(loads_by_cell.items())]
lines.append(["total", "", sum(entry[0] for entry in loads_by_cell.values()), "",
              *(f"{sum(entry[index] for entry in loads_by_cell.values()):.1f}" for index in (1, 2)),
              f"{sum(entry[1] + entry[2] for entry in loads_by_cell.values()):.1f}"])
table(f"Open-output loads on clk_core, input charge at {volts} V (uW)",
      ["Kind", "Cell", "Count", "Input (fF)", "Own power", "Input charge", "Both"], lines)

multiplexers = {name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_mux2_")}
fed_back = 0
for flop in flop_clock:
    source = driver.get(root(instances[flop][1]["D"])[0], ("",))[0]
    if source in multiplexers:
        arms = {root(instances[source][1][arm])[0] for arm in ("A0", "A1")}
        fed_back += root(instances[flop][1]["Q"])[0] in arms
sentence(f"The netlist holds {len(multiplexers)} sg13g2_mux2 cells, and {fed_back or 'none'} of them feed a flop's "
         f"own Q back to its D. Of the {len(flop_clock):,} flops, {sum(map(len, banks.values())):,} hold on one "
         f"select net and {sum(unbanked.values())} recirculate without one.")


def names(items, count=3):
    return ", ".join(f"``{item}``" for item in items[:count]) + (f" and {len(items) - count} more"
                                                                 if len(items) > count else "")


def bank_table(port, title):
    selected = sorted((row for row in bank_rows if row["port"] == port), key=lambda row: -row["saving_uw"])
    listed = [row for row in selected if row["width"] > 1 and (port == "clk_core" or row["clock"] == "free")]
    lines = [[row["unit"], row["clock"], names(row["registers"]), row["width"],
              f"``{row['select']}``, {row['held']} holds, from {row['driver']}", names(row["origins"]),
              f"{row['loading']:.3f}", f"{row['clock_uw']:.2f}", f"{row['mux_uw']:.2f}", f"{row['cost_uw']:.2f}",
              f"{row['saving_uw']:.2f}"] for row in listed]
    table(title, ["Unit", "Clock", "Registers", "Flops", "Select", "Select's sources", "Loads", "Clock pins (uW)",
                  "Muxes (uW)", "Gate (uW)", "Saving (uW)"], lines)
    single = [row for row in selected if row["width"] == 1]
    behind = [row for row in selected if row not in listed and row not in single]
    for text, rest in (("of one flop", single), ("behind the inferred gates", behind)):
        if rest:
            width, saving = sum(row["width"] for row in rest), sum(row["saving_uw"] for row in rest)
            sentence(f"Not listed on {port}: {plural(len(rest), 'bank')} {text}, {plural(width, 'flop')} in all, "
                     f"saving {saving:.2f} uW together.")


bank_table("clk_core", "Enable banks on clk_core of two flops or more")
bank_table("pclk", "Enable banks on pclk of two flops or more")

per_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
for row in bank_rows:
    key = (row["port"], row["unit"])
    values = (1, row["width"], 0, row["clock_uw"], row["mux_uw"], row["saving_uw"], row["timed_uw"])
    per_unit[key] = [total + value for total, value in zip(per_unit[key], values)]
for key, count in unbanked.items():
    per_unit[key][2] += count
lines = [[port, name, *entry[:3], *(f"{value:.1f}" for value in entry[3:])]
         for (port, name), entry in sorted(per_unit.items())]
lines.append(["both", "total", *(sum(entry[index] for entry in per_unit.values()) for index in range(3)),
              *(f"{sum(entry[index] for entry in per_unit.values()):.1f}" for index in range(3, 7))])
table("Enable banks by unit", ["Clock", "Unit", "Banks", "Flops", "Recirculating flops without one select net",
                              "Clock pins (uW)", "Muxes (uW)", "Saving (uW)", "Saving as timed (uW)"], lines)

lines = []
for width in (3, 4, 5):
    line = [f"at least {width}"]
    for limit in (0.1, 0.5, 1.0):
        chosen = [row for row in bank_rows if row["width"] >= width and row["loading"] < limit]
        line.append(f"{sum(row['saving_uw'] for row in chosen):.1f}, {sum(row['timed_uw'] for row in chosen):.1f} "
                    f"({len(chosen)} banks, {sum(row['width'] for row in chosen)} flops)")
    lines.append(line)
table("Saving of gating the banks within the limits on both clocks, uW with the data still and as timed",
      ["Flops in the bank", "Loads below 0.1", "Loads below 0.5", "Loads below 1.0"], lines)

sentence(f"The typical Liberty at {slew * 1e3:.1f} ps gives {GATE_CELL} {gate_clock * 100:.3f} uW on CLK at "
         f"100 MHz, and {energy(gate_output, slew, 0.024) * 100:.3f} uW more on GCLK into 24 fF when it passes "
         "every edge. With the data still it gives " + " and ".join(
             f"{cell} {low * 100:.3f} uW on CLK with Q low and {high * 100:.3f} uW with Q high"
             for cell, (low, high) in sorted(still.items())) + ".")
