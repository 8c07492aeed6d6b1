import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

from keepout import keepout_box

SETTINGS = ["KEEPOUT_SIZE", "KEEPOUT_CENTER"]
TOP_METAL2 = 134
KEEPOUT_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}


def flow_settings(config, names=SETTINGS):
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               "DESIGN_CONFIG=" + os.path.abspath(config), "WORK_HOME=/tmp"]
    command += ["print-" + name for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        sys.exit("flow settings missing: " + " ".join(missing))
    return settings


def die_area(def_file):
    text = open(def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"{def_file}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def shapes_on(layout, top, layer, box):
    found = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != layer:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, box) if box else top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                if box is None or not (db.Region(polygon) & db.Region(box)).is_empty():
                    found.append((layout.get_info(index), polygon.bbox()))
            shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    for path in (args.gds, args.def_file, args.config):
        if not os.path.isfile(path):
            sys.exit("missing " + path)

    settings = flow_settings(args.config)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    failures = 0

    found = shapes_on(layout, top, TOP_METAL2, None)
    print(("pass  " if not found else "FAIL  ") + f"no shape on TopMetal2 ({len(found)} found"
          + (f", first {found[0][0]} at {found[0][1].to_dtype(layout.dbu)}" if found else "") + ")")
    failures += bool(found)

    # The keep-out is the planned square on the die, as the floorplan
    # derives it. A shape that only touches its edge stays outside.
    die = [round(value * 1000) for value in die_area(args.def_file)]
    keepout = db.DBox(*(edge / 1000 for edge in keepout_box(settings, die)))
    box = keepout.to_itype(layout.dbu)
    print(f"keep-out {keepout}")
    for name, layer in KEEPOUT_LAYERS.items():
        inside = [item for item in shapes_on(layout, top, layer, box) if (item[1] & box).area() > 0]
        print(("pass  " if not inside else "FAIL  ") + f"no {name} shape in the keep-out ({len(inside)} found"
              + (f", first at {inside[0][1].to_dtype(layout.dbu)}" if inside else "") + ")")
        failures += bool(inside)

    if failures:
        sys.exit(f"{failures} check(s) failed")


if __name__ == "__main__":
    main()
