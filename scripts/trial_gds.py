import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                       "run_drc.py")

# the kit's drawing, pin and text purposes of each metal
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25

# rules that every run of the main deck must have declared in its report
EXPECTED_RULES = {"M1.b", "M2.b", "TM1.a", "TM2.a", "TM2.bR", "V1.a"}


def need(*paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit("FAIL  missing " + " ".join(missing))


def weight(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=16).digest(), "big")


# GDS has no boxes, and readers differ in whether a rectangle comes back as
# a box or a polygon, so both are written as polygons.
def shape_text(layout, shape):
    if shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_box() or shape.is_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_text():
        item = shape.text
        text = f"text {item} {item.size} {item.font} {item.halign} {item.valign}"
    else:
        text = f"other {shape}"
    if shape.prop_id:
        text += f" {sorted(map(str, layout.properties(shape.prop_id)))}"
    return text


# Each cell's digest sums a hash of every shape and instance, so that it
# does not depend on the order in which the shapes were stored.
def tree_digest(layout, cell, memo):
    index = cell.cell_index()
    if index in memo:
        return memo[index]
    total = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = f"{info.layer}/{info.datatype} "
        for shape in cell.shapes(layer).each():
            total += weight(key + shape_text(layout, shape))
    for instance in cell.each_inst():
        child = tree_digest(layout, instance.cell, memo)
        text = f"{child} {instance.cplx_trans}"
        if instance.is_regular_array():
            text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        if instance.prop_id:
            text += f" {sorted(map(str, layout.properties(instance.prop_id)))}"
        total += weight(text)
    digest = hashlib.sha256(f"{cell.name} {total % (1 << 160):040x}".encode()).hexdigest()
    memo[index] = digest
    return digest


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_mapping(target, source):
    mapping = db.LayerMapping()
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer < 0:
            if any(not cell.shapes(index).is_empty() for cell in source.each_cell()):
                sys.exit(f"FAIL  layer {info} has shapes but no GDS number")
            continue
        mapping.map(index, target.layer(db.LayerInfo(info.layer, info.datatype)))
    return mapping


# Copies a cell and its children under their own names. A name that the
# target holds already is reused only when both trees are the same.
def place_tree(target, source, cell, memo, rename=False):
    placed = memo["placed", id(source)]
    if cell.cell_index() in placed:
        return placed[cell.cell_index()]
    digest = tree_digest(source, cell, memo["source", id(source)])
    name = cell.name
    if target.has_cell(name):
        existing = target.cell(name)
        if tree_digest(target, existing, memo["target"]) == digest:
            placed[cell.cell_index()] = existing.cell_index()
            return existing.cell_index()
        if not rename:
            sys.exit(f"FAIL  cell {name} differs between {memo['name', id(source)]} and the merged layout")
        name = f"trial_chip_{name}"
        if target.has_cell(name):
            sys.exit(f"FAIL  cell {name} exists already")
    copy = target.create_cell(name)
    copy.copy_shapes(cell, layer_mapping(target, source))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = place_tree(target, source, instance.cell, memo, rename)
        if instance.prop_id:
            copy.insert(array, target.properties_id(source.properties(instance.prop_id)))
        else:
            copy.insert(array)
    placed[cell.cell_index()] = copy.cell_index()
    return copy.cell_index()


def lef_pins(path, macro):
    pins, size, current, layer, inside = [], None, None, None, False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            current = words[1]
        elif words[0] == "OBS":
            current = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and current:
            if layer not in METALS:
                sys.exit(f"FAIL  {path}: pin {current} on {layer}, which has no pin layer here")
            pins.append((current, layer, db.DBox(*(float(value) for value in words[1:5]))))
    if not inside or size is None or not pins:
        sys.exit(f"FAIL  {path}: no macro {macro} with a size and pins")
    return size, pins


# stand-in cell: pin metal, pin purpose and a label on each pin, no devices
def monitor_cell(layout, lef, macro):
    size, pins = lef_pins(lef, macro)
    cell = layout.create_cell(macro)
    for name, layer, box in pins:
        number = METALS[layer]
        shape = box.to_itype(layout.dbu)
        cell.shapes(layout.layer(number, DRAWING)).insert(shape)
        cell.shapes(layout.layer(number, PIN)).insert(shape)
        cell.shapes(layout.layer(number, TEXT)).insert(db.Text(name, db.Trans(shape.center())))
    print(f"{macro}: {len(pins)} pin shapes of {len({pin[0] for pin in pins})} pins, {size[0]:g} x {size[1]:g} um")
    return cell.cell_index()


