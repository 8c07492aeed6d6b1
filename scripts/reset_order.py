#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(
    description="Check that no order in which a reset reaches its flops can raise the load enable of a register "
                "without reset, and list the flops and resets behind the SRAM enables.")
parser.add_argument("rtl", nargs="+", help="RTL files of the design")
parser.add_argument("--top", default="mti")
parser.add_argument("--spec", default="doc/specification.rst", help="specification with the registers without reset")
parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"])
parser.add_argument("--macro-count", type=int, default=5, help="SRAM macros the design must hold")
parser.add_argument("--macro-pins", nargs="+", default=["A_MEN", "A_WEN"], help="chip and write enable of a macro")
parser.add_argument("--largest-cone", type=int, default=30, help="most cone inputs that are enumerated")
parser.add_argument("--out", required=True, help="folder for the synthesis log and the report")
args = parser.parse_args()



def fail(message):
    print(f"RESET ORDER FAIL: {message}")
    sys.exit(1)


kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
cell_libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
cell_libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in args.macros]
for library in cell_libraries:
    if not os.path.exists(library):
        fail(f"{library} not found")

# registers that the specification lets start unknown
lines = open(args.spec).read().splitlines()
try:
    start = next(index for index, line in enumerate(lines) if "Registers without reset" in line)
except StopIteration:
    fail(f"{args.spec} has no paragraph Registers without reset")
exempt = []
in_table = False
for line in lines[start + 1:]:
    if re.match(r"\S", line) and in_table:
        break
    if line.strip().startswith(".. list-table::"):
        in_table = True
    first_cell = re.match(r"\s*\* - ``([\w.\[\]]+)``", line)
    if in_table and first_cell:
        exempt.append(first_cell.group(1))
if not exempt:
    fail(f"the table of registers without reset in {args.spec} names no register")

# elaborate, flatten, fold feedback muxes into enables, map the logic to single-bit gates
# The kit's cells stay blackboxes read from their timing views. The first netlist is written before
# opt_dff, which renames the flops that it slices, and gives the register names.
os.makedirs(args.out, exist_ok=True)
log = os.path.join(args.out, "yosys.log")
with tempfile.TemporaryDirectory(dir=args.out) as folder:
    named_json = os.path.join(folder, "named.json")
    gates_json = os.path.join(folder, "gates.json")
    script = [f"read_liberty -lib {' '.join(cell_libraries)}",
              f"read_slang {' '.join(args.rtl)} --top {args.top}",
              "proc", "flatten", "opt_clean", f"write_json {named_json}",
              "opt_expr", "opt_clean", "opt_dff -nosdff", "opt_clean"]
    # each pass maps what the previous one made of the arithmetic
    script += [f"techmap {args.top}/t:$*dff* %n"] * 4
    script += ["opt_clean", f"write_json {gates_json}"]
    run = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(gates_json):
        errors = [line for line in open(log, errors="replace") if "ERROR" in line or line.startswith("error:")] \
            if os.path.exists(log) else []
        print("".join(errors[-5:]) + run.stderr[-2000:], end="")
        fail(f"yosys failed on the RTL (status {run.returncode}), see {log}")
    named = json.load(open(named_json))["modules"][args.top]
    design = json.load(open(gates_json))
module = design["modules"][args.top]
blackboxes = {name for name, body in design["modules"].items() if body.get("attributes", {}).get("blackbox")}

# combinations of the first leaves held in one integer
INNER = 20

