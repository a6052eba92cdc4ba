# ============================================================================
# picture.py : PNG picture of the merged top GDS
# ============================================================================
# Run in KLayout: klayout -zz -r flow/common/picture.py -rd name=value ...
#   gds_file    the top's final GDS, lanes included
#   out_file    the PNG to write
#   lef_files   LEFs of the SRAMs, whose GDS cells are empty
#   pixels      picture width in pixels
#   spare_defs  routed DEFs whose spare cells (prefix spare_) are drawn on
#               top, each in its design's cell, so that a lane's spares
#               show in every instance of the lane (optional)

import os
import struct
import sys
import zlib

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    import pya as db
    import pya as lay


def fail(message):
    sys.stderr.write(f"picture: {message}\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)
design = layout.top_cell()
die = design.bbox()

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------
# The SRAM cells have no layout, so each gets its LEF outline on a layer of
# the picture's own. The lanes get their cell's bounding box on another.
SRAM = (235, 1)
LANE = (235, 2)

sizes = {}
for path in str(lef_files).split():
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

for cell in layout.each_cell():
    if cell.name in sizes:
        cell.shapes(layout.layer(*SRAM)).insert(db.DBox(0, 0, *sizes[cell.name]))
    elif cell.is_empty():
        fail(f"{cell.name} has no layout and no LEF size")

blocks = {instance.cell_index for instance in design.each_inst() if instance.cell.child_cells() > 0}
for index in blocks:
    block = layout.cell(index)
    block.shapes(layout.layer(*LANE)).insert(block.bbox())

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each spare cell's box, from its placed origin and its master's size in the
# GDS, on a layer of the picture's own, drawn last.
SPARE = (235, 3)
spare_count = 0
try:
    spare_list = str(spare_defs).split()
except NameError:
    spare_list = []
for path in spare_list:
    cell = None
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                cell = layout.cell(words[1])
                if cell is None:
                    fail(f"{path} names design {words[1]}, which the GDS does not hold")
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"] and words[1].lstrip("\\").startswith("spare_"):
                master = layout.cell(words[2])
                if master is None or "(" not in words:
                    fail(f"spare {words[1]} in {path}: no master {words[2]} in the GDS, or not placed")
                at = words.index("(")
                x = float(words[at + 1]) / units
                y = float(words[at + 2]) / units
                size = master.dbbox()
                cell.shapes(layout.layer(*SPARE)).insert(db.DBox(x, y, x + size.width(), y + size.height()))
                spare_count += 1
if spare_list and not spare_count:
    fail("no spare cell found in " + " ".join(spare_list))

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Metals only, drawn from M1 up, between the SRAMs' dark fill and the
# outlines. Vias, the cells' inner layers and the supply straps on M8 and
# M9 are left out.
styles = [
    # layer    fill      frame     pattern  width
    (SRAM,     0x1c2833, 0x1c2833, 0,       0),
    ((19, 0),  0x3a4048, 0x3a4048, 0,       1),
    ((20, 0),  0x2f6fc0, 0x2f6fc0, 0,       1),
    ((30, 0),  0x2e9e5e, 0x2e9e5e, 0,       1),
    ((40, 0),  0x32b4c8, 0x32b4c8, 0,       1),
    ((50, 0),  0xc89028, 0xc89028, 0,       1),
    ((60, 0),  0xb04090, 0xb04090, 0,       1),
    ((70, 0),  0xe04848, 0xe04848, 0,       1),
    (SRAM,     0x98a4b0, 0xf0f0f0, 5,       3),
    (LANE,     0xf0f0f0, 0xf0f0f0, 1,       3),
    (SPARE,    0xffe000, 0xffe000, 0,       1),
]

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for (number, datatype), fill, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Oversampling blends wires thinner than a pixel with their surroundings, so
# the density of each layer shows at any width.
columns = int(pixels)
rows = round(columns * die.height() / die.width())
oversampling = 3
out_file = os.path.abspath(out_file)
view.save_image_with_options(out_file, columns, rows, 0, oversampling, 0, die.to_dtype(layout.dbu), False)

# Generator note as a text chunk after the header
with open(out_file, "rb") as handle:
    image = handle.read()
text = b"Comment\0Generated by flow/common/picture.py (make picture) from " + design.name.encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 4 + 4 + 13 + 4
with open(out_file, "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])

print(f"picture: {out_file}, {columns} x {rows} pixels, {spare_count} spare cells, outlines of "
      + " ".join(sorted(layout.cell(index).name for index in blocks) + sorted(sizes)))
