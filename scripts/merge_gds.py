# ============================================================================
# merge_gds.py : final GDS from the routed DEF and the kit's cell layouts
# ============================================================================

# def_file, gds_out, technology, lef_files, cell_gds and top arrive as
# globals from the -rd options of the command line

import os
import sys

import pya


def fail(text):
    print(f"merge_gds: error: {text}")
    sys.exit(1)


# Technology and LEF/DEF reader
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech.base_path(), lefdef.map_file)

# LEF paths are given absolute, because the reader otherwise takes them from
# the DEF's folder and drops the vias with a warning only
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False

# Cell layouts replace the LEF abstracts. Resolution mode 2 takes every
# placed cell from these layouts and none from the LEF geometry.
cells = pya.Layout()
for path in cell_gds.split():
    cells.read(path)
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

top_cells = [cell for cell in layout.top_cells() if cell.name == top]
if len(top_cells) != 1:
    fail(f"the DEF gives no single top cell {top}")

# Every cell that the DEF places must carry its layout, not an empty abstract
empty = [layout.cell(index).name for index in top_cells[0].each_child_cell()
         if layout.cell(index).is_empty()]
if empty:
    fail(f"cells without layout: {', '.join(sorted(empty)[:10])}")

layout.write(gds_out)
print(f"merge_gds: wrote {gds_out} with {layout.cells()} cells")
