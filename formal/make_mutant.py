#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write mti_estimate_mutant, a copy of mti_estimate with bit 5 of write_address inverted.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--at", choices=["register", "pin"], default="register",
                    help="invert the register's output, which its own hold and count paths also read, or only the "
                         "address that reaches the average memory")
args = parser.parse_args()

rename = ("module mti_estimate #(", "module mti_estimate_mutant #(")

# Every reader of the register sees the inverted bit, its own hold path included, as when the fault
# sits on the flop's output. The hold is therefore written out.
register = [
    ("  logic        [9:0]  write_address;\n",
     "  logic        [9:0]  write_address;\n"
     "  logic        [9:0]  write_count;\n"
     "\n"
     "  assign write_address = write_count ^ 10'd32;\n"),
    ("      read_address  <= '0;\n      write_address <= '0;\n",
     "      read_address  <= '0;\n      write_count   <= '0;\n"),
    ("      if (!valid[8]) begin\n"
     "        write_address <= '0;\n"
     "      end else if (odd[8]) begin\n"
     "        write_address <= write_address + 10'd1;\n"
     "      end\n",
     "      if (!valid[8]) begin\n"
     "        write_count <= '0;\n"
     "      end else if (odd[8]) begin\n"
     "        write_count <= write_address + 10'd1;\n"
     "      end else begin\n"
     "        write_count <= write_address;\n"
     "      end\n"),
]

pin = [
    ("    .addr    (average_write ? write_address : read_address),\n",
     "    .addr    (average_write ? write_address ^ 10'd32 : read_address),\n"),
]

text = open(args.source).read()
for old, new in [rename] + (register if args.at == "register" else pin):
    if text.count(old) != 1:
        sys.exit(f"{args.source}: {text.count(old)} matches of the text to change, one expected:\n{old}")
    text = text.replace(old, new)
if args.at == "register" and "write_address <=" in text:
    sys.exit(f"{args.source}: write_address is still assigned after the edits")
open(args.output, "w").write(text)
print(f"{args.output}: write_address[5] inverted at the {args.at}")
