import re
import sys

# moves the routing blockage on LAYER north by NM nanometres
source, target, layer, shift = sys.argv[1:5]
text = open(source).read()
pattern = re.compile(r"(- LAYER " + re.escape(layer) + r" RECT \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")


def moved(match):
    y0, y1 = int(match.group(2)) + int(shift), int(match.group(4)) + int(shift)
    return f"{match.group(1)}{y0}{match.group(3)}{y1}{match.group(5)}"


text, count = pattern.subn(moved, text)
if count != 1:
    sys.exit(f"{count} routing blockages on {layer} in {source}, expected one")
open(target, "w").write(text)
