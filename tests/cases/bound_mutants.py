#!/usr/bin/env python3
"""Writes copies of the estimator, each with one bound of the exponent choice moved by one: the
bound 4,095 of exponent 0 and the bounds 8,192 (negative) and 8,190 (positive) of the exponents
from 1, for I and for Q, one step in and one step out. Each copy goes to a folder of its own, named
on standard output, and the script fails when a line that it changes is not found exactly once."""
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("output", type=Path)
args = parser.parse_args()

text = Path(args.source).read_text()
mutants = {}
for part in ("i", "q"):
    line = f"assign fit_{part}[0] = magnitude_{part} <= 36'd4095;"
    for bound in (4094, 4096):
        mutants[f"{part}_zero_{bound}"] = (line, line.replace("36'd4095", f"36'd{bound}"))
    line = f"assign fit_{part}[n] = (magnitude_{part} >> (n - 1)) <= (updated_{part}[35] ? 36'd8192 : 36'd8190);"
    for bound in (8191, 8193):
        mutants[f"{part}_negative_{bound}"] = (line, line.replace("36'd8192", f"36'd{bound}"))
    for bound in (8189, 8191):
        mutants[f"{part}_positive_{bound}"] = (line, line.replace("36'd8190", f"36'd{bound}"))

for name, (old, new) in mutants.items():
    count = text.count(old)
    if count != 1 or old == new:
        sys.exit(f"{args.source}: '{old}' found {count} times, once expected")
    folder = args.output / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / Path(args.source).name).write_text(text.replace(old, new))
    print(name)
