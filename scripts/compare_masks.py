# ============================================================================
# compare_masks.py : layers changed between two GDS files
# ============================================================================

# base_gds, final_gds, top, layer_file, threads and report arrive as globals
# from the -rd options of the command line

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

TILE_UM = 200.0
WIRING = ("Metal", "Via", "TopMetal", "TopVia")


def fail(text):
    print(f"compare_masks: error: {text}")
    sys.exit(1)


def setting(name):
    value = globals().get(name, "")
    if not value:
        fail(f"no value for {name} (-rd {name}=...)")
    return value


base_gds = setting("base_gds")
final_gds = setting("final_gds")
top = setting("top")
layer_file = setting("layer_file")
report = setting("report")
threads = int(globals().get("threads", "") or 4)

# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------

# The layer properties of the kit name every layer and datatype, in process
# order, as NAME.PURPOSE
try:
    properties = tree.parse(layer_file).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"cannot read the kit's layer names from {layer_file}: {error}")

kit_names = {}
for entry in properties.iter("properties"):
    source = entry.findtext("source") or ""
    name = entry.findtext("name") or ""
    number = re.search(r"(\d+)/(\d+)", source)
    if number and name:
        kit_names.setdefault((int(number.group(1)), int(number.group(2))), name)
if not kit_names:
    fail(f"no layer names in {layer_file}")
kit_order = {key: index for index, key in enumerate(kit_names)}

# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if not os.access(path, os.R_OK):
        fail(f"{path} cannot be read")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if len(cells) != 1:
        fail(f"{path} holds no single top cell {top}")
    return layout, cells[0]


base, base_top = read(base_gds)
final, final_top = read(final_gds)
if abs(base.dbu - final.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} in {base_gds}, {final.dbu} in {final_gds}")

layers = set()
for layout in (base, final):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
layers = sorted(layers, key=lambda key: (kit_order.get(key, len(kit_order)), key))

# ----------------------------------------------------------------------------
# Instances of the top cell
# ----------------------------------------------------------------------------


def wiring_cell(layout, cell):
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        name = kit_names.get((info.layer, info.datatype), "")
        if not name.startswith(WIRING):
            return False
    return True


def instances(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (instance.cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)
        placed[key] = placed.get(key, 0) + 1
    return placed


def multiplicity(layout, cell):
    counts = {cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


base_placed = instances(base, base_top)
final_placed = instances(final, final_top)
added = {}
removed = {}
for key in set(base_placed) | set(final_placed):
    difference = final_placed.get(key, 0) - base_placed.get(key, 0)
    if difference > 0:
        added[key[0]] = added.get(key[0], 0) + difference
    elif difference < 0:
        removed[key[0]] = removed.get(key[0], 0) - difference

wiring_names = {cell.name for layout in (base, final) for cell in layout.each_cell() if wiring_cell(layout, cell)}
device_changes = sorted(name for name in set(added) | set(removed) if name not in wiring_names)

# ----------------------------------------------------------------------------
# Layer by layer
# ----------------------------------------------------------------------------


def flat_count(layout, counts, key):
    index = layout.find_layer(*key)
    if index is None:
        return 0
    return sum(times * layout.cell(cell_index).shapes(index).size() for cell_index, times in counts.items())


def holds_texts(shapes):
    for _ in shapes.each(pya.Shapes.STexts):
        return True
    return False


def flat_texts(layout, cell, counts, key):
    index = layout.find_layer(*key)
    texts = {}
    if index is None:
        return texts
    if not any(holds_texts(layout.cell(cell_index).shapes(index)) for cell_index in counts):
        return texts
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        entry = (text.string, text.x, text.y)
        texts[entry] = texts.get(entry, 0) + 1
        shapes.next()
    return texts


def xor(key):
    inputs = []
    for layout, cell in ((base, base_top), (final, final_top)):
        index = layout.find_layer(*key)
        inputs.append(pya.RecursiveShapeIterator(layout, cell, index) if index is not None else pya.Region())
    difference = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.input("base", inputs[0])
    tiles.input("final", inputs[1])
    tiles.output("difference", difference)
    tiles.dbu = base.dbu
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.threads = threads
    tiles.queue("_output(difference, base ^ final)")
    tiles.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


base_counts = multiplicity(base, base_top)
final_counts = multiplicity(final, final_top)
rows = []
changed_masks = []
for key in layers:
    difference = xor(key)
    area = difference.area() * base.dbu * base.dbu
    base_texts = flat_texts(base, base_top, base_counts, key)
    final_texts = flat_texts(final, final_top, final_counts, key)
    text_changes = sum(abs(final_texts.get(entry, 0) - base_texts.get(entry, 0))
                       for entry in set(base_texts) | set(final_texts))
    changed = not difference.is_empty() or text_changes > 0
    name = kit_names.get(key, "-")
    if changed:
        mask = name.split(".")[0] if name != "-" else f"{key[0]}/{key[1]}"
        if mask not in changed_masks:
            changed_masks.append(mask)
    rows.append((name, f"{key[0]}/{key[1]}", "changed" if changed else "unchanged",
                 f"{area:.4f}", str(difference.count()), str(text_changes),
                 str(flat_count(base, base_counts, key)), str(flat_count(final, final_counts, key))))
    print(f"compare_masks: {name} {key[0]}/{key[1]} {rows[-1][2]}", flush=True)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def summary(counts):
    if not counts:
        return "none"
    return ", ".join(f"{name} {counts[name]}" for name in sorted(counts))


header = ("layer", "gds", "status", "xor_um2", "xor_polygons", "texts_changed", "shapes_base", "shapes_final")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
lines = [
    f"# Mask changes of {top}: {os.path.basename(final_gds)} against {os.path.basename(base_gds)}, "
    f"written by scripts/compare_masks.py",
    "# Both top cells are flattened, and every layer and datatype of either file is compared by an XOR of",
    "# its polygons and by its text labels. Shape counts are flat and count texts too.",
    f"# Top cell instances: {sum(base_placed.values())} in the base, {sum(final_placed.values())} in the final",
    f"# Instances added: {summary(added)}",
    f"# Instances removed: {summary(removed)}",
    f"# Placed cells (drawn on more than metal and via layers) added or removed: {', '.join(device_changes) or 'none'}",
]
for row in [header] + rows:
    lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
lines.append(f"changed masks: {' '.join(changed_masks) or 'none'}")

with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"compare_masks: {len(changed_masks)} masks changed ({' '.join(changed_masks) or 'none'}), listed in {report}")
