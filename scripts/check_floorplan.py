import argparse
import fnmatch
import os
import subprocess
import sys

import odb
from openroad import Design, Tech

from keepout import keepout_box, specified_center
from pin_plan import PlanError, compare, conflicts, read_plan

SETTINGS = [
    "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "FILL_CELLS", "DECAP_CELLS",
    "FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT_RATIO", "MACRO_HALO",
    "KEEPOUT_SIZE", "KEEPOUT_CENTER", "SCAN_CHAINS", "SCAN_DOMAINS",
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_PLAN",
]
UTILIZATION_TOLERANCE = 2.0
RATIO_TOLERANCE = 0.005
CHANNEL_UNDER_RING = 120.0
RING_STANDOFF = 60.0
SCAN_ENABLE_FANOUT = 8
CENTER_TOLERANCE = 0.005
BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

MACROS = [
    ("u_sweep0", "*u_sweep0*", "north"),
    ("u_sweep1", "*u_sweep1*", "north"),
    ("u_sweep2", "*u_sweep2*", "south"),
    ("u_average", "*u_average*", "south"),
    ("u_ring", "*u_ring*", "north"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def flow_settings(config):
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               "DESIGN_CONFIG=" + os.path.abspath(config), "WORK_HOME=/tmp"]
    command += ["print-" + name for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        sys.exit("flow settings missing: " + " ".join(missing))
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def microns(box, dbu):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*(edge / dbu for edge in box))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def clock_port(net, seen):
    if net is None or net.getName() in seen:
        return None
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    source = driver(net)
    if source is None:
        return None
    for pin in ("CLK", "A"):
        iterm = source.getInst().findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return clock_port(iterm.getNet(), seen)
    return None


def data_source(net):
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not is_buffer(inst):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def cone_flops(inst):
    # flops behind the D pin through any logic, so that a synchronizer fed
    # through a reset bypass mux still counts as a first stage
    flops, stack, seen = set(), [inst.findITerm("D").getNet()], set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            continue
        cell = source.getInst()
        if cell.getMaster().findMTerm("SCD") is not None:
            flops.add(cell.getName())
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal():
                stack.append(iterm.getNet())
    return flops


def loads_through_buffers(net):
    pins, ports, stack, seen = [], [], [net], set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        stack.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def pin_edge(master):
    edges = set()
    width, height = master.getWidth(), master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        box = mterm.getBBox()
        if box.yMin() == 0:
            edges.add("south")
        elif box.yMax() == height:
            edges.add("north")
        elif box.xMin() == 0:
            edges.add("west")
        elif box.xMax() == width:
            edges.add("east")
        else:
            edges.add("inside")
    return edges


def turned(edge, orient):
    flip_y = {"north": "south", "south": "north"}
    flip_x = {"east": "west", "west": "east"}
    if orient in ("MX", "R180"):
        edge = flip_y.get(edge, edge)
    if orient in ("MY", "R180"):
        edge = flip_x.get(edge, edge)
    return edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout, whose blockages the final report has removed")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        sys.exit("no layout " + args.def_file)

    settings = flow_settings(args.config)
    tech = Tech()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid()
    report = Report()

    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    ratio = width / height
    target_ratio = float(settings["FLOORPLAN_ASPECT_RATIO"])
    report.check(abs(ratio / target_ratio - 1) <= RATIO_TOLERANCE,
                 f"outline {width / dbu:.2f} x {height / dbu:.2f} um, ratio {ratio:.4f} (target {target_ratio})")

    # keep-out
    keepout = keepout_box(settings, die, dbu)
    size = keepout[2] - keepout[0]
    print(f"keep-out {microns(keepout, dbu)}")

    inside = [inst.getName() for inst in block.getInsts() if overlap(box_of(inst.getBBox()), keepout)]
    report.check(not inside, f"no instance in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows = [row.getName() for row in block.getRows() if overlap(box_of(row.getBBox()), keepout)]
    report.check(not rows, f"no row in the keep-out ({len(rows)} found)")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {shape.getTechLayer().getName()}
                if layers & set(KEEPOUT_LAYERS) and overlap(box_of(shape), keepout):
                    shapes += 1
    report.check(shapes == 0, f"no Metal1 to Metal4 supply shape in the keep-out ({shapes} found)")

    if args.routed:
        # the router kept to the blockages if no signal wire or via lies on
        # Metal1 to Metal4 inside the keep-out
        wires = 0
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() in ("POWER", "GROUND") or wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    else:
                        layers = {piece.layer.getName()}
                    if layers & set(KEEPOUT_LAYERS) and overlap(box_of(shape.getBox()), keepout):
                        wires += 1
        report.check(wires == 0, f"no signal wire on Metal1 to Metal4 in the keep-out ({wires} found)")
    else:
        hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages()
                if blockage.getInstance() is None and not blockage.isSoft() and blockage.getMaxDensity() == 0]
        covered = any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]
                      for b in hard)
        report.check(covered, "a hard placement blockage covers the keep-out")
        specified = specified_center(settings, die)
        grid_nm = 1000 * grid / dbu
        for layer in KEEPOUT_LAYERS:
            found = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
                     if obstruction.getBBox().getTechLayer().getName() == layer
                     and overlap(box_of(obstruction.getBBox()), keepout)]
            report.check(len(found) == 1, f"one routing blockage on {layer} in the keep-out ({len(found)} found)")
            if len(found) != 1:
                continue
            b = found[0]
            report.check(all(edge % grid == 0 for edge in b),
                         f"{layer} blockage {microns(b, dbu)} on the {grid_nm:g} nm manufacturing grid")
            offset = ((b[0] + b[2]) / 2 - specified[0], (b[1] + b[3]) / 2 - specified[1])
            report.check(max(abs(value) for value in offset) <= CENTER_TOLERANCE * dbu + 1e-6,
                         f"{layer} blockage centred within {1000 * CENTER_TOLERANCE:g} nm of the specified point "
                         f"({1000 * offset[0] / dbu:+.1f}, {1000 * offset[1] / dbu:+.1f} nm)")
            report.check(b == keepout, f"{layer} blockage is the keep-out exactly")

    # utilization as planned: the netlist's cells, after scan replacement,
    # and the macros over the core less the keep-out; cells that placement
    # added are shown apart
    fill = tuple(settings["FILL_CELLS"].split())
    decap = tuple(settings["DECAP_CELLS"].split()[0::2])
    netlist_area = added_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getName() in fill or (args.routed and master.getName() in decap):
            continue
        elif inst.getSourceType() == "TIMING":
            added_area += area
        else:
            netlist_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - size * size
    utilization = 100.0 * (netlist_area + macro_area) / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.2f} % (target {target} +- {UTILIZATION_TOLERANCE}), "
                 f"{100.0 * (netlist_area + added_area + macro_area) / core_area:.2f} % with the cells placement added")

    # macros
    placed = {}
    for name, pattern, facing in MACROS:
        found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                 and fnmatch.fnmatchcase(inst.getName(), pattern)]
        report.check(len(found) == 1, f"{name}: one macro matches ({len(found)})")
        if len(found) != 1:
            continue
        inst = found[0]
        box = box_of(inst.getBBox())
        placed[name] = box
        edges = pin_edge(inst.getMaster())
        report.check(len(edges) == 1 and "inside" not in edges, f"{name}: signal pins on one edge of the LEF ({sorted(edges)})")
        faces = turned(next(iter(edges)), inst.getOrient())
        report.check(faces == facing, f"{name}: {inst.getOrient()}, pins face {faces} (planned {facing})")
        report.check(box[0] % grid == 0 and box[1] % grid == 0, f"{name}: on the manufacturing grid")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name}: fixed")

    if len(placed) == len(MACROS):
        report.check(placed["u_sweep1"][2] == core[2] and placed["u_average"][2] == core[2],
                     "u_sweep1 and u_average flush with the east core edge")
        report.check(placed["u_sweep0"][1] == core[1] and placed["u_sweep1"][1] == core[1],
                     "u_sweep0 and u_sweep1 form the south row")
        report.check(placed["u_sweep2"][3] == core[3] and placed["u_average"][3] == core[3],
                     "u_sweep2 and u_average form the north row")
        report.check(placed["u_sweep0"][2] <= placed["u_sweep1"][0] and placed["u_sweep2"][2] <= placed["u_average"][0],
                     "u_sweep0 west of u_sweep1, u_sweep2 west of u_average")
        ring = placed["u_ring"]
        standoff = (ring[0] - core[0]) / dbu
        beside = (core[0], ring[1], ring[0], ring[3])
        rows_beside = [row for row in block.getRows() if overlap(box_of(row.getBBox()), beside)]
        report.check(standoff <= RING_STANDOFF and not rows_beside,
                     f"u_ring at the west core edge, {standoff:.2f} um in, with {len(rows_beside)} rows beside it")
        south_top = max(placed["u_sweep0"][3], placed["u_sweep1"][3])
        north_bottom = min(placed["u_sweep2"][1], placed["u_average"][1])
        gap = (ring[1] - south_top) / dbu
        report.check(gap >= CHANNEL_UNDER_RING and ring[3] <= north_bottom,
                     f"u_ring in the middle band, {gap:.2f} um above the south row")

        # a gap between macros is a channel unless the halos fill it
        spacing = 2 * float(settings["MACRO_HALO"]) * dbu + grid
        names = sorted(placed)
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                a, b = placed[names[first]], placed[names[second]]
                along_x = min(a[2], b[2]) - max(a[0], b[0])
                along_y = min(a[3], b[3]) - max(a[1], b[1])
                if along_x > 0:
                    across, along = max(a[1], b[1]) - min(a[3], b[3]), along_x
                elif along_y > 0:
                    across, along = max(a[0], b[0]) - min(a[2], b[2]), along_y
                else:
                    continue
                walled = across > spacing and along > across
                report.check(not walled, f"{names[first]} and {names[second]}: no channel walled on both long sides "
                             f"({across / dbu:.1f} um wide, {along / dbu:.1f} um long)")

    # every pin at its planned place
    pitches = {layer.getName(): layer.getPitch() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING" and layer.getPitch() > 0}
    try:
        plan = read_plan(settings["PIN_PLAN"], pitches)
    except (PlanError, OSError, KeyError, ValueError) as error:
        report.check(False, f"pin plan readable ({error})")
        plan = None
    if plan is not None:
        pin_boxes = {}
        unplaced = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins = bterm.getBPins()
            boxes = [box for pin in pins for box in pin.getBoxes()]
            if len(boxes) != 1 or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                unplaced.append(bterm.getName())
                continue
            pin_boxes[bterm.getName()] = (boxes[0].getTechLayer().getName(), box_of(boxes[0]))
        report.check(not unplaced, f"every signal port has one placed pin ({len(unplaced)} without"
                     f"{': ' + unplaced[0] if unplaced else ''})")
        found = conflicts(plan)
        clocks = ", ".join(f"{name} {pin['clear']}" for name, pin in plan.items() if pin["clear"] > 1)
        report.check(not found, f"the plan's {len(plan)} pins keep their free tracks (clock pins: {clocks})"
                     f"{' (' + found[0] + ')' if found else ''}")
        differences = compare(plan, pin_boxes, die, dbu)
        for interface in dict.fromkeys(pin["interface"] for pin in plan.values()):
            members = [pin for pin in plan.values() if pin["interface"] == interface]
            faults = differences.get(interface, [])
            report.check(not faults, f"{interface}: {len(members)} pin{'s' if len(members) > 1 else ''} on the "
                         f"{members[0]['edge']} edge, "
                         f"{members[0]['layer']}, from {min(pin['along'] for pin in members) / 1000:.3f} um, "
                         f"as planned{' (' + '; '.join(faults[:2]) + ')' if faults else ''}")
        extra = differences.get("unplanned", [])
        report.check(not extra, f"every pin is planned{' (' + extra[0] + ')' if extra else ''}")

    # scan chains
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().findMTerm("SCD") is None
                   and inst.getMaster().findMTerm("CLK") is not None and inst.getMaster().findMTerm("D") is not None]
    report.check(bool(scan_flops) and not plain_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    domain = {inst.getName(): clock_port(inst.findITerm("CLK").getNet(), set()) for inst in scan_flops}

    first_stages = set()
    for inst in scan_flops:
        source = data_source(inst.findITerm("D").getNet())
        if source is None or source.getMaster().getName() in TIES:
            first_stages.add(inst.getName())
        elif any(domain.get(flop) != domain[inst.getName()] for flop in cone_flops(inst)):
            first_stages.add(inst.getName())

    planned = []
    words = settings["SCAN_DOMAINS"].split()
    for clock, count in zip(words[0::2], words[1::2]):
        planned += [clock] * int(count)
    chains = int(settings["SCAN_CHAINS"])
    report.check(len(planned) == chains, f"{chains} chains planned across {settings['SCAN_DOMAINS']}")

    stitched = {}
    lengths = {}
    for index in range(chains):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            report.check(False, f"chain {index}: scan_in[{index}] is connected")
            continue
        net, chain, ended, problem = scan_in.getNet(), [], False, ""
        while not ended and not problem:
            pins, ports = loads_through_buffers(net)
            scan_pins = [iterm for iterm in pins if iterm.getMTerm().getName() == "SCD"]
            if f"scan_out[{index}]" in ports and not scan_pins:
                ended = True
            elif len(scan_pins) != 1:
                problem = f"{len(scan_pins)} scan inputs after {chain[-1] if chain else 'scan_in'}"
            else:
                flop = scan_pins[0].getInst()
                if flop.getName() in stitched:
                    problem = f"{flop.getName()} already in chain {stitched[flop.getName()]}"
                else:
                    stitched[flop.getName()] = index
                    chain.append(flop.getName())
                    net = flop.findITerm("Q").getNet()
        report.check(ended and bool(chain), f"chain {index}: scan_in[{index}] to scan_out[{index}] "
                     f"through {len(chain)} flops{' (' + problem + ')' if problem else ''}")
        if not chain:
            continue
        lengths[index] = len(chain)
        clocks = {domain[name] for name in chain}
        expected = planned[index] if index < len(planned) else None
        report.check(clocks == {expected}, f"chain {index}: clock domain {sorted(map(str, clocks))} (planned {expected})")
        report.check(chain[-1] not in first_stages, f"chain {index}: ends on {chain[-1]}, not a synchronizer's first stage")

    missing = [inst.getName() for inst in scan_flops if inst.getName() not in stitched]
    report.check(not missing, f"every scan flop is in a chain ({len(missing)} left out)")
    for clock in set(planned):
        sizes = [lengths[i] for i in range(chains) if i < len(planned) and planned[i] == clock and i in lengths]
        if sizes:
            report.check(max(sizes) - min(sizes) <= 1, f"chains on {clock} balanced ({min(sizes)} to {max(sizes)} flops)")

    # scan enable tree
    scan_en = block.findBTerm("scan_en")
    enables = [inst.findITerm("SCE") for inst in block.getInsts() if inst.findITerm("SCE") is not None]
    if scan_en is None or scan_en.getNet() is None:
        report.check(False, "scan_en is connected")
    else:
        pins, _ = loads_through_buffers(scan_en.getNet())
        foreign = [iterm for iterm in pins if iterm.getMTerm().getName() != "SCE"]
        reached = {iterm.getInst().getName() for iterm in pins if iterm.getMTerm().getName() == "SCE"}
        unreached = [iterm for iterm in enables if iterm.getInst().getName() not in reached]
        fanout = 0
        stack, seen = [scan_en.getNet()], set()
        while stack:
            net = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            fanout = max(fanout, len(loads))
            for iterm in loads:
                if is_buffer(iterm.getInst()):
                    stack += [o.getNet() for o in iterm.getInst().getITerms() if o.isOutputSignal()]
        report.check(not foreign and not unreached and fanout <= SCAN_ENABLE_FANOUT,
                     f"scan_en drives its own buffer tree: {len(reached)} enables, {len(foreign)} other loads, "
                     f"{len(unreached)} unreached, largest fanout {fanout}")

    # routing layers
    report.check(settings["MIN_ROUTING_LAYER"] == "Metal2" and settings["MAX_ROUTING_LAYER"] == "Metal5",
                 f"signals route on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    top_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    top_shapes += via.getTopLayer().getName() == "TopMetal2"
                else:
                    top_shapes += shape.getTechLayer().getName() == "TopMetal2"
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            top_shapes += sum(box.getTechLayer().getName() == "TopMetal2" for box in pin.getBoxes())
    report.check(top_shapes == 0, f"nothing on TopMetal2 ({top_shapes} shapes)")
    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
        report.check(layers == {"TopMetal1"}, f"{supply} pins on TopMetal1 ({sorted(layers)})")
        failed = design.evalTclString(f"catch {{check_power_grid -net {supply}}}")
        report.check(failed == "0", f"{supply}: every rail, strap and cell reaches the grid")

    print(f"{report.failures} of the checks failed" if report.failures else "all checks passed")
    sys.exit(1 if report.failures else 0)


main()
