#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# script header flags of the race monitor: commit race, sticky races, full phase range
RACE_FLAGS = 0x38

parser = argparse.ArgumentParser(description="Copy the case files of one run with its script header asking for "
                                 "every race and for the full phase range.")
parser.add_argument("cases", type=Path)
parser.add_argument("run")
parser.add_argument("output", type=Path)
args = parser.parse_args()

args.output.mkdir(parents=True, exist_ok=True)
for part in ("echo", "video", "alt"):
    shutil.copy(args.cases / f"{args.run}_{part}.hex", args.output)
lines = (args.cases / f"{args.run}_script.hex").read_text().splitlines()
header = next((number for number, line in enumerate(lines) if line and not line.startswith("//")), None)
if header is None or int(lines[header], 16) >> 120 & 0xFF != 15:
    sys.exit(f"{args.cases / args.run}_script.hex: no header")
lines[header] = f"{int(lines[header], 16) | RACE_FLAGS << 32:040x}"
(args.output / f"{args.run}_script.hex").write_text("\n".join(lines) + "\n")
print(f"{args.run}: header flags {int(lines[header], 16) >> 32 & 0xFFFFFFFF:#x}")
