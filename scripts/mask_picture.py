# ============================================================================
# mask_picture.py : finished layout with the ECO's new cells marked
# ============================================================================

# def_file, lef_files, records and png_out arrive as globals from the -rd
# options of the command line. The records are the stage's lists of new
# cells, with lines "added NAME KIND".

import sys

import pya


def fail(text):
    print(f"mask_picture: error: {text}")
    sys.exit(1)


# New cells by kind: registers, gates and their tree in one colour, the
# copied logic, ties and repair buffers in another
registers = set()
logic = set()
for path in records.split():
    with open(path) as record:
        for line in record:
            words = line.replace("{", "").replace("}", "").split()
            if len(words) >= 3 and words[0] == "added":
                name = words[1]
                (registers if words[2] in ("flop", "gate", "buffer") else logic).add(name)
if not registers:
    fail(f"no new register or gate in {records}")


# Cell sizes from the LEF files, places from the DEF's components
sizes = {}
for path in lef_files.split():
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

units = None
die = None
components = []
with open(def_file) as text:
    inside = False
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            die = numbers[:2] + numbers[-2:]
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            components.append(words)
if units is None or die is None or not components:
    fail(f"cannot read units, die area or components from {def_file}")

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# Five layers: every cell's box, the macros, the new cells of each kind, each
# grown so that a cluster reads as one patch, and the die. Filler cells are
# left out.
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
cells = picture.layer(pya.LayerInfo(1000, 0, "CELLS"))
macros = picture.layer(pya.LayerInfo(1001, 0, "MACROS"))
new_logic = picture.layer(pya.LayerInfo(1002, 0, "LOGIC"))
new_registers = picture.layer(pya.LayerInfo(1004, 0, "REGISTERS"))
frame = picture.layer(pya.LayerInfo(1003, 0, "DIE"))

grow = 3.0
marked = {"registers": 0, "logic": 0}
patches = {"registers": pya.Region(), "logic": pya.Region()}
for words in components:
    name, master = words[1], words[2]
    if master.startswith(("sg13g2_fill", "sg13g2_decap")) or "(" not in words:
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    at = words.index("(")
    x = float(words[at + 1]) / units
    y = float(words[at + 2]) / units
    width, height = sizes[master]
    if words[at + 4] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    kind = "registers" if name in registers else "logic" if name in logic else None
    if kind:
        patches[kind].insert(box.enlarged(grow, grow).to_itype(picture.dbu))
        marked[kind] += 1
    elif width > 100 and height > 100:
        canvas.shapes(macros).insert(box)
    else:
        canvas.shapes(cells).insert(box)
if marked["registers"] == 0:
    fail(f"no new register of the records in {def_file}")
canvas.shapes(new_logic).insert(patches["logic"].merged())
canvas.shapes(new_registers).insert(patches["registers"].merged())
canvas.shapes(frame).insert(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()

# Frame colour, fill colour and whether the shapes are filled, by layer
styles = {
    1000: ("#b8b8b8", "#d0d0d0", True),
    1001: ("#3060a0", "#90b0d8", True),
    1002: ("#d08000", "#ffb020", True),
    1003: ("#404040", "#ffffff", False),
    1004: ("#c00000", "#ff3030", True),
}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    frame_colour, fill_colour, filled = styles[properties.source_layer]
    properties.frame_color = int(frame_colour[1:], 16)
    properties.fill_color = int(fill_colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.transparent = False
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
width = int(round((die[2] - die[0]) / units * 0.5))
height = int(round((die[3] - die[1]) / units * 0.5))
view.save_image(png_out, width, height)
print(f"mask_picture: {marked['registers']} new registers, gates and tree buffers and "
      f"{marked['logic']} other new cells marked in {png_out}")
