# ============================================================================
# check_gds_layers.py : no shape of the block on TopMetal2
# ============================================================================

# gds, top and an optional case file arrive as globals from the -rd options
# of the command line

import sys

import pya

TOP_METAL2 = 134

# Layers that every routed block of this design draws, so that an empty or
# unread stream fails instead of passing
DRAWN = {"Metal1": 8, "Metal5": 67, "TopMetal1": 126}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def shapes_on(layout, cell, layer_number, enough=None):
    count = 0
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != layer_number:
            continue
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end() and count != enough:
            count += 1
            if len(boxes) < 5:
                boxes.append(shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu))
            shapes.next()
    return count, boxes


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"stream: cannot read {gds}: {error}")

top_cells = [cell for cell in layout.top_cells() if cell.name == top]
if len(top_cells) != 1:
    fail(f"stream: {gds} holds no single top cell {top}")
block = top_cells[0]

# A test case adds its boxes (layer, datatype, x1, y1, x2, y2 in um) here
case = globals().get("case", "")
if case:
    with open(case) as lines:
        for line in lines:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 6:
                fail(f"case: cannot read the line '{line.strip()}' of {case}")
            layer = layout.layer(int(fields[0]), int(fields[1]))
            block.shapes(layer).insert(pya.DBox(*[float(value) for value in fields[2:]]))

# ----------------------------------------------------------------------------
# Drawn layers
# ----------------------------------------------------------------------------

for name, number in DRAWN.items():
    count, boxes = shapes_on(layout, block, number, enough=1)
    if count == 0:
        fail(f"stream: no shape on {name} ({number}) in {gds}, so the stream is not a routed block")
print(f"drawn: shapes on {', '.join(DRAWN)}")

# ----------------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------------

# With no shape on TopMetal2 the wide-line spacing rule of the layer (5 um
# beside a line over 5 um wide, over a run of 50 um) cannot be broken
count, boxes = shapes_on(layout, block, TOP_METAL2)
print(f"{'TopMetal2':<10} {count:>10} shapes")
for box in boxes:
    print(f"  TopMetal2 shape at {box}")
if count > 0:
    fail(f"TopMetal2: {count} shapes on layer {TOP_METAL2}, which belongs to the chip")
print(f"PASS TopMetal2: no shape on layer {TOP_METAL2} in {gds}, so its wide-line spacing holds")
