import argparse
import re
import sys

# The kit's SRAM views give every A_DOUT pin a max_capacitance of 6.4e-14,
# the top of its own load table (0.064 pF) written in farads. No cell can
# load a pin that little, so the flow reads copies with the value in pF.
WRONG = re.compile(r'(max_capacitance\s*:\s*)"6\.4e-14"')
RIGHT = r"\g<1>0.064"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.source).read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        sys.exit(f"{args.source}: capacitance is not in pF")
    bus = text.find("bus(A_DOUT)")
    if bus < 0:
        sys.exit(f"{args.source}: no A_DOUT bus")
    fixed, count = WRONG.subn(RIGHT, text[bus:], count=1)
    if count != 1 or WRONG.search(fixed):
        sys.exit(f"{args.source}: expected one max_capacitance of 6.4e-14 on A_DOUT, found {count}")
    if WRONG.search(text[:bus]):
        sys.exit(f"{args.source}: another pin has a max_capacitance of 6.4e-14")
    open(args.copy, "w").write(text[:bus] + fixed)


if __name__ == "__main__":
    main()
