import sys

import klayout.db as db

# a copy of a GDS with one TopMetal2 box in its top cell
source, copy = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.DBox(100.0, 100.0, 110.0, 110.0).to_itype(layout.dbu))
layout.write(copy)
