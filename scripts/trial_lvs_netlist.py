import argparse
import os
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
SPICE_NAME = re.compile(r"[^A-Za-z0-9_.\[\]<>!]")
BIT = re.compile(r"^(.*?)[\[<](\d+)[\]>]$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []


def tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(words, position):
    if words[position] != "[":
        return None, position
    msb, colon, lsb, close = words[position + 1:position + 5]
    if colon != ":" or close != "]":
        raise NetlistError("unparsed range near " + " ".join(words[position:position + 5]))
    return (int(msb), int(lsb)), position + 5


def parse_expression(words, position, module):
    if words[position] == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(words, position, module)
            bits += part
            if words[position] == "}":
                return bits, position + 1
            if words[position] != ",":
                raise NetlistError(f"{module.name}: unparsed concatenation near {words[position]}")
            position += 1
    if words[position] == ")":
        return [], position
    if "'" in words[position] or words[position].isdigit():
        raise NetlistError(f"{module.name}: constant {words[position]} has no layout counterpart")
    name = identifier(words[position])
    position += 1
    if words[position] == "[":
        index = int(words[position + 1])
        if words[position + 2] == "]":
            return [f"{name}[{index}]"], position + 3
        low = int(words[position + 3])
        if words[position + 2] != ":" or words[position + 4] != "]":
            raise NetlistError(f"{module.name}: unparsed select of {name}")
        step = 1 if index <= low else -1
        return [f"{name}[{bit}]" for bit in range(index, low + step, step)], position + 5
    if name in module.ranges and module.ranges[name]:
        msb, lsb = module.ranges[name]
        step = 1 if msb <= lsb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
    return [name], position


def parse_modules(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            raise NetlistError(f"{path}: unexpected {words[position]} outside a module")
        module = Module(identifier(words[position + 1]))
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            word = words[position]
            if word in DIRECTIONS or word == "wire":
                width, position = parse_range(words, position + 1)
                while True:
                    name = identifier(words[position])
                    module.ranges[name] = width
                    if word in DIRECTIONS:
                        module.ports.append(name)
                    position += 1
                    if words[position] == ";":
                        break
                    if words[position] != ",":
                        raise NetlistError(f"{module.name}: unparsed declaration of {name}")
                    position += 1
                position += 1
                continue
            cell = identifier(word)
            name = identifier(words[position + 1])
            if words[position + 2] != "(":
                raise NetlistError(f"{module.name}: unparsed statement near {word} {words[position + 1]}")
            position += 3
            connections = {}
            while words[position] != ")":
                if words[position] != ".":
                    raise NetlistError(f"{module.name}/{name}: only named connections are read")
                pin = identifier(words[position + 1])
                bits, position = parse_expression(words, position + 3, module)
                if words[position] != ")":
                    raise NetlistError(f"{module.name}/{name}: unparsed connection of {pin}")
                connections[pin] = bits
                position += 1
                if words[position] == ",":
                    position += 1
            if words[position + 1] != ";":
                raise NetlistError(f"{module.name}/{name}: missing semicolon")
            module.instances.append((cell, name, connections))
            position += 2
        modules[module.name] = module
        position += 1
    return modules


def subcircuit_pins(path):
    pins = {}
    text = re.sub(r"\n\+", " ", open(path).read())
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0].upper() == ".SUBCKT":
            pins[fields[1]] = fields[2:]
    return pins


def empty_subcircuits(path):
    empty = set()
    name = None
    for line in re.sub(r"\n\+", " ", open(path).read()).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        keyword = fields[0].upper()
        if keyword == ".SUBCKT":
            name = fields[1]
            empty.add(name)
        elif keyword == ".ENDS":
            name = None
        elif name:
            empty.discard(name)
    return empty


def lef_pins(path, macro):
    text = open(path).read()
    body = re.search(rf"MACRO {re.escape(macro)}\b(.*?)END {re.escape(macro)}\b", text, re.S)
    if not body:
        raise NetlistError(f"{path}: no macro {macro}")
    return re.findall(r"^\s*PIN (\S+)", body.group(1), re.M)


def port_bits(module):
    bits = []
    for port in module.ports:
        width = module.ranges[port]
        if width:
            step = 1 if width[0] <= width[1] else -1
            bits += [f"{port}[{bit}]" for bit in range(width[0], width[1] + step, step)]
        else:
            bits.append(port)
    return bits


def supply(pin):
    base = pin.rstrip("!").upper()
    if base.startswith("VDD"):
        return "VDD"
    if base.startswith("VSS"):
        return "VSS"
    return None


class Writer:
    def __init__(self):
        self.lines = []
        self.names = {}

    def net(self, name):
        spice = SPICE_NAME.sub("_", name)
        owner = self.names.setdefault(spice, name)
        if owner != name:
            raise NetlistError(f"nets {owner} and {name} both map to {spice}")
        return spice

    def card(self, words):
        line = words[0]
        for word in words[1:]:
            if len(line) + len(word) > 120:
                self.lines.append(line)
                line = "+"
            line += " " + word
        self.lines.append(line)


def leaf_line(writer, instance, cell, pins, connections, module_name):
    # group the cell's pins by port, highest bit first as in a verilog concatenation
    ports = {}
    for pin in pins:
        match = BIT.match(pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        ports.setdefault(base, []).append((index, pin))
    nets = {}
    for port, bits in connections.items():
        if port not in ports:
            raise NetlistError(f"{module_name}/{instance}: {cell} has no pin {port}")
        members = sorted(ports[port], key=lambda item: -1 if item[0] is None else item[0], reverse=True)
        if bits and len(bits) != len(members):
            raise NetlistError(f"{module_name}/{instance}: {port} takes {len(members)} bits, {len(bits)} given")
        for (index, pin), bit in zip(members, bits):
            nets[pin] = writer.net(bit)
    words = ["X" + writer.net(instance)]
    for pin in pins:
        if pin in nets:
            words.append(nets[pin])
        elif supply(pin):
            words.append(supply(pin))
        else:
            words.append(writer.net(f"{instance}.{pin}.open"))
    writer.card(words + [cell])


def physical_cells(def_file, cells, empty, placed):
    found = []
    text = open(def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise NetlistError(f"{def_file}: no COMPONENTS")
    for name, cell in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        name = name.replace("\\", "")
        if name in placed:
            continue
        if cell not in cells or any(not supply(pin) for pin in cells[cell]):
            raise NetlistError(f"{def_file}: {name} ({cell}) is not in the netlist and is not a supply-only cell")
        if cell not in empty:
            found.append((name, cell))
    return found


def write_schematic(args):
    for path in [args.chip, args.block, args.cell_cdl, args.monitor_lef] + args.macro_cdl + ([args.block_def] if args.block_def else []):
        if not os.path.isfile(path):
            raise NetlistError("missing " + path)
    cells = subcircuit_pins(args.cell_cdl)
    macros = {}
    for path in args.macro_cdl:
        name = os.path.splitext(os.path.basename(path))[0]
        pins = subcircuit_pins(path).get(name)
        if not pins:
            raise NetlistError(f"{path}: no subcircuit {name}")
        macros[name] = pins
    monitor = lef_pins(args.monitor_lef, args.monitor)
    if args.substrate_pin:
        monitor.append("VSS_substrate")
    chip = parse_modules(args.chip)
    block = parse_modules(args.block)
    if args.top not in chip or args.block_module not in block:
        raise NetlistError(f"no module {args.top} in {args.chip} or {args.block_module} in {args.block}")
    leaves = dict(cells)
    leaves.update(macros)
    leaves[args.monitor] = monitor
    summary = {}

    writer = Writer()
    writer.lines += [f"* {args.top} with {args.block_module} inside, for layout versus schematic",
                     f'.INCLUDE "{os.path.abspath(args.cell_cdl)}"', ""]

    # black boxes
    for name, pins in list(macros.items()) + [(args.monitor, monitor)]:
        writer.card([".SUBCKT", name] + pins)
        writer.lines += [".ENDS", ""]

    for module, supplies in ((block[args.block_module], ["VDD", "VSS"]), (chip[args.top], [])):
        writer.names = {}
        writer.card([".SUBCKT", module.name] + [writer.net(bit) for bit in port_bits(module)] + supplies)
        count = 0
        for cell, instance, connections in module.instances:
            if cell == args.block_module and module.name == args.top:
                inner = block[cell]
                words = ["X" + writer.net(instance)]
                for port in inner.ports:
                    bits = connections.get(port)
                    if bits is None:
                        raise NetlistError(f"{module.name}/{instance}: port {port} is not connected")
                    words += [writer.net(bit) for bit in bits]
                if len(words) - 1 != len(port_bits(inner)):
                    raise NetlistError(f"{module.name}/{instance}: port widths differ from {cell}")
                writer.card(words + ["VDD", "VSS", cell])
            elif cell in leaves:
                leaf_line(writer, instance, cell, leaves[cell], connections, module.name)
            else:
                raise NetlistError(f"{module.name}/{instance}: no subcircuit for {cell}")
            count += 1
        if module.name == args.block_module and args.block_def:
            placed = {instance for _, instance, _ in module.instances}
            extra = physical_cells(args.block_def, cells, empty_subcircuits(args.cell_cdl), placed)
            for instance, cell in extra:
                writer.card(["X" + writer.net(instance), "VDD", "VSS", cell])
            summary["physical"] = len(extra)
        summary[module.name] = count
        writer.lines += [".ENDS", ""]
    open(args.output, "w").write("\n".join(writer.lines) + "\n")
    return summary


def arguments(parser, cell_cdl=None):
    parser.add_argument("--chip", required=True, help="routed chip netlist")
    parser.add_argument("--block", required=True, help="block netlist")
    parser.add_argument("--block-def", help="block placement, for its supply-only cells")
    parser.add_argument("--cell-cdl", required=cell_cdl is None, default=cell_cdl)
    parser.add_argument("--macro-cdl", nargs="+", default=[])
    parser.add_argument("--monitor-lef", required=True)
    parser.add_argument("--monitor", default="trial_monitor")
    parser.add_argument("--substrate-pin", action="store_true", help="give the monitor stand-in a pin for its substrate")
    parser.add_argument("--top", default="trial_chip")
    parser.add_argument("--block-module", default="mti")


def main():
    parser = argparse.ArgumentParser()
    arguments(parser)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        summary = write_schematic(args)
    except (NetlistError, ValueError, IndexError) as error:
        sys.exit(f"schematic not written: {error}")
    print("schematic " + args.output + ": " + ", ".join(f"{key} {value}" for key, value in summary.items()))


if __name__ == "__main__":
    main()
