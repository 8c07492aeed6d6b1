import argparse
import collections
import math
import os
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trial_layers import PLATFORM, block_frame, load, overlap, rect  # noqa: E402

STRAP_LENGTH = 50.0


def cuts_of(via, x, y, layer):
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer().getName() == layer]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def contains(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# chip TopMetal2 straps and TopVia2 landings of the supply nets
def chip_supply(block, dbu):
    straps, landings = collections.defaultdict(list), []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via.getBottomLayer().getName() != "TopMetal1" or via.getTopLayer().getName() != "TopMetal2":
                        continue
                    x, y = sbox.getViaXY()
                    metal = cuts_of(via, x, y, "TopMetal1")
                    landings.append((net.getName(), metal[0], cuts_of(via, x, y, "TopVia2")))
                elif sbox.getTechLayer().getName() == "TopMetal2" and max(sbox.getDX(), sbox.getDY()) >= STRAP_LENGTH * dbu:
                    straps[net.getName()].append(rect(sbox))
    return straps, landings


def feed_points(path, transform, dbu):
    try:
        with open(path, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        sys.exit(f"FAIL  no feed points in {path}: {error}")
    points = collections.defaultdict(list)
    for net, entries in sources.items():
        for layer, x, y in entries:
            if layer != "TopMetal1":
                sys.exit(f"FAIL  {path}: feed point of {net} on {layer}, expected TopMetal1")
            point = odb.Point(round(x * dbu), round(y * dbu))
            transform.apply(point)
            points[net].append((point.x(), point.y()))
    if not any(points.values()):
        sys.exit(f"FAIL  {path} holds no feed point")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--feed", default="signoff/mti.feed.toml")
    parser.add_argument("--block", default="u_block")
    parser.add_argument("--block-lef", default="views/mti.lef")
    parser.add_argument("--monitor-lef", default="tests/cases/trial_monitor.lef")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--stdcell-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    args = parser.parse_args()

    keep, block = load(args, args.feed)
    dbu = block.getDbUnitsPerMicron()
    hard, outline, block_straps = block_frame(block, args.block)
    chip_straps, landings = chip_supply(block, dbu)
    points = feed_points(args.feed, hard.getTransform(), dbu)
    origin = hard.getLocation()
    print(f"{args.block} at ({origin[0] / dbu:.2f}, {origin[1] / dbu:.2f}); feed points of {args.feed} moved there")

    # crossings of a chip strap over a block strap of the same net
    crossings = []
    for net in sorted(block_straps):
        for strap in chip_straps.get(net, []):
            for under in block_straps[net]:
                box = (max(strap[0], under[0]), max(strap[1], under[1]), min(strap[2], under[2]), min(strap[3], under[3]))
                if box[0] < box[2] and box[1] < box[3]:
                    crossings.append({"net": net, "box": box, "landings": 0, "cuts": [], "points": []})

    # landings on the block's straps, each at the crossing that holds its cuts
    failures = 0
    stray = collections.Counter()
    for net, metal, cuts in landings:
        if not any(overlap(metal, strap) for straps in block_straps.values() for strap in straps):
            continue
        foreign = [other for other, straps in block_straps.items() if other != net and any(overlap(metal, strap) for strap in straps)]
        if foreign:
            print(f"FAIL  a {net} landing at ({centre(metal)[0] / dbu:.2f}, {centre(metal)[1] / dbu:.2f}) touches a {foreign[0]} strap")
            failures += 1
            continue
        home = [crossing for crossing in crossings if crossing["net"] == net and all(contains(crossing["box"], centre(cut)) for cut in cuts)]
        if not home:
            stray[net] += 1
            continue
        home[0]["landings"] += 1
        home[0]["cuts"] += cuts

    # every feed point at a crossing with its landing
    missing = []
    nearest = 0.0
    for net, where in sorted(points.items()):
        for point in where:
            home = [crossing for crossing in crossings if crossing["net"] == net and contains(crossing["box"], point)]
            if not home:
                missing.append((net, point, "no crossing"))
                continue
            home[0]["points"].append(point)
            if not home[0]["cuts"]:
                missing.append((net, point, "no landing"))
                continue
            distance = min(math.dist(point, centre(cut)) for cut in home[0]["cuts"])
            nearest = max(nearest, distance)

    print(f"{'net':<5} {'chip straps':>11} {'block straps':>12} {'crossings':>9} {'landed':>6} {'landings':>8} "
          f"{'cuts':>6} {'feed points':>11} {'unfed':>5}")
    for net in sorted(block_straps):
        mine = [crossing for crossing in crossings if crossing["net"] == net]
        landed = [crossing for crossing in mine if crossing["landings"]]
        unfed = [crossing for crossing in landed if not crossing["points"]]
        print(f"{net:<5} {len(chip_straps.get(net, [])):>11} {len(block_straps[net]):>12} {len(mine):>9} {len(landed):>6} "
              f"{sum(crossing['landings'] for crossing in mine):>8} {sum(len(crossing['cuts']) for crossing in mine):>6} "
              f"{len(points.get(net, [])):>11} {len(unfed):>5}")
        shapes = collections.Counter((crossing["landings"], len(crossing["cuts"])) for crossing in landed)
        for (count, cuts), number in sorted(shapes.items()):
            print(f"  {number} crossings with {count} landing(s) of {cuts} cut(s)")
        rows = sorted({round(crossing["box"][1] / dbu, 2) for crossing in unfed})
        if unfed:
            print(f"  landed without a feed point: {len(unfed)} crossings, chip strap bottoms at y = {', '.join(f'{row:g}' for row in rows)}")
        if stray[net]:
            print(f"  {stray[net]} landings on a block strap but at no crossing")
    print(f"largest distance from a feed point to the nearest cut of its crossing: {nearest / dbu:.2f} um")

    for net, point, why in missing[:10]:
        print(f"FAIL  {net} feed point at ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}): {why}")
    failures += len(missing)
    if failures:
        sys.exit(f"FAIL  {len(missing)} feed points without a landing, {failures - len(missing)} landings on another net")
    print(f"pass  every one of {sum(len(where) for where in points.values())} feed points has its landing")


if __name__ == "__main__":
    main()
