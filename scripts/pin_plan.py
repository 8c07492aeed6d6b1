import csv
import re

COLUMNS = ["interface", "edge", "layer", "first_um", "pitch_tracks", "clear_tracks", "ports"]
EDGES = ("west", "east", "south", "north")


class PlanError(Exception):
    pass


def expand(words):
    names = []
    for word in words.split():
        bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
        if bus:
            base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(word)
    return names


# Every planned pin by name: its interface, edge, layer, the place of its
# centre along the edge and its free tracks on each side. Places are in nm,
# from the south or west end; pitches holds each layer's track pitch in nm.
def read_plan(path, pitches):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        rows = list(reader)
        if reader.fieldnames != COLUMNS or not rows:
            raise PlanError(f"{path}: expected the columns {', '.join(COLUMNS)} and at least one row")
    pins = {}
    for row in rows:
        if row["edge"] not in EDGES or row["layer"] not in pitches:
            raise PlanError(f"{path}: {row['interface']} on edge {row['edge']}, layer {row['layer']}")
        pitch = pitches[row["layer"]]
        first = round(float(row["first_um"]) * 1000)
        for index, name in enumerate(expand(row["ports"])):
            if name in pins:
                raise PlanError(f"{path}: {name} is planned twice")
            pins[name] = {"interface": row["interface"], "edge": row["edge"], "layer": row["layer"],
                          "along": first + index * int(row["pitch_tracks"]) * pitch,
                          "clear": int(row["clear_tracks"]), "pitch": pitch}
    return pins


# planned pins off their layer's tracks, or nearer to a neighbour than the
# free tracks that either of them keeps
def conflicts(pins):
    found = [f"{name} off the {pin['layer']} tracks" for name, pin in pins.items() if pin["along"] % pin["pitch"]]
    by_edge = {}
    for name, pin in pins.items():
        by_edge.setdefault(pin["edge"], []).append((pin["along"], name))
    for places in by_edge.values():
        places.sort()
        for (low, first), (high, second) in zip(places, places[1:]):
            tracks = (high - low) / pins[first]["pitch"]
            needed = max(pins[first]["clear"], pins[second]["clear"]) + 1
            if tracks < needed:
                found.append(f"{first} and {second} {tracks:g} tracks apart, {needed} needed")
    return found


# the edge that a pin's box touches and the place of its centre along it,
# from the box and the die as (x0, y0, x1, y1)
def edge_place(box, die):
    x0, y0, x1, y1 = box
    touching = {"west": x0 == die[0], "east": x1 == die[2], "south": y0 == die[1], "north": y1 == die[3]}
    edges = [edge for edge, touches in touching.items() if touches]
    if len(edges) != 1:
        return None, None
    edge = edges[0]
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, along


# each pin against the plan: name, layer, edge, place; what differs, by interface
def compare(pins, placed, die, dbu):
    scale = 1000 / dbu
    differences = {}
    for name, (layer, box) in placed.items():
        pin = pins.get(name)
        if pin is None:
            differences.setdefault("unplanned", []).append(f"{name} is not in the plan")
            continue
        edge, along = edge_place(box, die)
        along_nm = None if along is None else along * scale
        if layer != pin["layer"] or edge != pin["edge"] or along_nm != pin["along"]:
            where = "off the die edge" if edge is None else f"{edge} {layer} at {along_nm / 1000:.3f} um"
            differences.setdefault(pin["interface"], []).append(
                f"{name} {where}, planned {pin['edge']} {pin['layer']} at {pin['along'] / 1000:.3f} um")
    for name, pin in pins.items():
        if name not in placed:
            differences.setdefault(pin["interface"], []).append(f"{name} planned but not placed")
    return differences
