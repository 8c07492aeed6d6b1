import argparse
import bisect
import collections
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def read_layer(path, layer):
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(*layer), 0)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    return layout


# edges of a merged region, each with its polygon and outward side
def facing_edges(region):
    edges = {side: [] for side in ("north", "south", "east", "west")}
    for number, polygon in enumerate(region.each()):
        for edge in polygon.each_edge():
            # The metal lies to the right of each edge.
            if edge.dy() == 0:
                side = "north" if edge.dx() > 0 else "south"
                edges[side].append((edge.y1, min(edge.x1, edge.x2), max(edge.x1, edge.x2), number))
            elif edge.dx() == 0:
                side = "west" if edge.dy() > 0 else "east"
                edges[side].append((edge.x1, min(edge.y1, edge.y2), max(edge.y1, edge.y2), number))
            else:
                sys.exit(f"FAIL  a TopMetal2 edge at an angle, {edge}, which this measurement does not cover")
    for side in edges:
        edges[side].sort()
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--window", type=float, default=20.0, help="search distance in um")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL  missing {args.gds}")

    layout = read_layer(args.gds, TOP_METAL2)
    tops = [cell.name for cell in layout.top_cells()]
    name = args.top or (tops[0] if len(tops) == 1 else None)
    if name is None or not layout.has_cell(name):
        sys.exit(f"FAIL  {args.gds}: top cells {tops}, none chosen")
    dbu = layout.dbu
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).is_equivalent(db.LayerInfo(*TOP_METAL2))]
    # Net names ride on the shapes as properties, and shapes of different
    # properties would not merge, so they are left behind here.
    metal = db.Region()
    for index in layers:
        metal += db.Region(layout.cell(name).begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"FAIL  no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]}) shape in {name}")

    # wide lines: what survives shrinking by half the width limit and growing back
    half = round(WIDE / 2 / dbu)
    wide = (metal.sized(-half).sized(half) & metal).merged()
    outline = metal.edges()
    lines = list(metal.each())
    owner = {}
    for number, polygon in enumerate(wide.each()):
        owner[number] = next(index for index, line in enumerate(lines) if line.touches(polygon))

    # facing edges of a wide line's own outline and any other edge
    others = facing_edges(metal)
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    window, run, space = round(args.window / dbu), RUN / dbu, round(SPACE / dbu)
    pairs = collections.defaultdict(lambda: (float("inf"), None))
    for number, polygon in enumerate(wide.each()):
        for edge in polygon.each_edge():
            for piece in (db.Edges([edge]) & outline).each():
                if piece.length() == 0:
                    continue
                horizontal = edge.dy() == 0
                if horizontal:
                    side, at, low, high = ("north" if edge.dx() > 0 else "south"), piece.y1, *sorted((piece.x1, piece.x2))
                else:
                    side, at, low, high = ("west" if edge.dy() > 0 else "east"), piece.x1, *sorted((piece.y1, piece.y2))
                facing = others[opposite[side]]
                keys = [item[0] for item in facing]
                ahead = side in ("north", "east")
                first = bisect.bisect_right(keys, at) if ahead else bisect.bisect_left(keys, at - window)
                last = bisect.bisect_right(keys, at + window) if ahead else bisect.bisect_left(keys, at)
                for position, start, end, line in facing[first:last]:
                    if min(high, end) - max(low, start) <= run:
                        continue
                    gap = abs(position - at)
                    key = (owner[number], line)
                    if gap < pairs[key][0]:
                        middle = (max(low, start) + min(high, end)) / 2
                        place = (middle, (at + position) / 2) if horizontal else ((at + position) / 2, middle)
                        pairs[key] = (gap, place)

    print(f"TopMetal2 in {name}: {len(lines)} lines, {wide.count()} wider than {WIDE:g} um")
    if not pairs:
        print(f"pass  TM2.bR: no line runs beside a wide line for over {RUN:g} um within {args.window:g} um")
        return
    gap, place = min(pairs.values())
    bad = [value for value in pairs.values() if value[0] < space]
    print(f"{len(pairs)} pairs with a parallel run over {RUN:g} um within {args.window:g} um, "
          f"smallest spacing {gap * dbu:.3f} um at ({place[0] * dbu:.3f}, {place[1] * dbu:.3f})")
    for gap, place in sorted(bad)[:5]:
        print(f"  {gap * dbu:.3f} um at ({place[0] * dbu:.3f}, {place[1] * dbu:.3f})")
    if bad:
        sys.exit(f"FAIL  TM2.bR: {len(bad)} pairs closer than {SPACE:g} um")
    print(f"pass  TM2.bR: every pair at least {SPACE:g} um apart")


if __name__ == "__main__":
    main()
