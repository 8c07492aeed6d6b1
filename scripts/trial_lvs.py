import argparse
import glob
import os
import resource
import subprocess
import sys
import time

import klayout.db as db

from trial_lvs_netlist import NetlistError, arguments, empty_subcircuits, write_schematic

KIT = os.path.normpath(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
DECK = os.path.join(KIT, "libs.tech", "klayout", "tech", "lvs", "sg13g2.lvs")
CELL_CDL = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
MACRO_CDL = os.path.join(KIT, "libs.ref", "sg13g2_sram", "cdl")
SHOWN = 10
# metals, vias and the cell boundary
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 189}


def fail(message):
    print("LVS FAIL: " + message)
    sys.exit(1)


def macro_cdl(block_netlist):
    used = set()
    for line in open(block_netlist):
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word.startswith("RM_IHPSG13_"):
            used.add(word)
    paths = []
    for name in sorted(used):
        path = os.path.join(MACRO_CDL, name + ".cdl")
        if not os.path.isfile(path):
            fail(f"no netlist of macro {name} in the kit")
        paths.append(path)
    return paths


def passive_cells(path, empty_cells, keep):
    layout = db.Layout()
    layout.read(path)
    names = []
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty() or cell.name in keep:
            continue
        layers = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if cell.name in empty_cells or layers <= WIRING_LAYERS:
            names.append(cell.name)
    return names


def write_deck(path, black_boxes, passive, threads):
    # the kit deck has no black-box switch, so this runner sets it and the
    # thread count before including the deck unchanged
    lines = [f"threads({threads})"]
    # the schematic reader capitalizes names, and the filter is case-sensitive
    lines += [f'blank_circuit("{name}")' for box in black_boxes for name in (box, box.upper())]
    # the deck purges every instance of a cell without devices on its own,
    # which with the block's 320,000 fill and 530,000 via instances on VDD
    # and VSS ran for over an hour, so these cells are flattened into their
    # parents in the extracted netlist first (no command of the language
    # does this, so it joins the netter's own steps after extraction)
    names = ", ".join(f'"{name}"' for name in passive)
    lines += ["_netter.instance_variable_get(:@post_extract_config) << lambda do |extraction|",
              f"  [{names}].each {{ |name| extraction.netlist.flatten_circuit(name) }}",
              "end"]
    lines += [f"# %include {DECK}", ""]
    open(path, "w").write("\n".join(lines))


def name(item):
    if item is None:
        return "-"
    return item.expanded_name() if hasattr(item, "expanded_name") else item.name


def compare_report(report):
    lvs = db.LayoutVsSchematic()
    try:
        lvs.read(report)
    except RuntimeError as error:
        fail(f"{report} not read: {error}")
    reference = lvs.xref()
    if reference is None or reference.circuit_count() == 0:
        fail(f"{report} holds no comparison")
    status = db.NetlistCrossReference
    good = (status.Match, status.MatchWithWarning)
    circuits = {}
    found = []
    for pair in reference.each_circuit_pair():
        layout, schematic = pair.first(), pair.second()
        title = f"circuit {name(layout)} / {name(schematic)} {pair.status()}"
        if layout is None or schematic is None:
            found.append(title + " (one side only)")
            continue
        pins = [item.status() in good for item in reference.each_pin_pair(pair)]
        circuits[layout.name] = (pair.status(), sum(pins), len(pins))
        if pair.status() in good:
            continue
        groups = (("pin", reference.each_pin_pair), ("net", reference.each_net_pair),
                  ("device", reference.each_device_pair), ("instance", reference.each_subcircuit_pair))
        listed = False
        for kind, pairs in groups:
            for item in pairs(pair):
                if item.status() not in good:
                    found.append(f"{title}: {kind} {name(item.first())} / {name(item.second())} {item.status()}")
                    listed = True
        if not listed:
            found.append(title)
    return circuits, found


