import argparse
import re
import sys

# copies a timing model with the setup constraint of one input pin lowered,
# which makes the model that much optimistic at that pin
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="echo_i[0]")
parser.add_argument("--ps", type=float, default=50.0)
arguments = parser.parse_args()

text = open(arguments.source).read()
start = text.find(f'pin("{arguments.pin}")')
if start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
pin = text[start:end]

setup = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;", pin)
if not setup:
    sys.exit(f"no setup constraint on {arguments.pin}")
depth = 0
for setup_end in range(pin.index("{", setup.start()), len(pin)):
    depth += {"{": 1, "}": -1}.get(pin[setup_end], 0)
    if depth == 0:
        break
arc = pin[setup.start():setup_end]

shift = arguments.ps / 1000.0
tables = 0


def lower(match):
    global tables
    tables += 1
    values = re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?", lambda number: f"{float(number.group()) - shift:.5f}", match.group(1))
    return f"values({values})"


arc = re.sub(r"values\(([^)]*)\)", lower, arc)
if not tables:
    sys.exit(f"no constraint table in the setup arc of {arguments.pin}")
pin = pin[:setup.start()] + arc + pin[setup_end:]
open(arguments.target, "w").write(text[:start] + pin + text[end:])
print(f"lowered {tables} setup tables of {arguments.pin} by {arguments.ps:g} ps")
