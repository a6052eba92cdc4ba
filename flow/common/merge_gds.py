# ============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================
# Run as: klayout -zz -r flow/common/merge_gds.py -rd def_file=FILE -rd out=FILE
#         -rd platform=DIR -rd macros="NAMES" -rd allow_empty=REGEX

import glob
import os
import re
import sys

import pya

platform = os.path.abspath(platform)
macro_names = macros.split()

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# Layer map and LEF/DEF options come from the kit's technology file. LEF
# paths are given whole, since the file's own count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in macro_names]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Cells named by FOREIGN come from the kit's cell layouts.
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = cell_layouts
options.lefdef_config = lefdef

for path in lef_files + cell_layouts:
    if not os.path.exists(path):
        sys.exit("merge_gds: missing " + path)

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell but the top must have a layout, unless its name is allowed to
# stay empty (the SRAMs, which have views only).
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: cells without layout: " + " ".join(sorted(empty)[:20]))

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
print("merge_gds: top %s, %d instances of %d cells" % (top.name, sum(counts.values()), len(counts)))

layout.write(out)
print("merge_gds: wrote " + out)
