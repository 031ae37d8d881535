# ----------------------------------------------------------------------------
# picture.py    Layout picture of cells by unit (klayout -zz)
# ----------------------------------------------------------------------------

import os
import pya

if not os.path.isfile(tsv):
    raise RuntimeError(f"picture: {tsv} does not exist")

image_width = int(globals().get("width", "1300"))
heading = globals().get("title", "")

# ============================================================================
# Boxes from the cell table
# ============================================================================

die = None
rows = []
blockages = []
macros = []
units = []
cells = {}
with open(tsv) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "cell":
            cells.setdefault(int(fields[1]), []).append(pya.DBox(*map(float, fields[2:6])))
        elif kind == "row":
            rows.append(pya.DBox(*map(float, fields[1:5])))
        elif kind == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif kind == "blockage":
            blockages.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif kind == "macro":
            macros.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif kind == "unit":
            units.append((int(fields[1]), fields[2], int(fields[3][1:], 16), int(fields[4]), fields[5] == "1"))
if die is None or not cells:
    raise RuntimeError(f"picture: {tsv} holds no die or no cells")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")

# Text in the scalable sans font, centred on a point or left-aligned. The
# returned width is an estimate, about 0.9 of the size per character.
# KLayout marks a text's origin with a dot, which shows left of a
# left-aligned text, so a white patch on the top layer covers it.
def write_text(layer, string, size, x, y, centred):
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    text.size = size
    text.font = 2
    text.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layer).insert(text)
    if not centred:
        patch = size * 0.12
        top.shapes(patch_layer).insert(pya.DBox(x - patch, y - patch, x + patch, y + patch))
    return 0.9 * size * len(string)

# Drawing styles: frame colour, fill colour, dither pattern (0 solid, 1 none)
styles = []

def styled_layer(name, frame, fill, dither):
    layer = layout.layer(pya.LayerInfo(name))
    styles.append((layer, frame, fill, dither))
    return layer

# Listed from the top of the drawing down, and drawn in reverse
patch_layer = styled_layer("patches", 0xffffff, 0xffffff, 0)
text_layer = styled_layer("text", 0x000000, 0x000000, 0)
macro_layer = styled_layer("macros", 0x000000, 0xffffff, 0)
unit_layers = {}
for neutral in (True, False):
    for index, label, colour, count, kind in units:
        if kind == neutral:
            unit_layers[index] = styled_layer(f"unit{index}", colour, colour, 0)
blockage_layer = styled_layer("blockages", 0xb0b0b0, 0xc8c8c8, 5)
row_layer = styled_layer("rows", 0xc0c0c0, 0xededed, 0)
die_layer = styled_layer("die", 0x000000, 0xffffff, 1)

# ============================================================================
# Die, rows, blockages, cells and macros
# ============================================================================

top.shapes(die_layer).insert(die)
row_region = pya.Region()
for box in rows:
    row_region.insert(box.to_itype(layout.dbu))
top.shapes(row_layer).insert(row_region.merged())
for label, box in blockages:
    top.shapes(blockage_layer).insert(box)

# Each unit is merged and closed by about three pixels, which fills the gaps
# between its cells. Single cells would give a speckle that reads worse
# and takes several times the file size. Clock and repair cells stay
# single and are drawn on top.
closing = int(die.width() / 400.0 / layout.dbu)
neutral_units = {index for index, label, colour, count, kind in units if kind}
for index, boxes in cells.items():
    region = pya.Region()
    for box in boxes:
        region.insert(box.to_itype(layout.dbu))
    if index not in neutral_units:
        region = region.sized(closing).sized(-closing)
    top.shapes(unit_layers[index]).insert(region)

# Labels scale with the die, so that they read the same at every level
label_height = die.width() / 90.0
for label, box in macros:
    top.shapes(macro_layer).insert(box)
    height = min(label_height, box.height() / 3.0)
    write_text(text_layer, label, height, box.center().x, box.center().y, True)

for label, box in blockages:
    if label:
        write_text(text_layer, label, label_height, box.center().x, box.center().y, True)

# ============================================================================
# Legend
# ============================================================================

legend_x = die.right + die.width() / 40.0
line = label_height * 2.0
y = die.top - line / 2.0
if heading:
    write_text(text_layer, heading, label_height * 1.1, legend_x, y, False)
    y -= line * 1.5
legend_right = legend_x

def legend_entry(layers, string):
    global y, legend_right
    swatch = pya.DBox(legend_x, y - label_height * 0.6, legend_x + label_height * 1.2, y + label_height * 0.6)
    for layer in layers:
        top.shapes(layer).insert(swatch)
    text_x = swatch.right + label_height * 0.8
    legend_right = max(legend_right, text_x + write_text(text_layer, string, label_height, text_x, y, False))
    y -= line

for index, label, colour, count, kind in units:
    if count > 0:
        legend_entry([unit_layers[index]], f"{label} ({count:,})")
if rows:
    legend_entry([row_layer], "Empty rows, fill and decap")
if blockages:
    legend_entry([blockage_layer], "Placement blockage")

# ============================================================================
# Image
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, frame, fill, dither in reversed(styles):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.name}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = die.width() / 80.0
frame = pya.DBox(die.left - margin, die.bottom - margin, legend_right + margin, die.top + margin)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(png, image_width, image_height, 0, 2, 0, frame, False)
print(f"picture: {png} {image_width} x {image_height}")