def read_def(def_file, lefs, technology, layer_map):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge(args):
    start = time.time()
    lefs = [args.tech_lef, args.stdcell_lef, args.block_lef, args.monitor_lef]
    need(args.def_file, args.technology, args.layer_map, args.stdcell_gds, args.block_gds, *lefs)

    chip = read_def(args.def_file, lefs, args.technology, args.layer_map)
    if not chip.has_cell(args.top) or [cell.name for cell in chip.top_cells()] != [args.top]:
        sys.exit(f"FAIL  {args.def_file}: top cells {[cell.name for cell in chip.top_cells()]}, expected {args.top}")
    block = read_gds(args.block_gds)
    kit = read_gds(args.stdcell_gds)
    for name, layout in (("block GDS", block), ("cell GDS", kit)):
        if abs(layout.dbu - chip.dbu) > 1e-12:
            sys.exit(f"FAIL  {name} has a database unit of {layout.dbu}, the DEF {chip.dbu}")
    if not block.has_cell(args.block):
        sys.exit(f"FAIL  {args.block_gds} has no cell {args.block}")
    before = tree_digest(block, block.cell(args.block), {})
    print(f"{args.block} in {args.block_gds}: digest {before[:16]}")

    merged = db.Layout()
    merged.dbu = chip.dbu
    memo = collections.defaultdict(dict)
    memo["name", id(block)], memo["name", id(kit)], memo["name", id(chip)] = args.block_gds, args.stdcell_gds, args.def_file
    block_index = place_tree(merged, block, block.cell(args.block), memo)
    monitor_index = monitor_cell(merged, args.monitor_lef, args.monitor)

    # chip wiring and pins, then the instances with their real layouts
    chip_top = chip.cell(args.top)
    top = merged.create_cell(args.top)
    top.copy_shapes(chip_top, layer_mapping(merged, chip))
    counts = collections.Counter()
    for instance in chip_top.each_inst():
        name = instance.cell.name
        if name == args.block:
            index, kind = block_index, "block"
        elif name == args.monitor:
            index, kind = monitor_index, "monitor"
        elif kit.has_cell(name):
            if not instance.cell.is_empty():
                sys.exit(f"FAIL  {name} came from the LEF with shapes, and its layout would be added to them")
            index, kind = place_tree(merged, kit, kit.cell(name), memo), "cell"
        elif name.startswith("VIA_"):
            index, kind = place_tree(merged, chip, instance.cell, memo, rename=True), "via"
        else:
            sys.exit(f"FAIL  no layout for {name}")
        array = instance.cell_inst.dup()
        array.cell_index = index
        if instance.prop_id:
            top.insert(array, merged.properties_id(chip.properties(instance.prop_id)))
        else:
            top.insert(array)
        counts[kind] += 1
    print("instances: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    renamed = [cell.name for cell in merged.each_cell() if cell.name.startswith("trial_chip_")]
    if renamed:
        print(f"chip vias renamed beside the block's own: {' '.join(renamed)}")

    # The block's own empty cells are left as they are.
    block_cells = set(merged.cell(block_index).called_cells()) | {block_index}
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() not in block_cells]
    if empty:
        sys.exit(f"FAIL  empty cells: {' '.join(empty[:5])}")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL  top cells {tops}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    merged.write(args.out, options)

    # the block as written, against the block GDS
    written = read_gds(args.out)
    after = tree_digest(written, written.cell(args.block), {}) if written.has_cell(args.block) else "none"
    print(f"{args.block} in {args.out}: digest {after[:16]}")
    if after != before:
        sys.exit(f"FAIL  the cell tree of {args.block} differs from {args.block_gds}")
    print(f"pass  {args.block} is unchanged; wrote {args.out} in {time.time() - start:.0f} s")


