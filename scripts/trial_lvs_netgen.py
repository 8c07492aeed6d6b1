import argparse
import glob
import os
import re
import subprocess
import sys
import time

import klayout.db as db

from trial_lvs_netlist import NetlistError, arguments, write_schematic

KIT = os.path.normpath(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
MAGIC_RC = os.path.join(KIT, "libs.tech", "magic", "ihp-sg13g2.magicrc")
NETGEN_SETUP = os.path.join(KIT, "libs.tech", "netgen", "ihp-sg13g2_setup.tcl")
CELL_SPICE = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
MACRO_CDL = os.path.join(KIT, "libs.ref", "sg13g2_sram", "cdl")
SHOWN = 12


def fail(message):
    print("LVS FAIL: " + message)
    sys.exit(1)


def macro_cdl(block_netlist):
    used = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(block_netlist).read(), re.M))
    paths = [os.path.join(MACRO_CDL, name + ".cdl") for name in sorted(used)]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist of macro {os.path.basename(path)} in the kit")
    return paths


def run(command, log, timeout, title, environment=None):
    # wait4 gives the peak memory of this one child, not of every child so far
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=os.path.dirname(log),
                                       env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > timeout:
                process.kill()
                process.wait()
                fail(f"{title} ran past {timeout} s (see {log})")
            time.sleep(1)
    seconds = time.time() - start
    code = os.waitstatus_to_exitcode(status)
    print(f"{title}: {seconds:.0f} s, {usage.ru_maxrss / 1048576:.1f} GB peak, exit {code}, log {log}")
    return code


def flat_block(args, path):
    # the block is dissolved into the chip cell one level deep, keeping its
    # cells and macros, because with the block as a subcell Magic took 50
    # instead of 22 minutes. the block's own labels are dropped first, since
    # some name nets that the chip labels differently (a port behind a
    # repair buffer).
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    block = layout.cell(args.block_module)
    if top is None or block is None:
        fail(f"{args.gds} has no cell {args.top} or {args.block_module}")
    placements = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
    if len(placements) != 1:
        fail(f"{args.gds}: {len(placements)} instances of {args.block_module} in {args.top}")
    labels = 0
    for index in layout.layer_indexes():
        texts = [shape for shape in block.shapes(index).each() if shape.is_text()]
        labels += len(texts)
        for shape in texts:
            block.shapes(index).erase(shape)
    placements[0].flatten(1)
    layout.delete_cell(block.cell_index())
    layout.write(path)
    print(f"{args.block_module} dissolved into {args.top} ({labels} block labels dropped): {path}")


def magic_script(args, gds, black_boxes, spice):
    folder = os.path.join(args.work, "ext")
    lines = ["drc off", "crashbackups stop", "gds readonly true",
             # via cells are flattened into their parents to keep the cell count down
             "gds flatglob VIA_*", "gds flatglob via*", "gds flatglob viagen*",
             f"gds read {gds}"]
    # the macros and the monitor stand-in are kept as black boxes: only
    # their labelled ports are written, and ext2spice writes them as empty
    # subcircuits
    for name in black_boxes:
        lines += [f"load {name}", "property LEFview true"]
    lines += [f"load {args.top}", "select top cell",
              f"extract path {folder}", "extract no all", "extract all",
              "ext2spice lvs", "ext2spice blackbox on", "ext2spice subcircuit top on",
              f"ext2spice -p {folder} -o {spice} {args.top}",
              'puts "extraction done"', "quit -noprompt", ""]
    path = os.path.join(args.work, "extract.tcl")
    open(path, "w").write("\n".join(lines))
    os.makedirs(folder, exist_ok=True)
    return path


def netgen_script(args, layout, schematic, report):
    path = os.path.join(args.work, "compare.tcl")
    open(path, "w").write("\n".join([
        f'lvs "{layout} {args.top}" "{schematic} {args.top}" {NETGEN_SETUP} {report} -blackbox',
        "quit", ""]))
    return path


def check_report(report, top):
    text = open(report, errors="replace").read()
    final = re.findall(r"^Final result:\s*(.*)$", text, re.M)
    if not final:
        fail(f"no final result in {report}")
    pins = {}
    found = []
    for name, table in re.findall(r"^Subcircuit pins:\n^Circuit 1: (\S+)[^\n]*\n^-+\|-+\n(.*?)^-{20,}", text, re.M | re.S):
        rows = [[side.strip() for side in line.split("|")] for line in table.splitlines()]
        unmatched = [row for row in rows if any(side.startswith("(no") or "**Mismatch**" in side for side in row)]
        pins[name] = (len(rows), len(unmatched))
        found += [f"{name}: layout pin {row[0]} / schematic pin {row[-1]}" for row in unmatched]
    if top not in pins:
        fail(f"{report} holds no pin table of {top}")
    for block in re.findall(r"^NET mismatches:.*?\n(.*?)^Netlists do not match", text, re.M | re.S):
        nets = [" / ".join(side.replace("Net:", "").strip() for side in line.split("|")) for line in block.splitlines()
                if "Net:" in line or "no matching net" in line]
        found += [f"net {pair}" for pair in nets]
    if "Property errors were found" in text:
        found.append("device properties differ (see the report)")
    # net fragments name the fault, pin swaps at the top often only follow from it
    found.sort(key=lambda line: not line.startswith("net "))
    return final[-1].strip(), pins, found


