import argparse
import os
import sys

import klayout.db as db

from check_gds import flow_settings
from keepout import keepout_box

METAL5 = (67, 0)
TOPMETAL1 = (126, 0)

# The kit's rules for a stack from Metal5 up to TopMetal2 (technology LEF):
# TopVia1 0.42 um with 0.1 um of Metal5 and 0.42 um of TopMetal1 round it,
# TopVia2 0.9 um with 0.5 um of TopMetal1 round it. Spacing beside the
# block's shapes is the wide-metal figure of each layer.
STACK_METAL5 = 0.62
STACK_TOPMETAL1 = 1.9
SPACING = {"Metal5": 0.6, "TopMetal1": 1.64}


def um(value):
    return round(value * 1000)


# centres on a grid of PITCH where a square of each size lies inside its free region
def fitting(pads, box, pitch):
    margin = max(size for free, size in pads) // 2
    places = []
    y = box.bottom + margin
    while y + margin <= box.top:
        x = box.left + margin
        while x + margin <= box.right:
            if all((db.Region(db.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2)) - free).is_empty()
                   for free, size in pads):
                places.append((x, y))
            x += pitch
        y += pitch
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--supply", default="10 8", help="supply stack pad, width and height in um")
    parser.add_argument("--signals", type=int, default=6, help="signal stacks the monitor needs")
    parser.add_argument("--supplies", type=int, default=2, help="supply stacks the monitor needs")
    args = parser.parse_args()
    for path in (args.gds, args.config):
        if not os.path.isfile(path):
            sys.exit("FAIL  missing " + path)

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"FAIL  {args.gds}: expected one top cell")
    top = layout.top_cells()[0]
    die = top.bbox()
    keepout = db.Box(*keepout_box(flow_settings(args.config), (die.left, die.bottom, die.right, die.top)))
    area = keepout.area() / 1e6
    print(f"keep-out {keepout.left / 1000:.3f} {keepout.bottom / 1000:.3f} {keepout.right / 1000:.3f} "
          f"{keepout.top / 1000:.3f} um, {area:.0f} um2")

    free = {}
    for name, (number, datatype) in (("Metal5", METAL5), ("TopMetal1", TOPMETAL1)):
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"FAIL  {args.gds} has no {name}")
        shapes = db.Region(top.begin_shapes_rec_touching(index, keepout)) & db.Region(keepout)
        if shapes.is_empty():
            sys.exit(f"FAIL  no {name} of the block in the keep-out, which the layout is known to hold")
        room = db.Region(keepout) - shapes.sized(um(SPACING[name]))
        free[name] = room
        print(f"{name}: {shapes.merged().count()} block shapes, {shapes.area() / 1e6:.0f} um2 drawn, "
              f"{room.area() / 1e6:.0f} um2 free ({100 * room.area() / 1e6 / area:.0f}%) "
              f"at {SPACING[name]} um from them")

    # one signal stack: its Metal5 and TopMetal1 pads, one TopMetal1 pad and its spacing apart
    pitch = um(STACK_TOPMETAL1 + SPACING["TopMetal1"])
    metal5 = (free["Metal5"], um(STACK_METAL5))
    topmetal1 = (free["TopMetal1"], um(STACK_TOPMETAL1))
    both = fitting([metal5, topmetal1], keepout, pitch)
    print(f"signal stacks from Metal5 to TopMetal2 that fit side by side at a {pitch / 1000:.2f} um pitch: "
          f"{len(both)} (Metal5 alone allows {len(fitting([metal5], keepout, pitch))}, "
          f"TopMetal1 alone {len(fitting([topmetal1], keepout, pitch))})")

    width, height = (um(float(value)) for value in args.supply.split())
    size = max(width, height)
    supply_pitch = size + um(SPACING["TopMetal1"])
    supply = fitting([(free["Metal5"] & free["TopMetal1"], size)], keepout, supply_pitch)
    print(f"supply stacks of {width / 1000:g} x {height / 1000:g} um that fit side by side: {len(supply)}")
    if len(both) < args.signals or len(supply) < args.supplies:
        sys.exit(f"FAIL  the monitor needs {args.signals} signal and {args.supplies} supply stacks")
    print(f"pass  room for the monitor's {args.signals} signal and {args.supplies} supply stacks")


if __name__ == "__main__":
    main()
