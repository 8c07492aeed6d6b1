import argparse
import os
import sys

import klayout.db as db

# The kit's SRAM layouts carry a few pin shapes and pin labels 1 nm off the
# 5 nm manufacturing grid in their leaf cells, which the kit's DRC flags in
# any layout that holds them. Pin shapes and labels are markers, not masks,
# so they are put on the grid: a shape shrinks to the grid points inside it,
# and a label moves to the nearest one. A drawn shape off the grid is left
# alone and stops the script.
GRID = 5
PIN = 2


def floor(value):
    return value // GRID * GRID


def ceil(value):
    return -(-value // GRID) * GRID


def nearest(value):
    return (value + GRID // 2) // GRID * GRID


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="cell names of the kit's macros")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit("FAIL  missing " + args.gds)

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"FAIL  {args.gds}: expected 1 nm units")

    # the macros and every cell below them
    cells = set()
    for name in args.macros:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"FAIL  no cell {name} in {args.gds}")
        cells.add(cell.cell_index())
        cells.update(cell.called_cells())

    moved = {}
    drawn = []
    for index in sorted(cells):
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in list(cell.shapes(layer).each()):
                if shape.is_text():
                    if info.datatype != PIN:
                        continue
                    point = shape.text.trans.disp
                    if point.x % GRID or point.y % GRID:
                        text = shape.text.dup()
                        text.trans = db.Trans(text.trans.rot, text.trans.is_mirror(),
                                              db.Vector(nearest(point.x), nearest(point.y)))
                        shape.text = text
                        moved[(cell.name, info.layer, info.datatype)] = \
                            moved.get((cell.name, info.layer, info.datatype), 0) + 1
                    continue
                box = shape.bbox()
                if not any(value % GRID for value in (box.left, box.bottom, box.right, box.top)):
                    continue
                if info.datatype != PIN or not shape.is_box():
                    drawn.append(f"{cell.name} {info.layer}/{info.datatype} {box}")
                    continue
                snapped = db.Box(ceil(box.left), ceil(box.bottom), floor(box.right), floor(box.top))
                if snapped.empty() or snapped.width() <= 0 or snapped.height() <= 0:
                    drawn.append(f"{cell.name} {info.layer}/{info.datatype} {box} has no grid point inside")
                    continue
                shape.box = snapped
                moved[(cell.name, info.layer, info.datatype)] = moved.get((cell.name, info.layer, info.datatype), 0) + 1

    for (name, number, datatype), count in sorted(moved.items()):
        print(f"{name} {number}/{datatype}: {count} put on the grid")
    if drawn:
        for item in drawn[:10]:
            print(f"FAIL  off the grid and not a pin marker: {item}")
        sys.exit(f"FAIL  {len(drawn)} shapes of the macros off the grid")
    layout.write(args.output)
    print(f"{sum(moved.values())} markers of {len(cells)} macro cells put on the {GRID} nm grid")


if __name__ == "__main__":
    main()
