"""Copy of a drop analysis's segment currents, each scaled by a factor."""

import csv
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as inside, open(target, "w", newline="") as outside:
    rows = csv.reader(inside)
    writer = csv.writer(outside)
    writer.writerow(next(rows))
    for row in rows:
        row[6] = f"{float(row[6]) * factor:.4e}"
        writer.writerow(row)