def markers(report):
    if not os.path.isfile(report):
        sys.exit(f"FAIL  no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"FAIL  {report} is not readable: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        sys.exit(f"FAIL  {report} is not a marker database")

    def names(parent, prefix=""):
        for category in parent.findall("category"):
            name = prefix + category.findtext("name", "").strip("'")
            yield name
            if category.find("categories") is not None:
                yield from names(category.find("categories"), name + ".")

    rules = set(names(root.find("categories")))
    found = collections.Counter()
    places = collections.defaultdict(list)
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            sys.exit(f"FAIL  {report}: a marker of the unknown rule {rule}")
        # A marker's coordinates are those of the cell that it names.
        cell = item.findtext("cell", "").strip("'")
        found[rule, cell] += 1
        value = item.find("values/value")
        if value is not None and len(places[rule, cell]) < 2:
            places[rule, cell].append(re.sub(r"\s+", " ", value.text or "")[:72])
    return rules, found, places


def show_markers(report):
    rules, found, places = markers(report)
    missing = EXPECTED_RULES - rules
    if missing:
        sys.exit(f"FAIL  {report} declares {len(rules)} rules, not {' '.join(sorted(missing))}")
    print(f"{report}: {len(rules)} rules, {sum(found.values())} markers")
    for (rule, cell), count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {rule:<20} {count:>6} in {cell}: {' | '.join(places[rule, cell])}")
    return sum(found.values())


def drc(args):
    need(args.gds, KIT_DRC)
    os.makedirs(args.run_dir, exist_ok=True)
    for name in os.listdir(args.run_dir):
        if name.endswith(".lyrdb"):
            os.remove(os.path.join(args.run_dir, name))

    # main rules: every table of the main deck, neither extra nor density
    # Each part would take a thread per core, so one thread each is asked for.
    command = [sys.executable, KIT_DRC, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={os.path.abspath(args.run_dir)}", f"--mp={args.mp}", "--density_thr=1",
               "--disable_extra_rules", "--no_density"]
    print(" ".join(command))
    start = time.time()
    log = os.path.join(args.run_dir, "run_drc.log")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=args.run_dir).returncode
    print(f"kit DRC: exit {status} after {time.time() - start:.0f} s, log {log}")
    if "exception" in open(log).read():
        sys.exit(f"FAIL  a table of the deck raised an exception, see {log}")
    reports = [name for name in os.listdir(args.run_dir) if name.endswith(".lyrdb")]
    if len(reports) != 1:
        sys.exit(f"FAIL  {len(reports)} marker databases in {args.run_dir}, expected the merged one")
    count = show_markers(os.path.join(args.run_dir, reports[0]))
    if status not in (0, 1) or (status == 1) != (count > 0):
        sys.exit(f"FAIL  the deck's exit {status} does not match {count} markers")
    if count:
        sys.exit(f"FAIL  {count} DRC markers")
    print("pass  no DRC marker")


def check_report(args):
    count = show_markers(args.report)
    if count:
        sys.exit(f"FAIL  {count} DRC markers")
    print("pass  no DRC marker")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("merge")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--top", default="trial_chip")
    command.add_argument("--block", default="mti")
    command.add_argument("--block-gds", default="build/views/mti.gds")
    command.add_argument("--block-lef", default="views/mti.lef")
    command.add_argument("--monitor", default="trial_monitor")
    command.add_argument("--monitor-lef", default="tests/cases/trial_monitor.lef")
    command.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    command.add_argument("--stdcell-lef", default=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    command.add_argument("--stdcell-gds", default=os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"))
    command.add_argument("--technology", default=os.path.join(PLATFORM, "sg13g2.lyt"))
    command.add_argument("--layer-map", default=os.path.join(PLATFORM, "sg13g2.map"))
    command.set_defaults(run=merge)

    command = commands.add_parser("drc")
    command.add_argument("--gds", required=True)
    command.add_argument("--top", default="trial_chip")
    command.add_argument("--run-dir", required=True)
    # One part runs in a folder of the deck's own choosing, so two to four.
    command.add_argument("--mp", type=int, default=4, choices=range(2, 5))
    command.set_defaults(run=drc)

    command = commands.add_parser("markers")
    command.add_argument("--report", required=True)
    command.set_defaults(run=check_report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
