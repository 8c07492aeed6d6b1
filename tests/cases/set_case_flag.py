#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Set a flag in the header of a copy of a case script.")
parser.add_argument("script")
parser.add_argument("flag", type=int)
args = parser.parse_args()

# the header is the first line after the generator's note, and its flags are bits 47:32
lines = open(args.script).read().splitlines()
header = int(lines[1], 16)
if (header >> 120) & 0xFF != 15:
    sys.exit(f"{args.script}: no header on its second line")
lines[1] = f"{header | (args.flag << 32):040x}"
open(args.script, "w").write("\n".join(lines) + "\n")
print(f"{args.script}: header flag {args.flag} set")