# flop kinds: clock, data, enable, asynchronous clear or load
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
GATES = {
    "$_BUF_": lambda a, mask: a["A"],
    "$_NOT_": lambda a, mask: a["A"] ^ mask,
    "$_AND_": lambda a, mask: a["A"] & a["B"],
    "$_NAND_": lambda a, mask: (a["A"] & a["B"]) ^ mask,
    "$_OR_": lambda a, mask: a["A"] | a["B"],
    "$_NOR_": lambda a, mask: (a["A"] | a["B"]) ^ mask,
    "$_XOR_": lambda a, mask: a["A"] ^ a["B"],
    "$_XNOR_": lambda a, mask: a["A"] ^ a["B"] ^ mask,
    "$_ANDNOT_": lambda a, mask: a["A"] & (a["B"] ^ mask),
    "$_ORNOT_": lambda a, mask: a["A"] | (a["B"] ^ mask),
    "$_MUX_": lambda a, mask: (a["A"] & (a["S"] ^ mask)) | (a["B"] & a["S"]),
    "$_NMUX_": lambda a, mask: ((a["A"] & (a["S"] ^ mask)) | (a["B"] & a["S"])) ^ mask,
    "$_AOI3_": lambda a, mask: ((a["A"] & a["B"]) | a["C"]) ^ mask,
    "$_OAI3_": lambda a, mask: ((a["A"] | a["B"]) & a["C"]) ^ mask,
    "$_AOI4_": lambda a, mask: ((a["A"] & a["B"]) | (a["C"] & a["D"])) ^ mask,
    "$_OAI4_": lambda a, mask: ((a["A"] | a["B"]) & (a["C"] | a["D"])) ^ mask,
}

for name, cell in module["cells"].items():
    if cell["type"] not in FLOPS and cell["type"] not in GATES and cell["type"] not in blackboxes:
        fail(f"{name} is a {cell['type']}, which this check does not know")

drivers = {}
for name, cell in module["cells"].items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for position, bit in enumerate(cell["connections"][port]):
                drivers[bit] = (name, port, position)
ports = {}
for name, port in module["ports"].items():
    for position, bit in enumerate(port["bits"]):
        ports[bit] = (name, position, port["direction"])


# register names from the netlist before opt_dff, found again in the mapped one by their net names
register_of = {}
for cell_name, cell in named["cells"].items():
    if cell["type"] not in FLOPS:
        if re.match(r"\$.*(dff|latch|sr)", cell["type"]):
            fail(f"{cell_name} is a {cell['type']}, which this check does not know")
        continue
    if not cell_name.startswith("$driver$"):
        fail(f"{cell_name} is a flop without the name of its register")
    register = cell_name[len("$driver$"):]
    # an element of an unpacked array drives part of the array's net
    net = register
    while net not in named["netnames"] and re.search(r"\[\d+\]$", net):
        net = re.sub(r"\[\d+\]$", "", net)
    if net not in named["netnames"] or net not in module["netnames"] \
            or len(named["netnames"][net]["bits"]) != len(module["netnames"][net]["bits"]):
        fail(f"the mapped netlist lost the net of register {register}")
    width = len(cell["connections"]["Q"])
    for position, bit in enumerate(cell["connections"]["Q"]):
        if bit not in named["netnames"][net]["bits"]:
            fail(f"register {register} drives bits outside its net {net}")
        mapped = module["netnames"][net]["bits"][named["netnames"][net]["bits"].index(bit)]
        register_of.setdefault(mapped, (register, position, width))
without_reset_rtl = sorted({name[len("$driver$"):] for name, cell in named["cells"].items()
                            if cell["type"] in ("$dff", "$dffe")})


names_of = {}
for name, net in module["netnames"].items():
    if not name.startswith("$"):
        for bit in net["bits"]:
            names_of.setdefault(bit, []).append(name)


def display_name(register):
    # a flop inside a small cell, such as a synchronizer's output, goes by the net it drives one level up
    scope = register.rsplit(".", 2)
    net = module["netnames"].get(register)
    if len(scope) < 3 or net is None:
        return register
    for name in names_of.get(net["bits"][0], []):
        if name.rsplit(".", 1)[0] == scope[0] and module["netnames"][name]["bits"] == net["bits"]:
            return name
    return register


def flop_label(register, position, width):
    return register if width == 1 else f"{register}[{position}]"


