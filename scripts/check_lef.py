import argparse
import os
import re
import sys

import klayout.db as db

from check_gds import SETTINGS, flow_settings
from keepout import keepout_box
from pin_plan import PlanError, compare, read_plan

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
ACCESS = {"Metal2": "signal", "Metal3": "signal", "TopMetal1": "supply"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unparsed(Exception):
    pass


def number(word, line_number):
    try:
        return round(float(word) * 1000)
    except ValueError:
        raise Unparsed(f"line {line_number}: {word} is no number")


# the statements that an abstract of this block holds, and nothing else
def read_lef(path):
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "obstructions": {}, "complete": False}
    context = ["library"]
    pin = layer = None
    for line_number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        keyword, where = words[0], context[-1]
        closed = words[-1] == ";"
        if where == "library" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
            pass
        elif where == "library" and words == ["UNITS"]:
            context.append("units")
        elif where == "units" and words[:2] == ["DATABASE", "MICRONS"] and closed:
            pass
        elif where == "units" and words == ["END", "UNITS"]:
            context.pop()
        elif where == "library" and keyword == "MACRO" and len(words) == 2 and lef["macro"] is None:
            lef["macro"] = words[1]
            context.append("macro")
        elif where == "library" and words == ["END", "LIBRARY"]:
            lef["complete"] = True
            context.pop()
        elif where == "macro" and keyword == "CLASS" and closed:
            lef["class"] = " ".join(words[1:-1])
        elif where == "macro" and keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and closed:
            lef["size"] = (number(words[1], line_number), number(words[3], line_number))
        elif where == "macro" and keyword in ("ORIGIN", "FOREIGN", "SYMMETRY", "SITE") and closed:
            pass
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            lef["pins"][pin["name"]] = pin
            context.append("pin")
        elif where == "macro" and words == ["OBS"]:
            context.append("obs")
        elif where == "macro" and words == ["END", lef["macro"]]:
            context.pop()
        elif where == "pin" and keyword in ("DIRECTION", "USE") and len(words) == 3 and closed:
            pin[keyword.lower()] = words[1]
        elif where == "pin" and (keyword == "SHAPE" or keyword.startswith("ANTENNA")) and closed:
            pass
        elif where == "pin" and words == ["PORT"]:
            context.append("port")
        elif where == "pin" and words == ["END", pin["name"]]:
            context.pop()
        elif where in ("port", "obs") and keyword == "LAYER" and len(words) == 3 and closed:
            layer = words[1]
        elif where in ("port", "obs") and keyword == "RECT" and len(words) == 6 and closed and layer:
            rect = db.Box(*(number(word, line_number) for word in words[1:5]))
            if where == "port":
                pin["rects"].append((layer, rect))
            else:
                lef["obstructions"].setdefault(layer, []).append(rect)
        elif where in ("port", "obs") and words == ["END"]:
            layer = None
            context.pop()
        else:
            raise Unparsed(f"line {line_number}: {line.strip()}")
    if not lef["complete"] or lef["macro"] is None or lef["size"] is None:
        raise Unparsed("no END LIBRARY, MACRO or SIZE")
    return lef


def netlist_ports(path):
    ports = {}
    for line in open(path):
        if line.startswith("endmodule"):
            break
        found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if not found:
            continue
        direction, first, last, name = found.groups()
        if first is None:
            ports[name] = direction.upper()
        else:
            for bit in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise Unparsed(f"{path}: no port declarations")
    return ports


# smallest spacing of a layer in the technology LEF, in nm
def min_spacing(tech_lef, layer):
    block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", open(tech_lef).read(), re.M | re.S)
    if not block:
        raise Unparsed(f"{tech_lef}: no layer {layer}")
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+[\d.]+\s+([\d.]+)", block.group(1))
    if table:
        values.append(float(table.group(1)))
    if not values:
        raise Unparsed(f"{tech_lef}: no spacing on {layer}")
    return round(min(values) * 1000)


# track pitch of a layer in the technology LEF, in nm
def layer_pitch(tech_lef, layer):
    block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", open(tech_lef).read(), re.M | re.S)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)\s*;", block.group(1), re.M) if block else None
    if not pitch:
        raise Unparsed(f"{tech_lef}: no pitch on {layer}")
    return round(float(pitch.group(1)) * 1000)


