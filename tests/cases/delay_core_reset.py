#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of the crossings in which CORE_RESET passes through "
                                             "more pclk flops than its two synchronizer stages.")
parser.add_argument("source")
parser.add_argument("flops", type=int)
parser.add_argument("output")
args = parser.parse_args()

text = open(args.source).read()
line = "  assign core_in_reset = ~core_running;\n"
if text.count(line) != 1 or args.flops < 1:
    sys.exit(f"{args.source}: {text.count(line)} assignments of core_in_reset, one expected")

shift = "core_running" if args.flops == 1 else f"{{core_running_late[{args.flops - 2}:0], core_running}}"
late = f"""  logic [{args.flops - 1}:0] core_running_late;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      core_running_late <= '0;
    end else begin
      core_running_late <= {shift};
    end
  end

  assign core_in_reset = ~core_running_late[{args.flops - 1}];
"""
open(args.output, "w").write(text.replace(line, late))
print(f"{args.source}: CORE_RESET delayed by {args.flops} pclk cycles")
