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
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.376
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