# the pin's box stretched to the nearest die edge
def approach(rect, die):
    gaps = {"west": rect.left - die.left, "east": die.right - rect.right,
            "south": rect.bottom - die.bottom, "north": die.top - rect.top}
    side = min(gaps, key=gaps.get)
    left, bottom, right, top = rect.left, rect.bottom, rect.right, rect.top
    if side == "west":
        left = die.left
    elif side == "east":
        right = die.right
    elif side == "south":
        bottom = die.bottom
    else:
        top = die.top
    return db.Box(left, bottom, right, top)


def micron_box(rect):
    return str(rect.to_dtype(0.001))


def verdict(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    return 0 if passed else 1


def check(args):
    lef = read_lef(args.lef)
    ports = netlist_ports(args.netlist)
    spacing = {name: min_spacing(args.tech_lef, name) for name in LAYERS}
    settings = flow_settings(args.config, SETTINGS + ["PIN_PLAN"])
    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-9 or len(layout.top_cells()) != 1:
        raise Unparsed(f"{args.gds}: expected one top cell at 1 nm")
    top = layout.top_cells()[0]
    pins = lef["pins"]
    obstructions = {name: db.Region(rects) for name, rects in lef["obstructions"].items()}
    print(f"parsed {args.lef}: macro {lef['macro']}, {len(pins)} pins, "
          f"{sum(len(rects) for rects in lef['obstructions'].values())} obstruction rectangles")
    failures = 0

    die = db.Box(0, 0, *lef["size"])
    failures += verdict(lef["class"] == "BLOCK", f"CLASS BLOCK (found {lef['class']})")
    failures += verdict(top.bbox() == die, f"SIZE {micron_box(die)} equals the GDS outline {micron_box(top.bbox())}")

    keepout = db.Box(*keepout_box(settings, (die.left, die.bottom, die.right, die.top)))
    print(f"keep-out {micron_box(keepout)}")
    for name in KEEPOUT_LAYERS:
        blocked = [rect for rect in lef["obstructions"].get(name, []) if (rect & keepout).area() > 0]
        pinned = [pin["name"] for pin in pins.values()
                  for layer, rect in pin["rects"] if layer == name and (rect & keepout).area() > 0]
        failures += verdict(not blocked and not pinned, f"no {name} obstruction or pin in the keep-out "
                            f"({len(blocked)} obstructions, {len(pinned)} pins)")

    # the outline's cut-out
    overlap = obstructions.get("OVERLAP", db.Region())
    difference = overlap ^ (db.Region(die) - db.Region(keepout))
    if overlap.is_empty():
        detail = "no OVERLAP rectangles"
    else:
        detail = f"{overlap.count()} rectangles, {difference.area() / 1e6:.3f} um2 amiss"
    failures += verdict(not overlap.is_empty() and difference.is_empty(),
                        f"OVERLAP covers the die less the keep-out ({detail})")

    # TopMetal1 kept from the chip but for the supply straps and their spacing
    supply_shapes = db.Region([rect for name in SUPPLIES if name in pins
                               for layer, rect in pins[name]["rects"] if layer == "TopMetal1"])
    cover = obstructions.get("TopMetal1", db.Region())
    expected = db.Region(die) - db.Region(keepout) - supply_shapes.sized(spacing["TopMetal1"])
    amiss = (cover ^ expected).merged()
    failures += verdict(not cover.is_empty() and amiss.is_empty(),
                        f"TopMetal1 covered over the die less the keep-out and {spacing['TopMetal1'] / 1000} um "
                        f"round each supply strap ({cover.count()} rectangles, {amiss.area() / 1e6:.3f} um2 amiss)")

    # names and directions against the netlist
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    misused = sorted(name for name, pin in signals.items() if pin["use"] not in ("SIGNAL", "CLOCK"))
    wrong = missing + extra + turned + misused
    failures += verdict(not wrong, f"signal pins match the netlist's {len(ports)} ports ({len(missing)} missing, "
                        f"{len(extra)} extra, {len(turned)} with another direction, {len(misused)} with another use"
                        + (f", first {wrong[0]}" if wrong else "") + ")")

    # every signal pin at its planned place
    try:
        plan = read_plan(settings["PIN_PLAN"], {name: layer_pitch(args.tech_lef, name) for name in ACCESS})
    except (PlanError, OSError, ValueError) as error:
        raise Unparsed(f"pin plan: {error}")
    shapes = {name: (pin["rects"][0][0], (pin["rects"][0][1].left, pin["rects"][0][1].bottom,
                                          pin["rects"][0][1].right, pin["rects"][0][1].top))
              for name, pin in signals.items() if len(pin["rects"]) == 1}
    several = sorted(name for name, pin in signals.items() if len(pin["rects"]) != 1)
    differences = compare(plan, shapes, (die.left, die.bottom, die.right, die.top), 1000)
    faults = several + [text for texts in differences.values() for text in texts]
    failures += verdict(not faults, f"{len(shapes)} signal pins of one shape each at their planned places "
                        f"({len(faults)} not" + (f", first {faults[0]}" if faults else "") + ")")

    supply_faults = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use or pin["direction"] != "INOUT" or not pin["rects"] \
                or any(layer != "TopMetal1" for layer, rect in pin["rects"]):
            supply_faults.append(name)
    straps = ", ".join(f"{name} {len(pins[name]['rects']) if name in pins else 0}" for name in SUPPLIES)
    failures += verdict(not supply_faults, f"supply pins VDD (POWER) and VSS (GROUND), INOUT on TopMetal1 only "
                        f"(straps: {straps}" + (f", wrong: {' '.join(supply_faults)}" if supply_faults else "") + ")")

    # every pin shape on metal that the GDS has
    loose = []
    shapes = 0
    for pin in pins.values():
        for layer, rect in pin["rects"]:
            shapes += 1
            index = layout.find_layer(LAYERS.get(layer, -1), 0)
            drawn = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, rect))
            if not (db.Region(rect) - drawn).is_empty():
                loose.append(pin["name"])
    failures += verdict(not loose, f"every pin shape lies on metal of its layer in the GDS ({shapes} shapes, "
                        f"{len(loose)} not" + (f", first {loose[0]}" if loose else "") + ")")

    # room round each pin, and from a signal pin a free way to the die edge
    for name, kind in ACCESS.items():
        chosen = signals.values() if kind == "signal" else [pins[supply] for supply in SUPPLIES if supply in pins]
        zones = []
        for pin in chosen:
            for layer, rect in pin["rects"]:
                if layer == name:
                    zone = approach(rect, die) if kind == "signal" else rect
                    zones.append((pin["name"], zone.enlarged(spacing[name], spacing[name]) & die))
        blocking = obstructions.get(name, db.Region())
        blocked = [pin_name for pin_name, zone in zones if (blocking & db.Region(zone)).area() > 0]
        failures += verdict(bool(zones) and not blocked, f"{name} {kind} pins clear of obstructions by "
                            f"{spacing[name] / 1000} um" + (" up to the die edge" if kind == "signal" else "")
                            + f" ({len(zones)} shapes, {len(blocked)} blocked"
                            + (f", first {blocked[0]}" if blocked else "") + ")")

    # Metal of the block where the abstract leaves room to the chip. A pin's
    # own wire may show beside it, inside the pin's clearance.
    for name, gds_layer in LAYERS.items():
        pin_shapes = db.Region([rect for pin in pins.values() for layer, rect in pin["rects"] if layer == name])
        free = (db.Region(die) - obstructions.get(name, db.Region())).merged()
        index = layout.find_layer(gds_layer, 0)
        found = db.Region()
        if index is not None:
            for polygon in free.each():
                found += db.Region(top.begin_shapes_rec_touching(index, polygon.bbox())) & db.Region(polygon)
        hidden = found.merged().not_interacting(pin_shapes)
        first = f", first at {micron_box(next(hidden.each()).bbox())}" if not hidden.is_empty() else ""
        failures += verdict(hidden.is_empty(), f"no {name} metal of the GDS left open, pins and their own "
                            f"wires aside ({hidden.count()} found{first})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.netlist, args.tech_lef, args.config):
        if not os.path.isfile(path):
            sys.exit("FAIL  missing " + path)
    try:
        failures = check(args)
    except Unparsed as error:
        sys.exit(f"FAIL  cannot parse: {error}")
    if failures:
        sys.exit(f"{failures} check(s) failed")


if __name__ == "__main__":
    main()
