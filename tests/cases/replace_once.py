#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of a source file with one piece of text replaced.")
parser.add_argument("source")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.source).read()
count = text.count(args.old)
if count != 1:
    sys.exit(f"{args.source}: '{args.old}' found {count} times, once expected")
open(args.output, "w").write(text.replace(args.old, args.new))
line = text[:text.index(args.old)].count("\n") + 1
print(f"{args.source}:{line}: '{args.old}' replaced by '{args.new}'")
