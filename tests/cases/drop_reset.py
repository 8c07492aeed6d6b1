#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of one RTL file with the reset of one register removed.")
parser.add_argument("source")
parser.add_argument("register")
parser.add_argument("output")
args = parser.parse_args()

# the assignment of the register inside an asynchronous reset branch
lines = open(args.source).read().splitlines(keepends=True)
reset_indent = None
removed = []
for number, line in enumerate(lines):
    indent = len(line) - len(line.lstrip())
    if re.match(r"\s*if \(!\w*rst\w*\) begin", line):
        reset_indent = indent
        continue
    if reset_indent is not None and indent <= reset_indent and line.strip().startswith("end"):
        reset_indent = None
        continue
    if reset_indent is not None and re.match(r"\s*" + re.escape(args.register) + r"\s*<=", line):
        removed.append(number)

if len(removed) != 1:
    sys.exit(f"{args.source}: {len(removed)} reset assignments of {args.register}, one expected")
open(args.output, "w").write("".join(line for number, line in enumerate(lines) if number not in removed))
print(f"{args.source}:{removed[0] + 1}: reset of {args.register} removed: {lines[removed[0]].strip()}")
