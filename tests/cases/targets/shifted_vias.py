#!/usr/bin/env python3
# ============================================================================
# shifted_vias.py : lane GDS copy with its SRAM vias off their pins
# ============================================================================

import argparse

import klayout.db as kdb

# Vias of the lane grid that land on the SRAMs' M4 supply pins, 72 nm of M4
# that the shift moves 38 nm past the pin's edge
VIA_CELL = "VIA_sram_via4_5_216_72"
SHIFT_UM = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
cell = layout.cell(VIA_CELL)
if cell is None:
    raise SystemExit(f"{args.gds} has no cell {VIA_CELL}")
m4 = layout.find_layer(40, 0)
shift = kdb.Trans(0, round(SHIFT_UM / layout.dbu))
for shape in cell.shapes(m4).each():
    shape.transform(shift)
layout.write(args.out)
