#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(
    description="Write the reset testbench's check of every flop, from the RTL or from a netlist of it.")
parser.add_argument("rtl", nargs="+", help="RTL files of the design")
parser.add_argument("--top", default="mti")
parser.add_argument("--spec", default="doc/specification.rst", help="specification with the registers without reset")
parser.add_argument("--netlist", help="check the flops of this netlist in place of the RTL's")
parser.add_argument("--scope", default="mti_reset_tb.dut", help="hierarchical path of the design in the testbench")
parser.add_argument("--output", required=True, help="SystemVerilog module to write")
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
cell_libraries = [
    f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib",
    f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
]

# registers that the specification lets start unknown
exempt = []
lines = open(args.spec).read().splitlines()
try:
    start = next(index for index, line in enumerate(lines) if "Registers without reset" in line)
except StopIteration:
    sys.exit(f"{args.spec}: no section Registers without reset")
in_table = False
for line in lines[start + 1:]:
    if re.match(r"\S", line) and in_table:
        break
    if line.strip().startswith(".. list-table::"):
        in_table = True
    first_cell = re.match(r"\s*\* - ``([\w.\[\]]+)``", line)
    if in_table and first_cell:
        exempt.append(first_cell.group(1))
if not exempt:
    sys.exit(f"{args.spec}: the table of registers without reset names no register")

