import sys

import klayout.db as db

# a copy of a GDS with a 2 um TopMetal2 line 3 um above the first 10 um
# strap, side by side with it for 100 um
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal = db.Region(top.begin_shapes_rec(layout.layer(134, 0))).merged()
straps = sorted((box.bottom, box.left, box) for box in (polygon.bbox() for polygon in metal.each())
                if abs(box.height() * layout.dbu - 10.0) < 0.01 and box.width() * layout.dbu >= 300.0)
if not straps:
    sys.exit(f"no 10 um TopMetal2 strap of 300 um or more in {source}")
strap = straps[0][2].to_dtype(layout.dbu)
line = db.DBox(strap.left + 100.0, strap.top + 3.0, strap.left + 200.0, strap.top + 5.0)
top.shapes(layout.layer(134, 0)).insert(line.to_itype(layout.dbu))
layout.write(target)
print(f"TopMetal2 line {line} beside the strap {strap}")