# one record a flop bit
flops = {}
for cell_name, cell in module["cells"].items():
    if cell["type"] not in FLOPS:
        continue
    parameters = {key: int(value, 2) for key, value in cell["parameters"].items() if re.fullmatch(r"[01]+", value)}
    if parameters.get("CLK_POLARITY") != 1:
        fail(f"{cell_name} is clocked on the falling edge")
    connections = cell["connections"]
    for position, bit in enumerate(connections["Q"]):
        if bit not in register_of:
            fail(f"flop {cell_name} bit {position} belongs to no register of the RTL")
        register, index, width = register_of[bit]
        record = {"bit": bit, "register": register, "name": display_name(register), "index": index, "width": width,
                  "label": flop_label(display_name(register), index, width), "cell": cell_name,
                  "clock": connections["CLK"][0], "data": connections["D"][position], "enable": None,
                  "clear": None, "clear_active": None, "value": None}
        if "EN" in connections:
            record["enable"] = (connections["EN"][0], parameters["EN_POLARITY"])
        if cell["type"] in ("$adff", "$adffe"):
            record["clear"] = connections["ARST"][0]
            record["clear_active"] = parameters["ARST_POLARITY"]
            value = cell["parameters"]["ARST_VALUE"]
            value = value[len(value) - 1 - position]
            if value not in ("0", "1"):
                fail(f"{record['label']}: its reset value is '{value}'")
            record["value"] = int(value)
        elif cell["type"] in ("$aldff", "$aldffe"):
            constant = connections["AD"][position]
            if constant not in ("0", "1"):
                fail(f"{record['label']}: its asynchronous load is not a constant")
            record["clear"] = connections["ALOAD"][0]
            record["clear_active"] = parameters["ALOAD_POLARITY"]
            record["value"] = int(constant)
        if isinstance(record["clear"], str):
            fail(f"{record['label']}: its reset is the constant {record['clear']}")
        flops[bit] = record


def clock_root(bit):
    # through the clock gate cells to the clock pin
    for _ in range(8):
        if bit in ports:
            return ports[bit][0]
        driver = drivers.get(bit)
        if driver is None or module["cells"][driver[0]]["type"] not in blackboxes \
                or "CLK" not in module["cells"][driver[0]]["connections"]:
            return None
        bit = module["cells"][driver[0]]["connections"]["CLK"][0]
    return None


for record in flops.values():
    record["root"] = clock_root(record["clock"])
    if record["root"] is None:
        fail(f"{record['label']}: no clock pin found behind its clock")

# reset pins clear the synchronizers' flops directly, and every other reset is formed from one of them
reset_pins = {}
for record in flops.values():
    if record["clear"] in ports:
        pin = ports[record["clear"]][0]
        active = record["clear_active"]
        if reset_pins.setdefault(pin, active) != active:
            fail(f"reset pin {pin} clears flops at both levels")
if not reset_pins:
    fail("no flop is cleared by a reset pin")


def cone(root):
    # combinational fan-in of a bit, back to flops, pins, blackbox outputs and constants
    gates, leaves, seen, stack = [], [], set(), [root]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                fail(f"an undefined bit '{bit}' in the cone of {describe_bit(root)}")
            continue
        if bit in flops or bit in ports:
            leaves.append(bit)
            continue
        driver = drivers.get(bit)
        if driver is None:
            fail(f"net {describe_bit(bit)} has no driver")
        cell = module["cells"][driver[0]]
        if cell["type"] in blackboxes:
            leaves.append(bit)
            continue
        gates.append(driver[0])
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(cell["connections"][port])
    return gates, leaves


def describe_bit(bit):
    if bit in flops:
        return flops[bit]["label"]
    if bit in ports:
        name, position, _ = ports[bit]
        return name if len(module["ports"][name]["bits"]) == 1 else f"{name}[{position}]"
    if bit in drivers and module["cells"][drivers[bit][0]]["type"] in blackboxes:
        return f"{drivers[bit][0]}.{drivers[bit][1]}[{drivers[bit][2]}]"
    return net_name(bit)


