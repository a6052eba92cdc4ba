# ============================================================================
# merge_gds.py : top DEF streamed with its cells' layouts
# ============================================================================
# Run in KLayout: klayout -zz -r flow/top/merge_gds.py -rd name=value ...
#   def_file, out_file   the routed DEF and the GDS to write
#   lyt                  the platform's technology file (layer map)
#   lef_files            technology LEF first, then cells and macros
#   cell_gds             layouts of the kit's cells
#   block_gds            layouts of hardened blocks, each with its own cells
#   allow_empty          regular expression of masters that have no layout

import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def words(value):
    return [os.path.abspath(word) for word in str(value).split() if word]


def fail(message):
    sys.stderr.write(f"merge_gds: {message}\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The reader takes LEF paths from the DEF's folder, so every LEF is named
# here by its absolute path. Masters become empty cells that the GDS files
# fill.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = words(lef_files)
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
design = layout.top_cell()
design_name = design.name
placed = {layout.cell(index).name for index in design.each_child_cell()}

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
kit_cells = set()
for path in words(cell_gds):
    before = {cell.name for cell in layout.each_cell()}
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    layout.read(path, gds_options)
    kit_cells |= {cell.name for cell in layout.each_cell()} - before
    kit_cells |= {name for name in before if name in placed}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# A block's GDS brings its own top cell and its own copies of the kit's cells
# and of the vias, which share their names and their drawing with those
# already read. Each cell of the block therefore overwrites the cell of its
# name, so that the design's master of the block takes the block's layout and
# every instance inside it keeps its cell.
for path in words(block_gds):
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, gds_options)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
for cell in list(layout.top_cells()):
    if cell.name != design_name:
        layout.prune_cell(cell.cell_index(), -1)

empty_allowed = re.compile(allow_empty) if str(allow_empty) else None
missing = []
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not (empty_allowed and empty_allowed.fullmatch(cell.name)):
            missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells left, not one")

layout.write(out_file)
print(f"merge_gds: wrote {out_file}, top cell {design_name}, {layout.cells()} cells")
