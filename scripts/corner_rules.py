import argparse
import sys

# OpenRCX rules: a table header "Metal N TYPE ..." and rows of distance,
# coupling, ground (fringe) and resistance per um. RESOVER rows hold two
# spacings and the resistance alone, and their spacings differ between files.
COLUMNS = ("coupling", "ground", "resistance")


def read_rules(path):
    with open(path) as rules:
        return rules.read().splitlines()


def numbers(line):
    fields = line.split()
    if len(fields) != 4:
        return None
    try:
        return [float(field) for field in fields]
    except ValueError:
        return None


parser = argparse.ArgumentParser()
parser.add_argument("rules", help="the kit's extraction rules, scaled from")
parser.add_argument("kit_nominal", help="the kit's nominal corner rules")
parser.add_argument("kit_corner", help="the kit's rules at the wanted corner")
parser.add_argument("output")
arguments = parser.parse_args()

rules = read_rules(arguments.rules)
nominal = read_rules(arguments.kit_nominal)
corner = read_rules(arguments.kit_corner)
if not len(rules) == len(nominal) == len(corner):
    sys.exit("FAIL  the three rules files differ in length")

# Every entry is scaled by the ratio of the kit's corner rules to its nominal
# rules at the same entry. Where the nominal rules keep no coupling (wide
# spacing on the top metals), both capacitances take the entry's total ratio.
factors = {}
layer = None
resistance_table = False
output = []
for number, (line, low, high) in enumerate(zip(rules, nominal, corner), start=1):
    row = numbers(line)
    if row is None:
        if line.split() != low.split() or line.split() != high.split():
            sys.exit(f"FAIL  line {number}: the tables differ ({line!r}, {low!r}, {high!r})")
        if line.startswith("Metal "):
            layer = line.split()[1]
            resistance_table = line.split()[2] == "RESOVER"
        output.append(line)
        continue
    base = numbers(low)
    target = numbers(high)
    if base is None or target is None:
        sys.exit(f"FAIL  line {number}: the tables differ ({line!r}, {low!r}, {high!r})")
    if resistance_table:
        ratio = target[3] / base[3] if base[3] > 0 else 1.0
        if row[3] > 0:
            factors.setdefault((layer, "resistance"), []).append(ratio)
        output.append(" ".join(f"{value:.6g}" for value in row[:3] + [row[3] * ratio]))
        continue
    if base[0] != row[0] or target[0] != row[0]:
        sys.exit(f"FAIL  line {number}: the tables differ ({line!r}, {low!r}, {high!r})")
    total = (target[1] + target[2]) / (base[1] + base[2]) if base[1] + base[2] > 0 else 1.0
    scaled = [row[0]]
    for column, name in enumerate(COLUMNS, start=1):
        if base[column] > 0:
            ratio = target[column] / base[column]
        elif name == "resistance":
            ratio = 1.0
        else:
            ratio = total
        if row[column] > 0:
            factors.setdefault((layer, name), []).append(ratio)
        scaled.append(row[column] * ratio)
    output.append(" ".join(f"{value:.6g}" for value in scaled))

with open(arguments.output, "w") as rules_file:
    rules_file.write("\n".join(output) + "\n")

print(f"{'layer':6} {'value':10} {'entries':>7} {'least':>7} {'median':>7} {'most':>7}")
for (layer, name), ratios in sorted(factors.items()):
    ratios.sort()
    print(f"{layer:6} {name:10} {len(ratios):7d} {ratios[0]:7.4f} {ratios[len(ratios) // 2]:7.4f} {ratios[-1]:7.4f}")
