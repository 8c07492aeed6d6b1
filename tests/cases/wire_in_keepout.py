import re
import sys

# adds a 10 um Metal2 wire at the die point (X, Y), given as shares of the
# die, to the first routed net
source, target, share_x, share_y = sys.argv[1:5]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit(f"no DIEAREA in {source}")
x0, y0, x1, y1 = (int(value) for value in die.groups())
x = x0 + round(float(share_x) * (x1 - x0))
y = y0 + round(float(share_y) * (y1 - y0))
y -= y % 420
nets = text.find("\nNETS ")
tail, count = re.subn(r"(\n\s+\+ ROUTED )", rf"\1Metal2 ( {x} {y} ) ( {x + 10000} * )\n      NEW ", text[nets:], count=1)
if nets < 0 or count != 1:
    sys.exit(f"no routed net in {source}")
text = text[:nets] + tail
open(target, "w").write(text)
