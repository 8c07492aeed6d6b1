#!/usr/bin/env python3
"""Prove a gate netlist of the flow equal to the RTL with eqcheck.

eqcheck refuses inputs in its working folder and paths through links, so the
job runs in the real path of the work folder with its inputs one folder below.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LIBERTY = [
    PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
    PLATFORM / "lib" / "RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
    PLATFORM / "lib" / "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# cells with no logic that placement and routing may leave in the netlist
PHYSICAL_CELLS = re.compile(r"^\s*(sg13g2_(?:fill|decap)_\d+|sg13g2_antennanp)\s", re.M)


def sources(design):
    """RTL files and include folders from design.json, or rtl/*.sv before it exists."""
    if design.exists():
        data = json.loads(design.read_text())
        return data["top"], data["files"], data.get("inc") or []
    return "mti", sorted(str(path) for path in Path("rtl").glob("*.sv")), []


def remove_outputs(text, top, names):
    """Take output ports off the top module's port list and keep them as plain wires."""
    head = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"eqcheck.py: no module {top} in the netlist")
    ports = [port.strip() for port in head.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"eqcheck.py: the netlist's module {top} lacks one of the ports {', '.join(names)}")
    text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(name)}\s*;", rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck.py: no output declaration of {name} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the netlist to prove")
    parser.add_argument("--hints", help="hints folder of the synthesis that led to the netlist")
    parser.add_argument("--golden", help="a gate netlist that stands for the RTL, for a netlist that no synthesis led to")
    parser.add_argument("--work", required=True, help="folder for the job, its inputs and its reports")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top, as synthesis had it")
    parser.add_argument("--remove-port", action="append", default=["scan_out"], help="outputs that only the netlist drives")
    parser.add_argument("--constant", action="append", default=["scan_en=0"], help="inputs held in the proof")
    parser.add_argument("--clock", action="append", default=["clk_core", "pclk"])
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if bool(args.hints) == bool(args.golden):
        sys.exit("eqcheck.py: give either --hints or --golden")

    top, files, includes = sources(Path(args.design))
    work = Path(args.work).resolve()
    inputs = work / "in"
    if work.exists() and any(work.iterdir()):
        if not (work / "job.yaml").exists():
            sys.exit(f"eqcheck.py: {work} holds files of another kind, and is left as it is")
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    if args.golden:
        return compare_netlists(args, top, work, inputs)

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for library in LIBERTY:
        command += ["--lib", str(library)]
    for name in dict.fromkeys(args.remove_port):
        command += ["--remove-port", name]
    for folder in includes:
        command += ["-I", folder]
    for value in args.parameter:
        command += ["-G", value]
    with open(work / "ref.log", "w") as log:
        subprocess.run(command + files, check=True, stdout=log, stderr=subprocess.STDOUT)
    findings = (inputs / "ref.findings").read_text().split("\n")
    unknown = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]

    # candidate without the scan outputs
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_outputs(netlist, top, list(dict.fromkeys(args.remove_port))))
    physical = sorted(set(PHYSICAL_CELLS.findall(netlist)))
    shutil.copytree(args.hints, inputs / "hints")

    constants = ", ".join(value.replace("=", ": ") for value in dict.fromkeys(args.constant))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(LIBERTY)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknown else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(dict.fromkeys(args.clock))}",
        # two clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if physical:
        job.append(f"ignored_cells: {quoted(physical)}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    return run_job(work)


def compare_netlists(args, top, work, inputs):
    """The netlist against a golden netlist, both without the scan outputs, with no hints."""
    ports = list(dict.fromkeys(args.remove_port))
    golden = Path(args.golden).read_text()
    netlist = Path(args.netlist).read_text()
    (inputs / "golden.v").write_text(remove_outputs(golden, top, ports))
    (inputs / "net.v").write_text(remove_outputs(netlist, top, ports))
    physical = sorted(set(PHYSICAL_CELLS.findall(golden + netlist)))

    constants = ", ".join(value.replace("=", ": ") for value in dict.fromkeys(args.constant))
    job = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/net.v']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(LIBERTY)}",
        "mode: replace",
        f"clock: {quoted(dict.fromkeys(args.clock))}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if physical:
        job.append(f"ignored_cells: {quoted(physical)}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    return run_job(work)


def run_job(work):
    """Runs the job in its folder and prints the verdict; only exit 0 passes."""
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "eqcheck.out").write_text(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).split("\n") if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ")[-1] if verdict else f"eqcheck ended with {result.returncode} and no verdict")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
