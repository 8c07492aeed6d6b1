import re
import sys

# turns the macro whose name holds PART to another orientation, in place
source, target, part, orientation = sys.argv[1:5]
text = open(source).read()
pattern = re.compile(r"(- \S*" + re.escape(part) + r"\S* RM_\S+ [^;]*?\( -?\d+ -?\d+ \) )(\w+)")
text, count = pattern.subn(lambda match: match.group(1) + orientation, text, count=1)
if count != 1:
    sys.exit(f"no macro {part} in {source}")
open(target, "w").write(text)
