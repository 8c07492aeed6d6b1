import sys

# sums of a SPEF file's capacitance and resistance sections
for path in sys.argv[1:]:
    nets = 0
    ground = 0.0
    coupling = 0.0
    resistance = 0.0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith(("*C_UNIT", "*R_UNIT")) and line.split()[1:] not in (["1", "PF"], ["1", "OHM"]):
                sys.exit(f"FAIL  {path}: {line.strip()}, the sums expect 1 PF and 1 OHM")
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
    if not nets:
        sys.exit(f"FAIL  no net in {path}")
    print(f"{path}: {nets} nets, ground {ground:.2f} pF, coupling {coupling:.2f} pF, "
          f"total {ground + coupling:.2f} pF, resistance {resistance / 1000:.1f} kohm")