def net_name(bit, scope=None):
    # the name of a net in the scope given, or else nearest the top
    names = names_of.get(bit)
    if not names:
        return f"net {bit}"
    local = [name for name in names if scope and name.rsplit(".", 1)[0] == scope]
    name = min(local or names, key=lambda name: (name.count("."), len(name), name))
    net = module["netnames"][name]
    return name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]"


# the reset pin behind each flop's reset, through gates and the synchronizers' flops
pin_of_clear = {}


def reset_pin_of(bit):
    if bit in pin_of_clear:
        return pin_of_clear[bit]
    pins, seen, stack = set(), set(), [bit]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ports:
            if ports[bit][0] in reset_pins:
                pins.add(ports[bit][0])
            continue
        if bit in flops:
            if flops[bit]["clear"] is not None:
                stack.append(flops[bit]["clear"])
            continue
        _, leaves = cone(bit)
        stack.extend(leaves)
    if len(pins) != 1:
        fail(f"reset net {net_name(bit)} is formed from the reset pins {sorted(pins) or 'none'}, one expected")
    pin_of_clear[bit] = pins.pop()
    return pin_of_clear[bit]


for record in flops.values():
    record["pin"] = reset_pin_of(record["clear"]) if record["clear"] is not None else None
    record["net"] = net_name(record["clear"]) if record["clear"] is not None else None

# each reset pin clears the flops of one clock
clock_of_pin = {}
for pin in reset_pins:
    roots = {record["root"] for record in flops.values() if record["pin"] == pin}
    if len(roots) != 1:
        fail(f"reset pin {pin} clears flops of the clocks {sorted(roots)}, one expected")
    clock_of_pin[pin] = roots.pop()
pin_of_clock = {clock: pin for pin, clock in clock_of_pin.items()}
if len(pin_of_clock) != len(clock_of_pin) or len(pin_of_clock) != 2:
    fail(f"reset pins and clocks {clock_of_pin}, two domains of one reset each expected")
other_pin = {pin: next(other for other in reset_pins if other != pin) for pin in reset_pins}


def gate_order(gates, output):
    # the cone's gates, each after the gates that drive it
    inside = {module["cells"][name]["connections"]["Y"][0]: name for name in gates}
    order, done, visiting = [], set(), set()
    for start in gates:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in done:
                continue
            if expanded:
                visiting.discard(name)
                done.add(name)
                order.append(name)
                continue
            if name in visiting:
                fail(f"a combinational loop in the cone of {describe_bit(output)}")
            visiting.add(name)
            stack.append((name, True))
            cell = module["cells"][name]
            for port, direction in cell["port_directions"].items():
                driver = inside.get(cell["connections"][port][0]) if direction == "input" else None
                if driver is not None and driver not in done:
                    stack.append((driver, False))
    return order


