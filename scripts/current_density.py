"""DC current of the supply grid against the kit's limits per layer and via."""

import argparse
import csv
import re
import sys

# segment layers of the drop analysis and the cut between them
CUTS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
}


def read_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2].rstrip(";"))
    return limits


def read_macro_pins(paths, nets):
    """Shortest side of each supply pin shape of the macros, per layer."""
    widths = {}
    for path in paths:
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"] and pin.rstrip("!") in nets:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                side = min(abs(x1 - x0), abs(y1 - y0))
                widths[layer] = min(widths.get(layer, side), side)
    return widths


def read_def(path, nets):
    """Narrowest special wire per layer, and fewest cuts per cut layer."""
    units = None
    cuts_of_via = {}
    widths = {}
    vias_used = set()
    section = None
    net = None
    via = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif re.match(r"(VIAS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "VIAS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                via = match.group(1)
            match = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
            if match and via:
                cuts_of_via.setdefault(via, [match.group(1), 1])
            match = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
            if match and via:
                cuts_of_via[via][1] = int(match.group(1)) * int(match.group(2))
        elif section == "SPECIALNETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            if net not in nets:
                continue
            for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", line):
                if int(width) > 0:
                    widths[layer] = min(widths.get(layer, int(width)), int(width))
            for name in re.findall(r"\) (\S+)\s*$", line):
                if not name.startswith("("):
                    vias_used.add(name)
    if units is None:
        sys.exit(f"FAIL  {path} has no UNITS line")
    fewest = {}
    for name in vias_used:
        if name not in cuts_of_via:
            continue
        layer, count = cuts_of_via[name]
        fewest[layer] = min(fewest.get(layer, count), count)
    return {layer: width / units for layer, width in widths.items()}, fewest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    limits = read_limits(args.lef)
    wire_widths, via_cuts = read_def(args.def_path, set(args.nets))
    for layer, width in read_macro_pins(args.macro_lef, set(args.nets)).items():
        wire_widths[layer] = min(wire_widths.get(layer, width), width)

    failed = False
    for net in args.nets:
        path = f"{args.ir}/{net}.current.csv"
        try:
            rows = list(csv.reader(open(path)))
        except OSError as error:
            sys.exit(f"FAIL  {net}: {error}")
        if len(rows) < 2 or rows[0][:1] != ["Node0 Layer"]:
            sys.exit(f"FAIL  {net}: {path} has no segments under the expected header")
        worst = {}
        for number, row in enumerate(rows[1:], start=2):
            if len(row) != 7:
                sys.exit(f"FAIL  {net}: line {number} of {path} is not a segment")
            first, second = row[0], row[3]
            current_ma = abs(float(row[6])) * 1e3
            key = first if first == second else CUTS.get((first, second)) or CUTS.get((second, first))
            if key is None:
                sys.exit(f"FAIL  {net}: line {number} joins {first} to {second}, which no cut joins")
            worst[key] = max(worst.get(key, 0.0), current_ma)

        for key, current_ma in sorted(worst.items()):
            if key not in limits:
                print(f"FAIL  {net} {key}: no current limit in {args.lef}")
                failed = True
                continue
            if key in CUTS.values():
                if key not in via_cuts:
                    print(f"FAIL  {net} {key}: no via of the net on this cut layer in the DEF")
                    failed = True
                    continue
                limit_ma = limits[key] * via_cuts[key]
                basis = f"{via_cuts[key]} cuts"
            else:
                if key not in wire_widths:
                    print(f"FAIL  {net} {key}: no wire width known for this layer")
                    failed = True
                    continue
                limit_ma = limits[key] * wire_widths[key]
                basis = f"{wire_widths[key]:.2f} um"
            verdict = "pass" if current_ma <= limit_ma else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {net} {key}: {current_ma:.4f} mA of {limit_ma:.3f} mA "
                  f"({100 * current_ma / limit_ma:.1f}%, {basis})")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