# registers of the RTL after elaboration, flattened
with tempfile.TemporaryDirectory() as folder:
    design_json = os.path.join(folder, "design.json")
    script = (f"read_liberty -lib {' '.join(cell_libraries)}; "
              f"read_slang {' '.join(args.rtl)} --top {args.top}; "
              f"proc; flatten; opt_clean; write_json {design_json}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not os.path.exists(design_json):
        sys.exit(f"yosys failed on the RTL:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    module = json.load(open(design_json))["modules"][args.top]

drivers = {}
for cell in module["cells"].values():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = cell
port_of_bit = {}
for name, port in module["ports"].items():
    for bit in port["bits"]:
        port_of_bit[bit] = name


def clock_port(bit):
    # through the clock gate cells to the clock pin
    for _ in range(8):
        if bit in port_of_bit:
            return port_of_bit[bit]
        cell = drivers.get(bit)
        if cell is None or "CLK" not in cell["connections"]:
            return None
        bit = cell["connections"]["CLK"][0]
    return None


registers = {}
for cell_name, cell in module["cells"].items():
    if cell["type"] not in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"):
        if re.match(r"\$.*(dff|latch|sr)", cell["type"]):
            sys.exit(f"{cell_name}: {cell['type']} is not a flop that this check knows")
        continue
    if not cell_name.startswith("$driver$"):
        sys.exit(f"{cell_name}: a flop without the name of its register")
    name = cell_name[len("$driver$"):]
    width = len(cell["connections"]["Q"])
    offset = 0
    if name in module["netnames"]:
        net = module["netnames"][name]
        if net["bits"] != cell["connections"]["Q"]:
            sys.exit(f"{name}: its flops drive only part of it")
        offset = net.get("offset", 0)
    clock = clock_port(cell["connections"]["CLK"][0])
    if clock is None:
        sys.exit(f"{name}: no clock pin found behind its clock")
    reset_value = None
    reset_pin = None
    if cell["type"] in ("$aldff", "$aldffe"):
        constant = cell["connections"]["AD"]
        if any(not isinstance(bit, str) for bit in constant):
            sys.exit(f"{name}: its asynchronous load is not a constant")
        reset_value = "".join(reversed(constant))
        reset_pin = port_of_bit.get(cell["connections"]["ALOAD"][0])
    elif cell["type"] in ("$adff", "$adffe"):
        reset_value = cell["parameters"]["ARST_VALUE"][-width:]
        reset_pin = port_of_bit.get(cell["connections"]["ARST"][0])
    # the reset synchronizers' own flops are cleared by the pin and have released by the check
    registers[name] = {"width": width, "offset": offset, "clock": clock, "reset": reset_value,
                       "synchronizer": reset_pin is not None}

for name in exempt:
    if name not in registers:
        sys.exit(f"{args.spec}: {name} is not a register of the RTL")
    if registers[name]["reset"] is not None:
        sys.exit(f"{args.spec}: {name} is listed without reset, but the RTL resets it")
domains = sorted({register["clock"] for register in registers.values()})
if domains != ["clk_core", "pclk"]:
    sys.exit(f"clocks {domains}, clk_core and pclk expected")


# a list of bits as a constant, most significant first
def vector(bits):
    return f"{len(bits)}'b{''.join(bits)}"


# one check a register: its flops, the reset value, the bits compared with it and the bits held inverted
checks = {domain: [] for domain in domains}
counts = {"registers": 0, "bits": 0, "skipped": 0}
if args.netlist is None:
    source = f"the RTL of {args.top}"
    for name, register in sorted(registers.items()):
        if name in exempt:
            counts["skipped"] += register["width"]
            continue
        width = register["width"]
        if register["reset"] is None or register["synchronizer"]:
            expected = ["0"] * width
            compared = ["0"] * width
        else:
            expected = list(register["reset"])
            compared = ["1"] * width
        checks[register["clock"]].append((name, width, f"{{{args.scope}.{name}}}", vector(expected), vector(compared),
                                          vector(["0"] * width)))
        counts["registers"] += 1
        counts["bits"] += width
else:
    # the netlist keeps each register's name on its flops, with the bit and the cell's function added
    source = f"{args.netlist} and the RTL of {args.top}"
    instance = re.compile(r"^\s*(sg13g2_\w*df\w+)\s+(\\\S+|[\w$]+)\s*\(")
    function = re.compile(r"^(.*?)\$_(?:S?DFFE?|ALDFFE?)_([PN]+)([01]?)[PN]?_$")
    bits_of = {}
    for line in open(args.netlist):
        found = instance.match(line)
        if not found:
            continue
        cell_type, flop = found.group(1), found.group(2)
        plain = flop.lstrip("\\")
        named = function.match(plain)
        if not named:
            sys.exit(f"{args.netlist}: flop {plain} carries no register name")
        base, reset_field = named.group(1), named.group(3)
        if base in registers:
            name, bit = base, registers[base]["offset"]
        else:
            indexed = re.match(r"^(.*)\[(\d+)\]$", base)
            if not indexed or indexed.group(1) not in registers:
                sys.exit(f"{args.netlist}: flop {plain} belongs to no register of the RTL")
            name, bit = indexed.group(1), int(indexed.group(2))
        register = registers[name]
        position = bit - register["offset"]
        if not 0 <= position < register["width"]:
            sys.exit(f"{args.netlist}: flop {plain} lies outside {name}")
        if register["reset"] is None:
            if reset_field:
                sys.exit(f"{args.netlist}: flop {plain} has a reset, {name} has none")
            expected, compared, inverted = "0", "0", "0"
        else:
            value = register["reset"][register["width"] - 1 - position]
            if reset_field != value:
                sys.exit(f"{args.netlist}: flop {plain} resets to {reset_field or 'nothing'}, {name} bit {bit} to {value}")
            if not cell_type.startswith(("sg13g2_dfr", "sg13g2_sdfr")):
                sys.exit(f"{args.netlist}: flop {plain} is a {cell_type}, which this check does not know")
            # the kit's flops clear Q, so the flop of a bit that resets to 1 holds its complement
            expected, compared, inverted = value, "0" if register["synchronizer"] else "1", value
        bits_of.setdefault(name, []).append((bit, f"{args.scope}.{flop} .Q", expected, compared, inverted))
    if not bits_of:
        sys.exit(f"{args.netlist}: no flops")
    for name, bits in sorted(bits_of.items()):
        if name in exempt:
            counts["skipped"] += len(bits)
            continue
        bits.sort(reverse=True)
        value = "{" + ", ".join(bit[1] for bit in bits) + "}"
        expected = [bit[2] for bit in bits]
        compared = [bit[3] for bit in bits]
        inverted = [bit[4] for bit in bits]
        checks[registers[name]["clock"]].append((name, len(bits), value, vector(expected), vector(compared),
                                                  vector(inverted)))
        counts["registers"] += 1
        counts["bits"] += len(bits)

# the testbench takes registers of up to 128 bits
widest = max(check[1] for domain in checks.values() for check in domain)
if widest > 128:
    sys.exit(f"a register of {widest} bits, the testbench takes 128 at most")
with open(args.output, "w") as output:
    output.write(f"// written by scripts/flop_list.py from {source}, do not edit\n")
    output.write(f"// not checked, as the specification lists them without reset: {', '.join(exempt)}\n\n")
    output.write("module mti_reset_flops;\n\n")
    output.write("  import mti_reset_check::flop_bits_t;\n\n")
    for domain in domains:
        output.write(f"  // flops on {domain}, {len(checks[domain])} registers\n")
        output.write(f"  function automatic int check_{domain}(input string label);\n")
        output.write("    int bits = 0;\n")
        for name, width, value, expected, compared, inverted in checks[domain]:
            output.write(f"    bits += mti_reset_check::flop(label, \"{name}\", {width}, flop_bits_t'({value}), "
                         f"flop_bits_t'({expected}), flop_bits_t'({compared}), flop_bits_t'({inverted}));\n")
        output.write("    return bits;\n")
        output.write("  endfunction\n\n")
    output.write("endmodule\n")

print(f"{source}: {counts['bits']} flops in {counts['registers']} registers checked, "
      f"{counts['skipped']} flops in {len(exempt)} registers listed without reset, "
      + ", ".join(f"{len(checks[domain])} registers on {domain}" for domain in domains))
