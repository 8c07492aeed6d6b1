#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Write mti_align_mutant, a copy of mti_align in which the window_valid "
                                             "branch of window_first's next state is taken in every cycle.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--fault", action="store_true",
                    help="load window_first with 1 in the window_valid branch instead, so that every cell is a first cell")
args = parser.parse_args()

rename = ("module mti_align (", "module mti_align_mutant (")

window_control = (
    "  always_ff @(posedge clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      running      <= 1'b0;\n"
    "      window_valid <= 1'b0;\n"
    "      window_first <= 1'b0;\n"
    "      remaining    <= '0;\n"
    "    end else if (sweep_start) begin\n"
    "      running      <= 1'b1;\n"
    "      window_valid <= 1'b0;\n"
    "      window_first <= 1'b0;\n"
    "    end else if (window_start) begin\n"
    "      window_valid <= 1'b1;\n"
    "      window_first <= 1'b1;\n"
    "      remaining    <= cfg_ncells - 12'd1;\n"
    "    end else if (window_valid) begin\n"
    "      window_first <= 1'b0;\n"
    "      remaining    <= remaining - 12'd1;\n"
    "      if (remaining == 12'd0) begin\n"
    "        running      <= 1'b0;\n"
    "        window_valid <= 1'b0;\n"
    "      end\n"
    "    end\n"
    "  end\n"
)

# window_first gets a block of its own with the same branches, so that only its last condition (or
# value, for the fault) changes and the other three registers keep their original chain
condition, value = ("window_valid", "1'b1") if args.fault else ("1'b1", "1'b0")
split = (
    window_control.replace("      window_first <= 1'b0;\n", "").replace("      window_first <= 1'b1;\n", "")
    + "\n"
    "  always_ff @(posedge clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      window_first <= 1'b0;\n"
    "    end else if (sweep_start) begin\n"
    "      window_first <= 1'b0;\n"
    "    end else if (window_start) begin\n"
    "      window_first <= 1'b1;\n"
    f"    end else if ({condition}) begin\n"
    f"      window_first <= {value};\n"
    "    end\n"
    "  end\n"
)

text = open(args.source).read()
for old, new in [rename, (window_control, split)]:
    if text.count(old) != 1:
        sys.exit(f"{args.source}: {text.count(old)} matches of the text to change, one expected:\n{old}")
    text = text.replace(old, new)
if text.count("window_first <=") != 4:
    sys.exit(f"{args.source}: window_first is assigned outside its own block after the edits")
open(args.output, "w").write(text)
form = "loaded with 1 while window_valid" if args.fault else "cleared whenever no sweep or window starts"
print(f"{args.output}: window_first {form}")
