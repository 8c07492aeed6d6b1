import argparse
import os
import sys

import klayout.db as db

from check_gds import flow_settings
from keepout import keepout_box

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# TopMetal1 holds only the supply straps, which are the pins. The rest of
# the layer is covered but for the keep-out, with the layer's minimum spacing
# left round each strap, so that the chip reaches the straps from TopMetal2
# and lays no wire of its own just above the block's Metal5 signals.
SUPPLY_CLEARANCE = {"TopMetal1": 1.64}

# Free room round each pin and on to the die edge. The minimum spacing also
# holds beside wide metal while the parallel run stays under 1 um, and a pin
# reaches 0.72 um into the block.
CLEARANCE = {"Metal2": 0.21, "Metal3": 0.21}


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def box(words):
    x0, y0, x1, y1 = (round(float(word) * 1000) for word in words)
    return db.Box(x0, y0, x1, y1)


def read_abstract(path):
    header, pins = [], []
    macro = size = pin = layer = None
    section = "header"
    for line in open(path):
        words = line.replace(";", " ").split()
        keyword = words[0] if words else ""
        if section == "header":
            if keyword == "MACRO":
                macro = words[1]
                section = "macro"
            else:
                header.append(line)
        elif section == "macro":
            if keyword == "SIZE":
                size = db.Box(0, 0, round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "lines": [line], "rects": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
        elif section == "pin":
            pin["lines"].append(line)
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pin["rects"].append((layer, box(words[1:5])))
            elif keyword in ("POLYGON", "VIA", "PATH"):
                sys.exit(f"{path}: pin {pin['name']} has a {keyword}, only rectangles are taken")
            elif words == ["END", pin["name"]]:
                pins.append(pin)
                section = "macro"
        elif section == "obs" and keyword == "END":
            section = "macro"
    if not macro or not size or not pins:
        sys.exit(f"{path}: no macro, size or pins")
    return header, macro, size, pins


# the pin's box stretched to the nearest die edge
def approach(rect, die):
    gaps = {"west": rect.left - die.left, "east": die.right - rect.right,
            "south": rect.bottom - die.bottom, "north": die.top - rect.top}
    side = min(gaps, key=gaps.get)
    if side == "west":
        return db.Box(die.left, rect.bottom, rect.right, rect.top)
    if side == "east":
        return db.Box(rect.left, rect.bottom, die.right, rect.top)
    if side == "south":
        return db.Box(rect.left, die.bottom, rect.right, rect.top)
    return db.Box(rect.left, rect.bottom, rect.right, die.top)


# merged shapes cut into rectangles, across or along, whichever gives fewer
def rectangles(region):
    merged = region.merged()
    modes = (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
    pieces = min((merged.decompose_trapezoids_to_region(mode) for mode in modes), key=lambda result: result.count())
    boxes = []
    for polygon in pieces.each():
        if not polygon.is_box():
            sys.exit(f"shape {polygon} is not a rectangle")
        boxes.append(polygon.bbox())
    return sorted(boxes, key=lambda item: (item.bottom, item.left))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    for path in (args.abstract, args.gds, args.config):
        if not os.path.isfile(path):
            sys.exit("missing " + path)

    header, macro, die, pins = read_abstract(args.abstract)

    # keep-out as the floorplan places it on the die
    settings = flow_settings(args.config)
    keepout = db.Box(*keepout_box(settings, (die.left, die.bottom, die.right, die.top)))
    outside = db.Region(die) - db.Region(keepout)

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-9 or len(layout.top_cells()) != 1:
        sys.exit(f"{args.gds}: expected one top cell at 1 nm")
    top = layout.top_cells()[0]

    # covered but for the keep-out, where the layer is drawn as it is
    obstructions = {"OVERLAP": rectangles(outside)}
    for name, gds_layer in LAYERS.items():
        index = layout.find_layer(gds_layer, 0)
        pin_shapes = db.Region([rect for pin in pins for layer, rect in pin["rects"] if layer == name])
        if name in SUPPLY_CLEARANCE:
            clearance = round(SUPPLY_CLEARANCE[name] * 1000)
            obstructions[name] = rectangles(outside - pin_shapes.sized(clearance))
            continue
        drawn = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, keepout))
        shapes = outside | (drawn & db.Region(keepout))
        for pin in pins:
            for layer, rect in pin["rects"]:
                if layer != name:
                    continue
                if name not in CLEARANCE:
                    sys.exit(f"pin {pin['name']} on {name}, which has no clearance set")
                clearance = round(CLEARANCE[name] * 1000)
                shapes -= db.Region(approach(rect, die).enlarged(clearance, clearance) & die)
        obstructions[name] = rectangles(shapes)

    with open(args.output + ".new", "w") as lef:
        lef.writelines(header)
        lef.write(f"MACRO {macro}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {macro} 0 0 ;\n")
        lef.write(f"  SIZE {microns(die.width())} BY {microns(die.height())} ;\n  SYMMETRY X Y ;\n")
        for pin in pins:
            lef.writelines(pin["lines"])
        lef.write("  OBS\n")
        for name, boxes in obstructions.items():
            if not boxes:
                continue
            lef.write(f"    LAYER {name} ;\n")
            for item in boxes:
                lef.write(f"      RECT {microns(item.left)} {microns(item.bottom)} "
                          f"{microns(item.right)} {microns(item.top)} ;\n")
        lef.write(f"  END\nEND {macro}\n\nEND LIBRARY\n")
    os.replace(args.output + ".new", args.output)

    for name, boxes in obstructions.items():
        print(f"{name}: {len(boxes)} rectangles")


if __name__ == "__main__":
    main()
