#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan chain cut in its middle.")
parser.add_argument("netlist")
parser.add_argument("report", help="chain report of the scan stitching step")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

# the middle flop of the chain
chain = None
flops = []
for line in open(args.report):
    header = re.match(r"chain (\d+)\s", line)
    if header:
        chain = int(header.group(1))
        continue
    member = re.match(r"\s+(\S+)\s+-?[\d.]+\s+-?[\d.]+\s*$", line)
    if member and chain == args.chain:
        flops.append(member.group(1).replace("\\[", "[").replace("\\]", "]"))
if not flops:
    sys.exit(f"{args.report}: no chain {args.chain}")
victim = flops[len(flops) // 2]

# its scan input is tied low, so that nothing of the first half reaches the second
text = open(args.netlist).read()
if re.fullmatch(r"[A-Za-z_][\w$]*", victim):
    name = re.escape(victim) + r"\s"
else:
    name = re.escape("\\" + victim) + r"\s"
instance = re.search(r"sg13g2_sdf\w+\s+" + name + r"\s*\(.*?\);", text, re.S)
if not instance:
    sys.exit(f"{args.netlist}: no scan flop {victim}")
body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance.group(0))
if count != 1:
    sys.exit(f"{args.netlist}: {victim} has {count} scan inputs")
open(args.output, "w").write(text[:instance.start()] + body + text[instance.end():])
print(f"chain {args.chain} cut at flop {len(flops) // 2} of {len(flops)}: {victim}")
