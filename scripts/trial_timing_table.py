import argparse
import fnmatch
import re
import sys

GROUPS = (
    ("echo in", ("echo_*",)),
    ("video out", ("video_*",)),
    ("APB in", ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*")),
    ("APB out", ("apb_prdata*", "apb_pready", "apb_pslverr")),
    ("scan in", ("scan_in*", "scan_en", "test_mode")),
    ("scan out", ("scan_out*",)),
    ("resets", ("rst_core_n", "presetn")),
)
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
VIEWS = ("model", "flat")
CHECKS = ("setup", "hold")
NUMBER = re.compile(r"^-?\d+\.\d+$")
SESSION = re.compile(r"^session corner (\S+) mode (\S+) view (\S+)$")
CLOCK = re.compile(r"^clock (\S+) pin (\S+) late (\S+) early (\S+) slew (\S+)"
                   r"(?: registers (\d+) register_late (\S+) register_early (\S+))?$")
PORT = re.compile(r"^port (\S+) (input|output) setup (\S+) (\S+) hold (\S+) (\S+) chip (\S+) (\S+)$")
END = re.compile(r"^end (\d+) ports$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
        return None
    if not lines or not SESSION.match(lines[0]):
        fail(f"{path}: no session line")
        return None
    corner, mode, view = SESSION.match(lines[0]).groups()
    session = {"path": path, "key": (corner, mode, view), "clocks": {}, "ports": {}}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        if ended:
            fail(f"{path}:{number}: line after the end line")
            return None
        if match := CLOCK.match(line):
            figures = match.groups()
            session["clocks"][figures[0]] = {
                "pin": figures[1],
                "late": float(figures[2]),
                "early": float(figures[3]),
                "slew": float(figures[4]),
                "registers": figures[5] and int(figures[5]),
                "register_late": figures[6] and float(figures[6]),
                "register_early": figures[7] and float(figures[7]),
            }
        elif match := PORT.match(line):
            name, direction, setup, setup_end, hold, hold_end, chip_delay, chip_cells = match.groups()
            for figure in (setup, hold):
                if not NUMBER.match(figure) and figure not in ("constant", "unloaded", "none"):
                    fail(f"{path}:{number}: unparsed figure {figure}")
                    return None
            if bool(NUMBER.match(setup)) != bool(NUMBER.match(chip_delay) and chip_cells.isdigit()):
                fail(f"{path}:{number}: chip wire figures {chip_delay} {chip_cells} do not go with setup {setup}")
                return None
            session["ports"][name] = {"direction": direction, "setup": setup, "hold": hold,
                                      "setup_end": setup_end, "hold_end": hold_end,
                                      "chip_delay": chip_delay, "chip_cells": chip_cells}
        elif match := END.match(line):
            if int(match.group(1)) != len(session["ports"]):
                fail(f"{path}: end line counts {match.group(1)} ports, the file has {len(session['ports'])}")
                return None
            ended = True
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
            return None
    if not ended:
        fail(f"{path}: no end line, the session stopped early")
        return None
    for clock in ("clk_core", "pclk"):
        if clock not in session["clocks"]:
            fail(f"{path}: no figures of clock {clock}")
            return None
    return session


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def compare(group, check, model, flat):
    if NUMBER.match(model) and NUMBER.match(flat):
        return float(model), float(flat), float(model) - float(flat)
    if model == flat == "constant":
        return "constant"
    if model == "none" and flat == "unloaded":
        return "unloaded"
    # the chip constraints take reset removal off hold
    if group == "resets" and check == "hold" and model == flat == "none":
        return "false path"
    return None


def text(value):
    return "-" if value is None else f"{value:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("--limit-ps", type=float, default=10.0,
                    help="largest model slack above the flat slack at any port")
parser.add_argument("files", nargs="+", help="tables of scripts/trial_timing.tcl, one per session")
arguments = parser.parse_args()
limit = arguments.limit_ps / 1000.0

sessions = {}
for path in arguments.files:
    session = read_session(path)
    if session is None:
        continue
    if session["key"] in sessions:
        fail(f"{path}: session {' '.join(session['key'])} also in {sessions[session['key']]['path']}")
        continue
    sessions[session["key"]] = session
for corner in CORNERS:
    for mode in MODES:
        for view in VIEWS:
            if (corner, mode, view) not in sessions:
                fail(f"no table of the {view} at the {corner} corner in mode {mode}")
if failures:
    sys.exit(1)

# every session must hold the same ports
reference = sessions[("slow", "func", "flat")]["ports"]
for session in sessions.values():
    if set(session["ports"]) != set(reference):
        fail(f"{session['path']}: ports differ from those of {sessions[('slow', 'func', 'flat')]['path']}")
if failures:
    sys.exit(1)
members = {name: [port for port in reference if group_of(port) == name] for name, _ in GROUPS}
for name, patterns in GROUPS:
    if not members[name]:
        fail(f"no port of group {name} ({' '.join(patterns)})")
others = sorted(port for port in reference if group_of(port) is None)

optimistic = []
misses = []
notes = {}
for corner in CORNERS:
    for mode in MODES:
        model = sessions[(corner, mode, "model")]
        flat = sessions[(corner, mode, "flat")]
        rows = []
        for name, _ in GROUPS:
            row = [name, str(len(members[name]))]
            for check in CHECKS:
                worst_model = worst_flat = None
                largest = None
                for port in members[name]:
                    figure = compare(name, check, model["ports"][port][check], flat["ports"][port][check])
                    if figure is None:
                        fail(f"{corner} {mode} {check}: port {port} has no figure"
                             f" (model {model['ports'][port][check]}, flat {flat['ports'][port][check]})")
                        continue
                    if isinstance(figure, str):
                        notes.setdefault((figure, check), set()).add(port)
                        continue
                    model_slack, flat_slack, difference = figure
                    worst_model = model_slack if worst_model is None else min(worst_model, model_slack)
                    worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                    if largest is None or difference > largest[0]:
                        largest = (difference, port)
                    if difference > limit:
                        optimistic.append((difference, corner, mode, check, port, model_slack, flat_slack))
                    if min(model_slack, flat_slack) < 0:
                        misses.append((corner, mode, check, port, model_slack, flat_slack,
                                       flat["ports"][port][f"{check}_end"]))
                difference = None if worst_model is None else worst_model - worst_flat
                row += [text(worst_model), text(worst_flat), text(difference),
                        "-" if largest is None else f"{largest[0]:+.3f} {largest[1]}"]
            rows.append(row)

        print(f"\n{corner} corner, mode {mode}: worst slack (ns), difference = model - flat\n")
        header = ["group", "ports", "setup model", "setup flat", "setup diff", "largest setup diff",
                  "hold model", "hold flat", "hold diff", "largest hold diff"]
        print("| " + " | ".join(header) + " |")
        print("|" + "|".join("---" for _ in header) + "|")
        for row in rows:
            print("| " + " | ".join(row) + " |")

print("\nchip wires between port and block pin on the worst setup path (model), longest delay in ns and most cells\n")
print("| group | " + " | ".join(f"{corner} delay | {corner} port | {corner} cells" for corner in CORNERS) + " |")
print("|" + "|".join("---" for _ in range(1 + 3 * len(CORNERS))) + "|")
for name, _ in GROUPS:
    row = [name]
    for corner in CORNERS:
        ports = sessions[(corner, "func", "model")]["ports"]
        wires = [(float(ports[port]["chip_delay"]), port, int(ports[port]["chip_cells"]))
                 for port in members[name] if NUMBER.match(ports[port]["chip_delay"])]
        if wires:
            delay, port, _ = max(wires)
            row += [f"{delay:.3f}", port, str(max(cells for _, _, cells in wires))]
        else:
            row += ["-", "-", "-"]
    print("| " + " | ".join(row) + " |")

print("\nclock pins: arrival late / early (ns), slew (ns); flat: mean at the block's registers\n")
print("| corner | clock | model pin | model late | model early | model slew | flat pin | flat late | flat early"
      " | flat slew | registers | register late | register early |")
print("|" + "|".join("---" for _ in range(13)) + "|")
for corner in CORNERS:
    for clock in ("clk_core", "pclk"):
        model = sessions[(corner, "func", "model")]["clocks"][clock]
        flat = sessions[(corner, "func", "flat")]["clocks"][clock]
        print(f"| {corner} | {clock} | {model['pin']} | {model['late']:.3f} | {model['early']:.3f} | {model['slew']:.3f}"
              f" | {flat['pin']} | {flat['late']:.3f} | {flat['early']:.3f} | {flat['slew']:.3f}"
              f" | {flat['registers']} | {flat['register_late']:.3f} | {flat['register_early']:.3f} |")

print()
for (word, check), ports in sorted(notes.items()):
    print(f"{check} {word}: {' '.join(sorted(ports))}")
print(f"outside the groups, never timed: {' '.join(others)}")
for corner, mode, check, port, model_slack, flat_slack, end in misses:
    print(f"MISS  {corner} {mode} {check} {port}: model {model_slack:.3f}, flat {flat_slack:.3f} ns ({end})")
for difference, corner, mode, check, port, model_slack, flat_slack in sorted(optimistic, reverse=True):
    fail(f"{corner} {mode} {check} {port}: model {model_slack:.4f} ns, flat {flat_slack:.4f} ns,"
         f" model optimistic by {difference * 1000:.1f} ps (limit {arguments.limit_ps:g} ps)")
if failures:
    sys.exit(1)
print(f"model within {arguments.limit_ps:g} ps of flat at every port, {len(sessions)} sessions")
