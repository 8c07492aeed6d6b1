import re
import sys

# moves one pin of a DEF by DX, DY database units
source, target, name, dx, dy = sys.argv[1:6]
text = open(source).read()
pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)


def moved(match):
    return f"{match.group(1)}{int(match.group(2)) + int(dx)} {int(match.group(3)) + int(dy)}{match.group(4)}"


text, count = pattern.subn(moved, text, count=1)
if count != 1:
    sys.exit(f"no placed pin {name} in {source}")
open(target, "w").write(text)
