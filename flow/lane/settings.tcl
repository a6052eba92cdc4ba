# ============================================================================
# settings.tcl : lane partition layout settings, by stage
# ============================================================================

set design      rfc_lane
set sdc_func    constraints/rfc_lane.func.sdc
set sdc_shift   constraints/rfc_lane.shift.sdc
set lane_srams  {fakeregfile_128x64 fakeram_256x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The height is set by the top's spine (two lanes and the west channel in
# 228.15 um of core), the width by the netlist's area at the target
# utilization.
set utilization     0.56
set lane_height     109.08
set core_margin_x   1.08
set core_margin_y   0.54
set row_height      0.27
set site_width      0.054

# SRAMs stand in one column on the west (outer) edge, mirrored so that their
# pins face the logic. The candidate SRAM takes the south end, near the
# payload ports, and the sample SRAM sits above it.
set sram_column {
    fakeram_256x64      MY
    fakeregfile_128x64  MY
}
set macro_gap       2.0
set macro_halo      2.0

set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# Ports on the east edge, north to south. The clock pin sits at the middle
# of the edge, where the top's branch for the lane ends.
set pins_north {cfg_thresh scan_en scan_in scan_out rst_n lim_valid lim_zero}
set pins_clock clk
set pins_south {in_valid in_first in_ready in_mv in_data hdr_valid hdr_ready hdr_data
                out_valid out_ready out_last out_data}
set pin_layers  {M4 M6}
set pin_margin  1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rails, M5 and M6 form the mesh, and the M6 straps are
# the lane's supply pins. Pitches and offsets are multiples of the tracks.
# The thin rails carry most of the drop, so the M5 straps stand twice as
# dense as the M6 straps, at every 56th M5 track.
set rail_width      0.018
set m5_width        0.216
set m5_spacing      0.072
set m5_pitch        2.688
set m5_offset       1.2
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.376
set m6_offset       1.2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers   M2-M6
set place_density   0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, as the flops. Clock wires stay on M4 to M6 and are
# estimated as M5, whose resistance is under half the kit's clock default.
set clock_layers          M4-M6
set clock_estimate_layer  M5
set tree_buffers          {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                           BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                           BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                           BUFx24_ASAP7_75t_L}
set tree_root             BUFx24_ASAP7_75t_L
set tree_slew             45

# Latency ahead of the register mean at which the tree clocks the SRAM
# pins and the input port registers, in ps at SS. The offset shrinks with
# the tree's delay at faster corners, so 40 ps at SS leaves the SRAM pins
# about 25 ps ahead at TT, the corner of their views, and 18 ps at FF.
set sram_early            40
set input_register_early  10

# Repair after the tree, in ps and percent of cells
set setup_margin          10
set hold_margin           5
set hold_buffer_percent   10

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Clusters stand on a grid that keeps every logic cell within reach (um,
# Manhattan) of a cluster's centre, with one more at the control registers
# of the select-and-header unit. The queue and data registers are left out
# of that centre.
set spare_reach           18.0
# A unit's centre is its register with the most of the unit's registers
# within this reach (um), the distance that the spare check allows between
# an anchored cluster and the unit
set spare_anchor_reach    15.0
set spare_anchors {
    select_header u_coder.u_select_header.* {*queue* *_data*} 1
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each signal layer's tracks that the global route leaves to the
# detailed router, as the kit's own flow does
set route_adjustment      0.25

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Margins on extracted wires, in ps. Flat timing reads hold inside a block
# a few ps worse than the block alone, so hold keeps more in hand here than
# after the tree.
set eco_setup_margin      5
set eco_hold_margin       8

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled. Decaps take the larger gaps and plain fillers the
# rest, each in the threshold of the cells beside the gap.
set fill_cells            {}
set physical_cells        {TAPCELL_ASAP7_75t_L}
foreach vt {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
lappend physical_cells {*}$fill_cells
