import re
import sys

# removes the TopMetal1 obstructions of an abstract, leaving the layer open
# over the block between the supply straps
source, target = sys.argv[1:3]
text = open(source).read()
obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if not obstructions:
    sys.exit(f"no obstructions in {source}")
opened, count = re.subn(r"^    LAYER TopMetal1 ;\n(?:      RECT [^\n]*\n)+", "", obstructions.group(0), flags=re.M)
if count != 1:
    sys.exit(f"{source}: expected one TopMetal1 obstruction, found {count}")
open(target, "w").write(text[:obstructions.start()] + opened + text[obstructions.end():])