def rise(output, polarity, leaves, gates, reached):
    # Can a set of reached flops, each taken to its reset value, raise the output from 0?
    # The output is tabled for every value of the leaves, one bit a combination of the first
    # INNER leaves, one integer a combination of the others.
    count = len(leaves)
    inner = min(count, INNER)
    size = 1 << inner
    mask = (1 << size) - 1
    patterns = []
    for index in range(inner):
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        width = 2 << index
        while width < size:
            pattern |= pattern << width
            width *= 2
        patterns.append(pattern & mask)
    order = gate_order(gates, output)
    cells = [module["cells"][name] for name in order]
    high = []
    for outer in range(1 << (count - inner)):
        values = {"0": 0, "1": mask}
        for index, bit in enumerate(leaves):
            values[bit] = patterns[index] if index < inner else mask * ((outer >> (index - inner)) & 1)
        for cell in cells:
            inputs = {port: values[cell["connections"][port][0]] for port, direction in cell["port_directions"].items()
                      if direction == "input"}
            values[cell["connections"]["Y"][0]] = GATES[cell["type"]](inputs, mask)
        high.append(values[output] if polarity else values[output] ^ mask)

    # every state that some arrivals lead to from a state in which the output is 0, one variable at a time
    index_of = {bit: index for index, bit in enumerate(leaves)}
    steps = [(index_of[bit], value) for bit, value in reached.items()]
    after = [table ^ mask for table in high]
    for index, value in steps:
        if index < inner:
            shift = 1 << index
            for outer, table in enumerate(after):
                if value == 0:
                    after[outer] = table | ((table & patterns[index]) >> shift)
                else:
                    after[outer] = table | ((table & ~patterns[index] & mask) << shift)
        else:
            flag = 1 << (index - inner)
            for outer in range(len(after)):
                if bool(outer & flag) == bool(value):
                    after[outer] |= after[outer ^ flag]
    state = None
    for outer, table in enumerate(high):
        if table & after[outer]:
            state = (outer << inner) | ((table & after[outer] & -(table & after[outer])).bit_length() - 1)
            break
    if state is None:
        return None

    def lookup(tables, state):
        return (tables[state >> inner] >> (state & (size - 1))) & 1

    # A witness near the reset state: the fewest flops still away from their reset value, and the
    # fewest of those reached. The search has a budget, past which the first state found is traced.
    reset_state = sum(value << index for index, value in steps)
    indexes = [index for index, _ in steps]
    free = [index for index in range(count) if index not in indexes]
    budget = 1 << 16
    witness = None
    for distance in range(1, len(indexes) + 1):
        for away in itertools.combinations(indexes, distance):
            for choice in range(1 << len(free)):
                start = reset_state
                for index in away:
                    start ^= 1 << index
                for position, index in enumerate(free):
                    start |= ((choice >> position) & 1) << index
                budget -= 1
                if lookup(high, start):
                    continue
                for size_reached in range(1, distance + 1):
                    for arrived in itertools.combinations(away, size_reached):
                        budget -= 1
                        moved = start
                        for index in arrived:
                            moved ^= 1 << index
                        if lookup(high, moved):
                            witness = (start, list(arrived))
                            break
                    if witness or budget < 0:
                        break
                if witness or budget < 0:
                    break
            if witness or budget < 0:
                break
        if witness or budget < 0:
            break

    if witness is None:
        # back from the state found to one in which the output is 0, then forward to its first rise
        path = []
        while lookup(high, state):
            for index, value in steps:
                earlier = state ^ (1 << index)
                if (state >> index) & 1 == value and lookup(after, earlier):
                    path.append(index)
                    state = earlier
                    break
            else:
                fail(f"no way back from a reached state in the cone of {describe_bit(output)}")
        start = state
        arrived = []
        for index in reversed(path):
            arrived.append(index)
            state ^= 1 << index
            if lookup(high, state):
                break
        for index in list(arrived):
            trial = [other for other in arrived if other != index]
            moved = start
            for other in trial:
                moved ^= 1 << other
            if trial and lookup(high, moved):
                arrived = trial
        witness = (start, arrived)

    # the witness again, evaluated gate by gate
    start, arrived = witness
    values = {bit: (start >> index_of[bit]) & 1 for bit in leaves}
    moved = dict(values)
    for index in arrived:
        moved[leaves[index]] = reached[leaves[index]]
    if evaluate(cells, output, values) != 1 - polarity or evaluate(cells, output, moved) != polarity:
        fail(f"the witness found for the cone of {describe_bit(output)} does not hold")
    later = [bit for bit, value in reached.items() if values[bit] != value and index_of[bit] not in arrived]
    return {"order": [leaves[index] for index in arrived], "later": later, "start": values}


def evaluate(cells, output, leaves):
    values = {"0": 0, "1": 1, **leaves}
    for cell in cells:
        inputs = {port: values[cell["connections"][port][0]] for port, direction in cell["port_directions"].items()
                  if direction == "input"}
        values[cell["connections"]["Y"][0]] = GATES[cell["type"]](inputs, 1)
    return values[output]


report = []


