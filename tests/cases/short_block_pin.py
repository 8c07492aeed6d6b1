import sys

import klayout.db as db

# a copy of the merged chip GDS with one box on a block pin's layer across
# the block edge, 0.1 um into the pins and 0.3 um out into their chip wires,
# that joins the pin and its nearest neighbour on the same layer
source, copy = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) > 3 else "apb_pwdata[0]"
block_cell = sys.argv[4] if len(sys.argv) > 4 else "mti"
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
block = layout.cell(block_cell)
placements = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
if block is None or len(placements) != 1:
    sys.exit(f"{source}: no single instance of {block_cell} in {top.name}")
trans = placements[0].trans
outline = block.bbox().transformed(trans)

labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    for shape in block.shapes(index).each():
        if shape.is_text():
            labels[shape.text_string] = (info.layer, trans * db.Point(shape.text_pos.x, shape.text_pos.y))
if pin not in labels:
    sys.exit(f"{source}: no label {pin} in {block_cell}")
layer, point = labels[pin]
neighbours = sorted((point.distance(other), name) for name, (other_layer, other) in labels.items()
                    if other_layer == layer and name != pin)
other = labels[neighbours[0][1]][1]

# band along the edge that the pin lies on
width = 200
inside, outside = 100, 300
if point.y >= outline.top - 1000:
    box = db.Box(min(point.x, other.x) - width, outline.top - inside, max(point.x, other.x) + width, outline.top + outside)
elif point.y <= outline.bottom + 1000:
    box = db.Box(min(point.x, other.x) - width, outline.bottom - outside, max(point.x, other.x) + width, outline.bottom + inside)
elif point.x <= outline.left + 1000:
    box = db.Box(outline.left - outside, min(point.y, other.y) - width, outline.left + inside, max(point.y, other.y) + width)
else:
    box = db.Box(outline.right - inside, min(point.y, other.y) - width, outline.right + outside, max(point.y, other.y) + width)
top.shapes(layout.layer(layer, 0)).insert(box)
layout.write(copy)
print(f"short: {pin} and {neighbours[0][1]} joined on layer {layer} by {box.to_dtype(layout.dbu)}")
