#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of one RTL file with one continuous assignment tied to 1.")
parser.add_argument("source")
parser.add_argument("signal")
parser.add_argument("expression", help="right-hand side that the assignment must have")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.source).read()
pattern = re.compile(r"^(\s*assign\s+" + re.escape(args.signal) + r"\s*=\s*)([^;]*);", re.MULTILINE)
found = [match for match in pattern.finditer(text) if " ".join(match.group(2).split()) == args.expression]
if len(found) != 1:
    sys.exit(f"{args.source}: {len(found)} assignments '{args.signal} = {args.expression}', one expected")

match = found[0]
open(args.output, "w").write(text[:match.start()] + match.group(1) + "1'b1;" + text[match.end():])
line = text.count("\n", 0, match.start()) + 1
print(f"{args.source}:{line}: {args.signal} tied to 1 in place of {args.expression}")
