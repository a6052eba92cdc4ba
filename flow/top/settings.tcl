# ============================================================================
# settings.tcl : top level layout settings, by stage
# ============================================================================

set design      breda_rfc
set sdc_func    constraints/breda_rfc.func.sdc
set sdc_shift   constraints/breda_rfc.shift.sdc
set top_srams   {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32}
set lane_master rfc_lane
set lane_views  [list $lane_master $::env(LANE_VIEW)]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The spine stacks, from the north: a halo, the maps, a halo, the burst
# SRAM, and a band for the AXI registers. That sets the core height, and
# the two lanes on each side share it with the channel between them.
set north_halo      2.0
set map_gap         2.0
set south_band      10.6
set core_margin_y   2.16
set row_height      0.27
set site_width      0.054
set channel_limit   10.0

# Lane pins sit on M4 and M6 tracks only if each lane's origin lies on both
# track grids.
set lane_y_grid     0.192

# Spine, west to east: strip, map, centre channel, map, strip. The strips
# hold the lanes' port registers, the centre channel drift control.
set strip_width     16.0
set centre_width    12.5

# Lane places: instance, side of the spine, row, orientation. The east lanes
# are mirrored so that their ports face the spine.
set lane_places {
    u_lane0  west  north  R0
    u_lane1  east  north  MY
    u_lane2  west  south  R0
    u_lane3  east  south  MY
}

set macro_halo      2.0
set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# Pins. The sample stream enters on the west edge inside the west channel,
# on M4 and M6 at one-track pitch. The register port, clock, resets and scan
# are on the north edge over the spine, AXI on the south edge.
set sample_ports    {smp_valid smp_ready smp_first smp_tag smp_data}
set north_west      {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
set north_clock     clk
set north_east      {rst_n por_n scan_en scan_in scan_out}
set south_ports     {axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize
                     axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos
                     axi_wvalid axi_wready axi_wlast axi_wstrb axi_wdata
                     axi_bvalid axi_bready axi_bid axi_bresp}
set edge_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_margin      1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and an M5 mesh in the spine and channels, M8 and M9
# over the whole die. The lanes' M6 pins join M9 by stacked vias.
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.376
set m5_offset       1.2
set m8_width        1.6
set m8_spacing      2.0
set m8_pitch        10.8
set m8_offset       2.0
set m9_width        1.6
set m9_spacing      2.0
set m9_pitch        10.8
set m9_offset       2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The lanes' chains run straight to scan_in and scan_out [15:0] in the RTL.
# The top's own four chains take bits 19 to 16.
set top_chain_bits  {16 17 18 19}
set async_inputs    {rst_n por_n}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers   M2-M7
set place_density   0.50
