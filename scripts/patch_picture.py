# ============================================================================
# patch_picture.py : used spares and new branch wires of the patch
# ============================================================================

# design, def_file, lef_files, tech_lef, wires, patch_list and png_out arrive
# as globals from the -rd options of the command line

import os
import sys

import pya

MARGIN_UM = 6.0
CLOSE_MARGIN_UM = 2.0
OVERVIEW_SCALE = 30.0
CLOSEUP_SCALE = 80.0
GAP = 16
BAND = 130
CAPTION = 22
INSET = 100

# Fill colour of the branch wires and cuts, by routing layer
LAYER_COLOURS = {
    "Metal1": "#1f5fd0",
    "Via1": "#0a1f50",
    "Metal2": "#1a9e3a",
    "Via2": "#0b3d17",
    "Metal3": "#d0207a",
    "Via3": "#4f0a2d",
    "Metal4": "#e08a00",
    "Via4": "#5a3700",
    "Metal5": "#7a3cc8",
}


def fail(text):
    print(f"patch_picture: error: {text}")
    sys.exit(1)


for name in ("design", "def_file", "lef_files", "tech_lef", "wires", "patch_list", "png_out"):
    if not globals().get(name):
        fail(f"no value for {name} (-rd {name}=...)")
for path in [def_file, tech_lef, wires, patch_list] + lef_files.split():
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# Default wire width of each routing layer, and the shapes of each via, from
# the technology LEF
widths = {}
vias = {}
with open(tech_lef) as lef:
    layer = None
    via = None
    via_layer = None
    for line in lef:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if via is None and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and keyword == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
        elif keyword == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif keyword == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = []
        elif via and keyword == "LAYER":
            via_layer = words[1]
        elif via and keyword == "RECT":
            vias[via].append((via_layer, [float(word) for word in words[1:5]]))
        elif via and keyword == "END" and len(words) == 2 and words[1] == via:
            via = None
if not widths or not vias:
    fail(f"no routing widths or vias in {tech_lef}")

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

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
            die = pya.DBox(numbers[0], numbers[1], numbers[-2], numbers[-1])
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            components.append(words)
if units is None or die is None or not components:
    fail(f"cannot read units, die area or components from {def_file}")
die = die * (1.0 / units)

# Instances of the patch list, spares and others
rewired = set()
with open(patch_list) as rows:
    for row in rows:
        fields = row.strip().split(",")
        if row.startswith("#") or not fields[0] or fields[0] == "instance":
            continue
        rewired.add(fields[0])
used_spares = {name for name in rewired if name.startswith("spare_")}
if not used_spares:
    fail(f"no spare cell in {patch_list}")

# ----------------------------------------------------------------------------
# Branch wires
# ----------------------------------------------------------------------------


