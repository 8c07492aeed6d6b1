#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of one RTL file in which one 16-bit counter stops at 0xFFFF.")
parser.add_argument("source")
parser.add_argument("counter")
parser.add_argument("output")
args = parser.parse_args()

# the counter's increment, a one-bit event zero-extended to 16 bits
text = open(args.source).read()
pattern = re.compile(r"^(\s*" + re.escape(args.counter) + r"\s*<= " + re.escape(args.counter) + r" \+ \{15'd0, )(.+)(\};)$",
                     re.MULTILINE)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{args.source}: {len(found)} increments of {args.counter}, one expected")
text = pattern.sub(lambda match: f"{match.group(1)}({match.group(2)}) & ({args.counter} != 16'hFFFF){match.group(3)}", text)
open(args.output, "w").write(text)
print(f"{args.source}: {args.counter} stops at 0xFFFF")
