#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Chain lengths of the scan chain report as simulator arguments.")
parser.add_argument("report", help="chain report of the scan stitching step")
parser.add_argument("netlist", help="netlist that the chains are flushed in")
parser.add_argument("--output", required=True, help="argument file to write")
args = parser.parse_args()

# chains of the report, in order
chains = []
for line in open(args.report):
    header = re.match(r"chain (\d+)\s+clock (\S+)\s+flops (\d+)", line)
    if header:
        if int(header.group(1)) != len(chains):
            sys.exit(f"{args.report}: chain {header.group(1)} out of order")
        chains.append({"clock": header.group(2), "count": int(header.group(3)), "flops": []})
        continue
    member = re.match(r"\s+(\S+)\s+-?[\d.]+\s+-?[\d.]+\s*$", line)
    if member and chains:
        chains[-1]["flops"].append(member.group(1).replace("\\[", "[").replace("\\]", "]"))
if not chains:
    sys.exit(f"{args.report}: no chains")
for index, chain in enumerate(chains):
    if len(chain["flops"]) != chain["count"]:
        sys.exit(f"{args.report}: chain {index} lists {len(chain['flops'])} flops, its header {chain['count']}")

# scan flops of the netlist
scan_flops = set()
instance = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[\w$]+)\s*\(")
for line in open(args.netlist):
    found = instance.match(line)
    if found:
        scan_flops.add(found.group(2).lstrip("\\"))
if not scan_flops:
    sys.exit(f"{args.netlist}: no scan flops")

# the report must belong to this netlist
listed = [flop for chain in chains for flop in chain["flops"]]
missing = [flop for flop in listed if flop not in scan_flops]
if missing:
    sys.exit(f"{args.netlist}: {len(missing)} flops of the report are not scan flops here, first {missing[0]}")
if len(set(listed)) != len(listed):
    sys.exit(f"{args.report}: a flop is listed twice")
if len(scan_flops) != len(listed):
    sys.exit(f"{args.netlist}: {len(scan_flops)} scan flops, {len(listed)} on the chains of the report")

with open(args.output, "w") as output:
    output.write(f"+chains={len(chains)}\n")
    for index, chain in enumerate(chains):
        output.write(f"+length{index}={chain['count']}\n")
for index, chain in enumerate(chains):
    print(f"chain {index} on {chain['clock']}: {chain['count']} flops")
