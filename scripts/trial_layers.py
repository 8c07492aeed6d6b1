import argparse
import collections
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gds import flow_settings  # noqa: E402
from keepout import keepout_box  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(one, other):
    return max(0, min(one[2], other[2]) - max(one[0], other[0])) * max(0, min(one[3], other[3]) - max(one[1], other[1]))


def inside(one, other):
    return other[0] <= one[0] and other[1] <= one[1] and one[2] <= other[2] and one[3] <= other[3]


def place(transform, box):
    corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
    for corner in corners:
        transform.apply(corner)
    xs, ys = [corner.x() for corner in corners], [corner.y() for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def load(args, *others):
    lefs = [args.tech_lef, args.stdcell_lef, args.block_lef, args.monitor_lef]
    missing = [path for path in [args.def_file, *others, *lefs] if not os.path.isfile(path)]
    if missing:
        sys.exit("FAIL  missing " + " ".join(missing))
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    # The block lives only as long as its design and technology objects.
    return (tech, design), design.getBlock()


def via_shapes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def cut_layer(via):
    return next((box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"), None)


# every chip shape on a routing layer: (net, kind, layer, box, cut layer of its via)
def chip_shapes(block):
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer, box in via_shapes(via, x, y):
                        yield name, "special via", layer, box, cut_layer(via)
                else:
                    yield name, "special wire", sbox.getTechLayer().getName(), rect(sbox), None
        wire = net.getWire()
        if wire is None:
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
                    x, y = shape.getViaXY()
                    for layer, box in via_shapes(via, x, y):
                        yield name, "via", layer, box, cut_layer(via)
                else:
                    yield name, "wire", piece.layer.getName(), rect(shape.getBox()), None
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield bterm.getNet().getName(), "pin", box.getTechLayer().getName(), rect(box), None


def block_frame(block, name):
    hard = block.findInst(name)
    if hard is None:
        sys.exit(f"FAIL  no instance {name}")
    straps = collections.defaultdict(list)
    for iterm in hard.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        if iterm.getNet() is None:
            sys.exit(f"FAIL  {name}/{mterm.getName()} is on no net")
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "TopMetal1":
                    straps[iterm.getNet().getName()].append(place(hard.getTransform(), rect(box)))
    if not straps:
        sys.exit(f"FAIL  {hard.getMaster().getName()} has no TopMetal1 supply pin")
    return hard, rect(hard.getBBox()), straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--block", default="u_block")
    parser.add_argument("--monitor", default="u_monitor")
    parser.add_argument("--block-lef", default="views/mti.lef")
    parser.add_argument("--monitor-lef", default="tests/cases/trial_monitor.lef")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--stdcell-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    args = parser.parse_args()

    keep, block = load(args, args.config)
    dbu = block.getDbUnitsPerMicron()
    settings = flow_settings(args.config)
    hard, outline, straps = block_frame(block, args.block)
    master = hard.getMaster()
    keepout = place(hard.getTransform(), keepout_box(settings, (0, 0, master.getWidth(), master.getHeight()), dbu))
    monitor = block.findInst(args.monitor)
    if monitor is None:
        sys.exit(f"FAIL  no instance {args.monitor}")
    monitor_nets = {iterm.getNet().getName() for iterm in monitor.getITerms() if iterm.getNet()}
    # Pins on the block's own signal ports are reached by the chip's wires, so
    # a chip shape on a pin's layer that stays within that pin is access, not
    # a wire over the block.
    pins = collections.defaultdict(list)
    for iterm in hard.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                pins[net.getName(), box.getTechLayer().getName()].append(place(hard.getTransform(), rect(box)))

    def um(box):
        return "({:.2f}, {:.2f})-({:.2f}, {:.2f})".format(*(value / dbu for value in box))

    print(f"{args.block} outline {um(outline)}, keep-out {um(keepout)}")
    print(f"{args.monitor} nets: {' '.join(sorted(monitor_nets))}")

    found = collections.Counter()
    first = {}
    allowed = collections.Counter()
    length = collections.Counter()
    for net, kind, layer, box, cut in chip_shapes(block):
        if layer not in LAYERS or overlap(box, outline) == 0:
            continue
        # only the part inside the outline is judged
        clipped = (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
        if layer == "TopMetal1" and kind == "wire":
            length[net] += max(clipped[2] - clipped[0], clipped[3] - clipped[1])
        if cut == "TopVia2" and layer == "TopMetal1" and any(inside(clipped, strap) for strap in straps.get(net, [])):
            allowed["TopVia2 landing"] += 1
            continue
        if net in monitor_nets and inside(clipped, keepout):
            allowed["monitor net in the keep-out"] += 1
            continue
        if any(inside(clipped, pin) for pin in pins.get((net, layer), [])):
            allowed["pin access"] += 1
            continue
        found[layer, net, kind] += 1
        first.setdefault((layer, net, kind), box)

    for reason, count in sorted(allowed.items()):
        print(f"allowed: {count} shapes, {reason}")
    by_layer = collections.Counter()
    for (layer, net, kind), count in found.items():
        by_layer[layer] += count
    for layer in LAYERS:
        if by_layer[layer]:
            nets = sorted({net for item_layer, net, _ in found if item_layer == layer})
            print(f"{layer}: {by_layer[layer]} shapes of {len(nets)} nets inside the outline")
    for (layer, net, kind), count in sorted(found.items(), key=lambda item: (LAYERS.index(item[0][0]), -item[1], item[0][1])):
        print(f"  {layer:<9} {net:<24} {kind:<12} {count:>5}  first at {um(first[layer, net, kind])}")
    total_length = sum(length.values()) / dbu
    print(f"TopMetal1 chip wire inside the outline: {total_length:.1f} um on {len(length)} nets")
    total = sum(found.values())
    if total:
        sys.exit(f"FAIL  {total} chip shapes on Metal1 to TopMetal1 inside the block's outline")
    print("pass  no chip shape on Metal1 to TopMetal1 inside the block's outline but landings, pin access and the monitor's own")


if __name__ == "__main__":
    main()