def wire_shapes(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words[:1] != ["NEW"] or len(words) < 2:
        fail(f"cannot read the wire statement '{statement.strip()}'")
    layer = words[1]
    half = widths.get(layer, 0.2) / 2
    points = []
    shapes = []
    position = 2
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            last = points[-1] if points else (0.0, 0.0)
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            position = end + 1
        elif word == "RECT":
            end = words.index(")", position)
            left, bottom, right, top = [float(value) / units for value in words[position + 2:end]]
            x, y = points[-1]
            shapes.append((layer, pya.DBox(x + left, y + bottom, x + right, y + top)))
            position = end + 1
        elif word in vias:
            x, y = points[-1]
            for via_layer, (left, bottom, right, top) in vias[word]:
                shapes.append((via_layer, pya.DBox(x + left, y + bottom, x + right, y + top)))
            position += 1
        else:
            position += 1
    for start, end in zip(points, points[1:]):
        shapes.append((layer, pya.DBox(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                        max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
    return shapes


branches = []
nets = 0
with open(wires) as text:
    lines = text.readlines()
line_number = 0
while line_number < len(lines):
    words = lines[line_number].split()
    line_number += 1
    if not words:
        continue
    if words[0] != "net" or len(words) != 4:
        fail(f"{wires} line {line_number}: expected 'net NAME NBASE NBRANCH'")
    base_count, branch_count = int(words[2]), int(words[3])
    statements = lines[line_number + base_count:line_number + base_count + branch_count]
    if len(statements) != branch_count:
        fail(f"{wires}: net {words[1]} ends early")
    for statement in statements:
        branches.extend(wire_shapes(statement))
    nets += 1 if branch_count else 0
    line_number += base_count + branch_count
if not branches:
    fail(f"no branch wire in {wires}")

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("patch")
cell_layer = picture.layer(pya.LayerInfo(1000, 0, "CELLS"))
spare_layer = picture.layer(pya.LayerInfo(1001, 0, "SPARES"))
used_layer = picture.layer(pya.LayerInfo(1002, 0, "USED"))
rewired_layer = picture.layer(pya.LayerInfo(1003, 0, "REWIRED"))
# Cuts come after the metals, so that they are drawn on top
stack = sorted(LAYER_COLOURS, key=lambda name: name.startswith("Via"))
wire_layers = {}
for number, name in enumerate(stack):
    wire_layers[name] = picture.layer(pya.LayerInfo(1100 + number, 0, name))

focus = pya.DBox()
for layer, box in branches:
    if layer not in wire_layers:
        fail(f"no colour for the branch layer {layer}")
    canvas.shapes(wire_layers[layer]).insert(box)
    focus += box

macros = []
boxes = {}
fillers = set()
for words in components:
    name, master = words[1], words[2]
    if "(" not in words:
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
    boxes[name] = box
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        fillers.add(name)
    if width > 100 and height > 100:
        macros.append(box)
    if name in used_spares:
        focus += box

missing = sorted(rewired - set(boxes))
if missing:
    fail(f"instances of {patch_list} not placed in {def_file}: {', '.join(missing[:5])}")

area = focus.enlarged(MARGIN_UM, MARGIN_UM)

# The close-up shows the spare group with the most used cells. Used spares
# of other groups are named on the overview.
group_sizes = {}
for name in used_spares:
    group = name.split("_")[1]
    group_sizes[group] = group_sizes.get(group, 0) + 1
main_group = max(sorted(group_sizes), key=lambda group: group_sizes[group])
close = pya.DBox()
for name in used_spares:
    if name.split("_")[1] == main_group:
        close += boxes[name]
close = close.enlarged(CLOSE_MARGIN_UM, CLOSE_MARGIN_UM)

labels = []
for name, box in boxes.items():
    if not box.overlaps(area):
        continue
    if name in used_spares:
        canvas.shapes(used_layer).insert(box)
        labels.append((name, box))
    elif name in rewired:
        canvas.shapes(rewired_layer).insert(box)
        labels.append((name, box))
    elif name.startswith("spare_"):
        canvas.shapes(spare_layer).insert(box)
    elif name not in fillers:
        canvas.shapes(cell_layer).insert(box)

# ----------------------------------------------------------------------------
# Layout panels
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()

# Frame colour, fill colour and frame width, by layer
styles = {
    1000: ("#c8c8c8", "#ececec", 1),
    1001: ("#d09040", "#fbe6c8", 1),
    1002: ("#c00000", "#ffb0b0", 3),
    1003: ("#7a4a00", "#f0d890", 3),
}
for number, name in enumerate(stack):
    styles[1100 + number] = (LAYER_COLOURS[name], LAYER_COLOURS[name], 1)

node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    frame_colour, fill_colour, frame_width = styles[properties.source_layer]
    properties.frame_color = int(frame_colour[1:], 16)
    properties.fill_color = int(fill_colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = frame_width
    properties.transparent = False
    view.set_layer_properties(node, properties)
    node.next()


class Panel:
    def __init__(self, box, largest_width, largest_height, largest_scale):
        self.box = box
        self.scale = min(largest_width / box.width(), largest_height / box.height(), largest_scale)
        self.width = int(round(box.width() * self.scale))
        self.height = int(round(box.height() * self.scale))
        view.zoom_box(box)
        self.image = view.get_image(self.width, self.height)
        self.left = 0
        self.top = BAND + CAPTION

    def pixel(self, x, y):
        return (self.left + int(round((x - self.box.left) * self.scale)),
                self.top + int(round((self.box.top - y) * self.scale)))


# A tall patch area gets the close-up beside it, a wide one below it
if area.height() >= area.width():
    overview = Panel(area, 900, 1200, OVERVIEW_SCALE)
    closeup = Panel(close, 1100, 1200, CLOSEUP_SCALE)
    closeup.left = overview.width + GAP
else:
    overview = Panel(area, 1400, 900, OVERVIEW_SCALE)
    closeup = Panel(close, 1400, 700, CLOSEUP_SCALE)
    closeup.top = overview.top + overview.height + GAP + CAPTION
width = max(overview.left + overview.width, closeup.left + closeup.width, 900)
height = max(overview.top + overview.height, closeup.top + closeup.height)

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
text_colour = pya.QColor("#202020")


def pen(colour, line_width=1, dashed=False):
    line = pya.QPen(pya.QColor(colour))
    line.setWidth(line_width)
    if dashed:
        line.setStyle(pya.Qt.DashLine)
    return line


for panel, caption in ((overview, "patch area"), (closeup, f"spare group {int(main_group[1:])}")):
    painter.drawImage(panel.left, panel.top, panel.image)
    painter.setPen(pen("#808080"))
    painter.setBrush(pya.QBrush())
    painter.drawRect(panel.left, panel.top, panel.width - 1, panel.height - 1)
    painter.setPen(text_colour)
    painter.setFont(pya.QFont("DejaVu Sans", 10))
    painter.drawText(panel.left + 4, panel.top - 6,
                     f"{caption}, {panel.box.width():.0f} x {panel.box.height():.0f} um")

# Close-up frame on the overview
left, top = overview.pixel(close.left, close.top)
right, bottom = overview.pixel(close.right, close.bottom)
painter.setPen(pen("#303030", 2, True))
painter.drawRect(left, top, right - left, bottom - top)

# Cell names in the close-up, and the rewired cells outside it on the overview
painter.setFont(pya.QFont("DejaVu Sans", 10, pya.QFont.Bold))
for name, box in labels:
    short = name.split("_", 2)[2] if name.startswith("spare_g") else name
    panel = closeup if box.inside(close) else overview
    left, top = panel.pixel(box.left, box.top)
    right, bottom = panel.pixel(box.right, box.bottom)
    label_width = painter.fontMetrics().horizontalAdvance(short) + 6
    centre = (left + right) // 2
    row = top + 4 if panel is closeup else bottom + 3
    painter.setPen(pya.QPen(pya.QColor("#ffffff")))
    painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
    painter.drawRect(centre - label_width // 2, row, label_width, 15)
    painter.setPen(text_colour)
    painter.drawText(centre - label_width // 2 + 3, row + 12, short)

# ----------------------------------------------------------------------------
# Title, legend and die
# ----------------------------------------------------------------------------

painter.setPen(text_colour)
painter.setFont(pya.QFont("DejaVu Sans", 13, pya.QFont.Bold))
groups = sorted({int(name.split("_")[1][1:]) for name in used_spares})
painter.drawText(10, 24, f"{design}: metal-only patch in spare group{'s' if len(groups) > 1 else ''} "
                         f"{', '.join(str(group) for group in groups)}, {len(used_spares)} spare cells used, "
                         f"{nets} nets with new wiring")

legend = [("used spare", "#ffb0b0", "#c00000"), ("other spare", "#fbe6c8", "#d09040"),
          ("cell", "#ececec", "#c8c8c8")]
if rewired - used_spares:
    legend.insert(1, ("rewired cell", "#f0d890", "#7a4a00"))
drawn_layers = {layer for layer, _ in branches}
legend += [(f"new {name}", colour, colour) for name, colour in LAYER_COLOURS.items() if name in drawn_layers]
painter.setFont(pya.QFont("DejaVu Sans", 10))
x = 10
y = 40
for text, fill, frame in legend:
    advance = 24 + painter.fontMetrics().horizontalAdvance(text) + 18
    if x + advance > width - INSET - 20:
        x = 10
        y += 22
    painter.setPen(pya.QColor(frame))
    painter.setBrush(pya.QBrush(pya.QColor(fill)))
    painter.drawRect(x, y, 18, 14)
    painter.setPen(text_colour)
    painter.drawText(x + 24, y + 12, text)
    x += advance

# The die in the corner of the band, with its macros and the patch area
inset_scale = (BAND - 12) / die.height()
inset_left = width - int(die.width() * inset_scale) - 10
inset_top = 6
painter.setPen(pen("#404040"))
painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
painter.drawRect(inset_left, inset_top, int(die.width() * inset_scale), int(die.height() * inset_scale))
painter.setPen(pen("#5070a0"))
painter.setBrush(pya.QBrush(pya.QColor("#c8d6ea")))
for box in macros:
    painter.drawRect(inset_left + int(box.left * inset_scale), inset_top + int((die.top - box.top) * inset_scale),
                     max(1, int(box.width() * inset_scale)), max(1, int(box.height() * inset_scale)))
painter.setPen(pen("#c00000", 2))
painter.setBrush(pya.QBrush())
painter.drawRect(inset_left + int(area.left * inset_scale) - 2, inset_top + int((die.top - area.top) * inset_scale) - 2,
                 max(4, int(area.width() * inset_scale)) + 4, max(4, int(area.height() * inset_scale)) + 4)
painter.setPen(text_colour)
painter.drawText(inset_left - 30, inset_top + 12, "die")
painter.end()

if not image.save(png_out, "PNG"):
    fail(f"cannot write {png_out}")
print(f"patch_picture: {len(used_spares)} used spares and {len(branches)} branch shapes of {nets} nets "
      f"in {area.width():.1f} x {area.height():.1f} um drawn to {png_out}")
