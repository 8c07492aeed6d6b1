import re
import sys

# adds SHIFT ns to every -max input delay of the ports whose name starts
# with PREFIX
source, target, prefix, shift = sys.argv[1:5]
line_pattern = re.compile(r"^(set_input_delay )(\S+)( .* -max .*\[get_ports \{" + re.escape(prefix) + r".*)$")
lines = []
moved = 0
for line in open(source).read().splitlines():
    match = line_pattern.match(line)
    if match:
        line = f"{match.group(1)}{float(match.group(2)) + float(shift):.4f}{match.group(3)}"
        moved += 1
    lines.append(line)
if not moved:
    sys.exit(f"no -max input delay of {prefix}* in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"moved {moved} input delays of {prefix}* by {shift} ns")
