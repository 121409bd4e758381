# ============================================================================
# gds_layer_digest.py : shape count and digest of each GDS layer
# ============================================================================

# gds and out arrive as globals from the -rd options of the command line.
# Each layer's line holds its shape count and a digest of its shapes, cell
# by cell in name order; a last line covers the cells' placements, so that
# two layouts can be compared layer by layer without their file bytes.

import hashlib
import sys

import pya

gds = globals().get("gds", "")
out = globals().get("out", "")
if not gds or not out:
    print("gds_layer_digest: error: give -rd gds=... -rd out=...")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
cells = sorted(layout.each_cell(), key=lambda cell: cell.name)

lines = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    digest = hashlib.sha256()
    count = 0
    for cell in cells:
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(cell.name.encode())
            for text in shapes:
                digest.update(text.encode())
            count += len(shapes)
    lines.append((info.layer, info.datatype, count, digest.hexdigest()[:24]))

placements = hashlib.sha256()
for cell in cells:
    entries = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst())
    placements.update(cell.name.encode())
    for text in entries:
        placements.update(text.encode())

with open(out, "w") as handle:
    for layer, datatype, count, value in sorted(lines):
        handle.write(f"{layer}/{datatype} {count} {value}\n")
    handle.write(f"placements {sum(1 for cell in cells for _ in cell.each_inst())} {placements.hexdigest()[:24]}\n")
print(f"gds_layer_digest: {len(lines)} layers of {gds}")