def group_text(leaves, own):
    # the cone's flops one register a part, with their reset net and value
    groups = {}
    for bit in leaves:
        if bit in flops:
            record = flops[bit]
            key = (record["name"], record["width"], record["net"] if record["pin"] == own else None,
                   record["pin"] is None)
            groups.setdefault(key, []).append((record["index"], record["value"]))
        else:
            groups.setdefault((describe_bit(bit), 0, None, bit in ports), []).append((0, None))
    parts = []
    for (name, width, net, flag), bits in sorted(groups.items(), key=lambda item: item[0][0]):
        bits.sort(reverse=True)
        if width > 1:
            indexes = [index for index, _ in bits]
            if indexes == list(range(indexes[0], indexes[-1] - 1, -1)) and len(indexes) > 1:
                name += f"[{indexes[0]}:{indexes[-1]}]"
            else:
                name += "[" + ",".join(str(index) for index in indexes) + "]"
        if width == 0:
            parts.append(f"pin {name}" if flag else f"{name} (blackbox output)")
        elif net is not None:
            value = "".join(str(value) for _, value in bits)
            value = value if len(bits) == 1 else f"{len(bits)}'b{value}"
            parts.append(f"{name} ({net} to {value})")
        else:
            parts.append(f"{name} ({'no reset' if flag else 'other reset'})")
    return parts


def analyse(title, output, polarity, clock):
    # cone, domains and the reset's orders of one enable
    own = pin_of_clock[clock]
    other = other_pin[own]
    gates, leaves = cone(output)
    reached, problems = {}, []
    report.append(f"{title}: {clock}, {len(gates)} gates, {len(leaves)} inputs")
    for bit in sorted(leaves, key=describe_bit):
        label = describe_bit(bit)
        if bit in flops:
            record = flops[bit]
            if record["root"] != clock:
                problems.append(f"{label} is clocked by {record['root']}")
            if record["pin"] == other:
                problems.append(f"{label} is cleared by the {other} reset")
            if record["pin"] == own:
                reached[bit] = record["value"]
            reset = "no reset" if record["pin"] is None else f"{record['net']} to {record['value']}"
            report.append(f"  {label}: {record['root']}, {reset}")
        elif bit in ports:
            name = ports[bit][0]
            if name == other:
                problems.append(f"pin {name} is in the cone")
            if name == own:
                reached[bit] = reset_pins[name]
            report.append(f"  pin {label}")
        else:
            report.append(f"  {label}: blackbox output")
    parts = group_text(leaves, own)
    if len(leaves) > args.largest_cone:
        return {"own": own, "other": other, "cone": parts, "problems": problems,
                "too_large": f"{len(leaves)} inputs, more than {args.largest_cone} to enumerate", "rise": None}
    found = rise(output, polarity, leaves, gates, reached)
    if found:
        report.append("  rises from " + ", ".join(f"{describe_bit(bit)}={value}" for bit, value in found["start"].items())
                      + " when the reset reaches " + ", ".join(describe_bit(bit) for bit in found["order"]))
    else:
        report.append(f"  no order in which {own} reaches the cone raises it")
    return {"own": own, "other": other, "cone": parts, "problems": problems, "too_large": None, "rise": found}


def order_text(found, own):
    text = f"rises when the {own} reset reaches " + ", ".join(describe_bit(bit) for bit in found["order"])
    if found["later"]:
        text += " before " + ", ".join(describe_bit(bit) for bit in found["later"])
    else:
        text += " and stays high in reset"
    return text


# registers without reset
failed = []
no_reset = {}
for bit, record in flops.items():
    if record["clear"] is None:
        no_reset.setdefault(record["register"], []).append(record)
found_names = sorted(no_reset)
for name in sorted(set(found_names) | set(without_reset_rtl) | set(exempt)):
    if name not in exempt:
        print(f"{name}: FAIL, a register without reset that the specification does not list")
        failed.append(name)
    elif name not in found_names:
        print(f"{name}: FAIL, listed without reset but no such register without reset was found")
        failed.append(name)
