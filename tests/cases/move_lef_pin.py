import re
import sys

# moves the shapes of one pin of an abstract by DX, DY microns
source, target, name, dx, dy = sys.argv[1:6]
text = open(source).read()
block = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
if not block:
    sys.exit(f"no pin {name} in {source}")


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    x0, x1, y0, y1 = x0 + float(dx), x1 + float(dx), y0 + float(dy), y1 + float(dy)
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


shifted = re.sub(r"RECT ([-\d. ]+) ;", moved, block.group(0))
open(target, "w").write(text[:block.start()] + shifted + text[block.end():])