def main():
    parser = argparse.ArgumentParser()
    arguments(parser, CELL_SPICE)
    parser.add_argument("--gds", required=True, help="merged chip layout")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--magic", default="magic")
    parser.add_argument("--netgen", default="netgen")
    args = parser.parse_args()

    for path in (args.gds, args.chip, args.block, args.monitor_lef, MAGIC_RC, NETGEN_SETUP, args.cell_cdl):
        if not os.path.isfile(path):
            fail("missing " + path)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    written = [args.top + suffix for suffix in (".flat.gds", ".schematic.spice", ".layout.spice", ".lvs.out")]
    written += ["extract.tcl", "extract.log", "compare.tcl", "compare.log"]
    for old in [os.path.join(args.work, name) for name in written] + glob.glob(os.path.join(args.work, "ext", "*.ext")):
        if os.path.isfile(old):
            os.remove(old)

    # schematic
    if not args.macro_cdl:
        args.macro_cdl = macro_cdl(args.block)
    args.output = os.path.join(args.work, args.top + ".schematic.spice")
    try:
        summary = write_schematic(args)
    except (NetlistError, ValueError, IndexError) as error:
        fail("schematic not written: " + str(error))
    print(f"schematic {args.output}: {summary[args.top]} instances in {args.top}, "
          f"{summary[args.block_module]} in {args.block_module} and {summary.get('physical', 0)} supply-only cells")
    black_boxes = [os.path.splitext(os.path.basename(path))[0] for path in args.macro_cdl] + [args.monitor]
    print("black boxes, pins matched by name: " + ", ".join(black_boxes))

    # extraction
    flat = os.path.join(args.work, args.top + ".flat.gds")
    start = time.time()
    flat_block(args, flat)
    print(f"block dissolved in {time.time() - start:.0f} s")
    layout = os.path.join(args.work, args.top + ".layout.spice")
    script = magic_script(args, flat, black_boxes, layout)
    code = run([args.magic, "-dnull", "-noconsole", "-rcfile", MAGIC_RC, script],
               os.path.join(args.work, "extract.log"), args.timeout, "Magic extraction")
    log = open(os.path.join(args.work, "extract.log"), errors="replace").read()
    if code != 0 or "extraction done" not in log or not os.path.isfile(layout):
        fail(f"Magic extraction did not finish (exit {code}, see {args.work}/extract.log)")
    text = open(layout).read()
    if not re.search(rf"^\.subckt {re.escape(args.top)}\b.*?^\.ends", text, re.M | re.I | re.S):
        fail(f"{layout} holds no complete subcircuit {args.top}")
    missing = [name for name in black_boxes
               if not re.search(rf"^\.subckt {re.escape(name)}\b", text, re.M | re.I)]
    if missing:
        fail(f"{layout} holds no subcircuit of " + ", ".join(missing))
    errors = re.findall(r"^(\S+): (\d+) errors?\b", log, re.M)
    print(f"extracted netlist {layout}: {text.count(chr(10))} lines")
    if errors:
        print(f"extraction errors in {len(errors)} cells: " + ", ".join(f"{cell} {count}" for cell, count in errors))

    # compare
    report = os.path.join(args.work, args.top + ".lvs.out")
    script = netgen_script(args, layout, args.output, report)
    # the setup file widens the report to NETGEN_COLUMNS, which keeps the
    # macro names whole in the pin tables
    environment = dict(os.environ, NETGEN_COLUMNS="160")
    code = run([args.netgen, "-batch", "source", script], os.path.join(args.work, "compare.log"),
               args.timeout, "Netgen compare", environment)
    if code != 0 or not os.path.isfile(report):
        fail(f"Netgen did not finish (exit {code}, see {args.work}/compare.log)")
    if "errors reading the setup file" in open(os.path.join(args.work, "compare.log"), errors="replace").read():
        fail(f"Netgen could not run the whole setup file (see {args.work}/compare.log)")
    final, pins, found = check_report(report, args.top)
    for box in black_boxes + [args.top]:
        if box not in pins:
            fail(f"{report} holds no pin table of {box}")
        print(f"{box}: {pins[box][0]} pins, {pins[box][1]} unmatched")
    print(f"final result: {final}")
    if final == "Circuits match uniquely." and not found:
        print(f"LVS PASS: {args.top} matches its schematic")
        return
    for line in found[:SHOWN]:
        print("  " + line)
    fail(f"{args.top} differs from its schematic ({final} {len(found)} further findings, report {report})")


if __name__ == "__main__":
    main()