for name in exempt:
    if name not in no_reset:
        continue
    records = no_reset[name]
    clocks = {record["root"] for record in records}
    if len(clocks) != 1:
        print(f"{name}: FAIL, its bits are clocked by {sorted(clocks)}")
        failed.append(name)
        continue
    clock = clocks.pop()
    enables = set()
    for record in records:
        if record["enable"] is not None:
            enables.add(record["enable"])
            continue
        # a feedback multiplexer that opt_dff left in front of D
        driver = drivers.get(record["data"])
        cell = module["cells"][driver[0]] if driver else None
        if cell is None or cell["type"] != "$_MUX_" or record["bit"] not in (
                cell["connections"]["A"][0], cell["connections"]["B"][0]):
            enables.add(None)
            continue
        enables.add((cell["connections"]["S"][0], 0 if cell["connections"]["A"][0] == record["bit"] else 1))
    if None in enables:
        print(f"{name}: FAIL, a bit is loaded at every {clock} edge")
        failed.append(name)
        continue
    verdicts = []
    width = len(records)
    for enable, polarity in sorted(enables, key=lambda item: str(item)):
        enable_name = describe_bit(enable) if enable in flops else net_name(enable, name.rsplit(".", 1)[0])
        enable_text = f"enable {'' if polarity else '~'}{enable_name}"
        title = f"{name} {enable_text}"
        result = analyse(title, enable, polarity, clock)
        verdict = list(result["problems"])
        if result["too_large"]:
            verdict.append(f"cone too large ({result['too_large']})")
        elif result["rise"]:
            verdict.append("enable " + order_text(result["rise"], result["own"]))
        if not verdict:
            verdict.append(f"no order in which the {result['own']} reset reaches the cone raises the enable")
        verdicts.append((not result["problems"] and not result["too_large"] and not result["rise"],
                         f"{enable_text}, cone {', '.join(result['cone'])}: " + "; ".join(verdict)))
    passed = all(ok for ok, _ in verdicts)
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {clock}, {width} bits, " + "; ".join(text for _, text in verdicts))
    if not passed:
        failed.append(name)


# SRAM enables
macros = sorted(name for name, cell in module["cells"].items() if cell["type"] in args.macros)
if len(macros) != args.macro_count:
    print(f"SRAM macros: FAIL, {len(macros)} found, {args.macro_count} expected")
    failed.append("SRAM macros")
pulsed = []
for macro in macros:
    cell = module["cells"][macro]
    clock = clock_root(cell["connections"]["A_CLK"][0])
    if clock not in pin_of_clock:
        print(f"{macro}: FAIL, no clock pin found behind its clock")
        failed.append(macro)
        continue
    for pin in args.macro_pins:
        title = f"{macro}.{pin}"
        if pin not in cell["connections"]:
            print(f"{title}: FAIL, no such pin")
            failed.append(title)
            continue
        result = analyse(title, cell["connections"][pin][0], 1, clock)
        verdict = list(result["problems"])
        if result["too_large"]:
            verdict.append(f"cone too large ({result['too_large']})")
        if verdict:
            print(f"{title}: FAIL, {clock}, " + "; ".join(verdict))
            failed.append(title)
            continue
        if result["rise"]:
            pulse = "can pulse: pin " + order_text(result["rise"], result["own"])
            pulsed.append(title)
        else:
            pulse = f"no order in which the {result['own']} reset reaches the cone raises it"
        print(f"{title}: PASS, {clock}, cone {', '.join(result['cone'])}, no flop of the {result['other']} reset; {pulse}")

open(os.path.join(args.out, "report.txt"), "w").write("\n".join(report) + "\n")
if failed:
    print(f"RESET ORDER FAIL: {', '.join(failed)}")
    sys.exit(1)
print(f"RESET ORDER PASS: no order of its own reset raises the load enable of {' or '.join(exempt)}, "
      f"and no SRAM enable pin of {len(macros)} macros takes a flop of the other reset "
      f"({len(pulsed)} of {len(macros) * len(args.macro_pins)} can pulse in their own reset)")
