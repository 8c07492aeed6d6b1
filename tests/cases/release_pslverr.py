#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of the register file whose PSLVERR falls after the access phase.")
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

# the load of the response at the decode edge, which then holds until the next decode
held = """      if (decode) begin
        apb_pslverr <= error;
        apb_prdata  <= (apb_pwrite | error) ? 32'd0 : read_value;
      end
"""
released = held.rstrip("\n") + """ else if (apb_pready) begin
        apb_pslverr <= 1'b0;
      end
"""

text = open(args.source).read()
if text.count(held) != 1:
    sys.exit(f"{args.source}: {text.count(held)} loads of the APB response, one expected")
open(args.output, "w").write(text.replace(held, released))
print(f"{args.source}: PSLVERR falls in the cycle after the access phase")
