import re
import sys

# moves the clock pin of the macro whose name holds PART onto the first net
# whose name holds NET, in the connections alone
source, target, part, net = sys.argv[1:5]
text = open(source).read()
start = text.index("\nNETS ")
head, nets = text[:start], text[start:]
pin = re.compile(r"\( (\S*" + re.escape(part) + r"\S*) A_CLK \) ?")
found = pin.search(nets)
if not found:
    sys.exit(f"no clock pin of {part} in {source}")
nets = nets[:found.start()] + nets[found.end():]
header = re.compile(r"(\n +- \S*" + re.escape(net) + r"\S* )")
nets, count = header.subn(lambda match: match.group(1) + f"( {found.group(1)} A_CLK ) ", nets, count=1)
if count != 1:
    sys.exit(f"no net {net} in {source}")
open(target, "w").write(head + nets)