def main():
    parser = argparse.ArgumentParser()
    arguments(parser, CELL_CDL)
    parser.add_argument("--gds", required=True, help="merged chip layout")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--klayout", default="klayout")
    # the deck lays substrate under every cell, so the stand-in, which has no
    # taps, shows one more pin, unnamed, that joins VSS outside
    parser.set_defaults(substrate_pin=True)
    args = parser.parse_args()

    for path in (args.gds, args.chip, args.block, args.monitor_lef, DECK):
        if not os.path.isfile(path):
            fail("missing " + path)
    os.makedirs(args.work, exist_ok=True)
    for old in glob.glob(os.path.join(args.work, args.top + ".*")):
        os.remove(old)

    # schematic
    if not args.macro_cdl:
        args.macro_cdl = macro_cdl(args.block)
    args.output = os.path.join(args.work, args.top + ".cdl")
    try:
        summary = write_schematic(args)
    except (NetlistError, ValueError, IndexError) as error:
        fail("schematic not written: " + str(error))
    print(f"schematic {args.output}: {summary[args.top]} instances in {args.top}, "
          f"{summary[args.block_module]} in {args.block_module} and {summary.get('physical', 0)} supply-only cells")
    black_boxes = [os.path.splitext(os.path.basename(path))[0] for path in args.macro_cdl] + [args.monitor]
    print("black boxes, pins matched by name: " + ", ".join(black_boxes))

    # cells without devices
    try:
        passive = passive_cells(args.gds, empty_subcircuits(args.cell_cdl), set(black_boxes))
    except RuntimeError as error:
        fail(f"{args.gds} not read: {error}")
    print(f"{len(passive)} cells without devices flattened in the extracted netlist")

    # extraction and compare
    deck = os.path.join(args.work, args.top + ".lvs")
    write_deck(deck, black_boxes, passive, args.threads)
    # The deck is given absolute paths: with a relative run folder it wrote
    # no report where the caller looks for it.
    args.work = os.path.abspath(args.work)
    report = os.path.join(args.work, args.top + ".lvsdb")
    log = os.path.join(args.work, args.top + ".log")
    settings = {"input": os.path.abspath(args.gds), "topcell": args.top, "schematic": os.path.abspath(args.output),
                "report": report, "log": log, "target_netlist": os.path.join(args.work, args.top + ".extracted.cir"),
                "run_mode": "deep"}
    command = [args.klayout, "-b", "-r", deck]
    for key, value in settings.items():
        command += ["-rd", f"{key}={value}"]
    console = os.path.join(args.work, args.top + ".console")
    start = time.time()
    try:
        with open(console, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{args.klayout} not found")
    except subprocess.TimeoutExpired:
        fail(f"KLayout ran past {args.timeout} s (see {console})")
    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1048576
    print(f"KLayout: {seconds:.0f} s, {memory:.1f} GB peak, exit {result.returncode}, log {console}")
    text = open(console).read()
    if result.returncode != 0:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")] or text.strip().splitlines()[-1:]
        fail(f"KLayout exited {result.returncode}: " + " | ".join(errors[:2]))
    matched = "Congratulations! Netlists match." in text
    differ = "ERROR : Netlists don't match" in text
    if matched == differ or not os.path.isfile(report):
        fail(f"no verdict in {console}")

    # verdict
    circuits, found = compare_report(report)
    for box in black_boxes:
        if box in circuits:
            print(f"black box {box}: {circuits[box][1]} of {circuits[box][2]} pins matched")
    top = circuits.get(args.top, ("not in the report", 0, 0))[0]
    print(f"{len(circuits)} circuits compared, {len(found)} mismatches listed, top circuit {top}")
    if matched and not found and top == db.NetlistCrossReference.Match:
        print(f"LVS PASS: {args.top} matches its schematic")
        return
    for line in found[:SHOWN]:
        print("  " + line)
    if matched:
        fail("the deck reported a match, but its report does not")
    fail(f"{args.top} differs from its schematic ({len(found)} mismatches, report {report})")

if __name__ == "__main__":
    main()
