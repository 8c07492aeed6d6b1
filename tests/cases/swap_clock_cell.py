import re
import sys

# gives the first leaf buffer of a clock tree another cell with the same
# pin names A and X, in the components alone
source, target, cell = sys.argv[1:4]
text = open(source).read()
leaf = re.compile(r"^(\s*- clkbuf_leaf_\S+ )sg13g2_buf_\d+ ", re.MULTILINE)
text, count = leaf.subn(lambda match: match.group(1) + cell + " ", text, count=1)
if count != 1:
    sys.exit(f"no leaf buffer of a clock tree in {source}")
open(target, "w").write(text)
