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
# over the whole die. The lanes' M6 pins join M9 by stacked vias. M5 is
# dense and wide because the thin rails carry the spine's current only a
# short way, and M8 and M9 carry the lanes' current from the bumps as well
# as the spine's.
set rail_width      0.018
set m5_width        0.216
set m5_spacing      0.072
set m5_pitch        2.688
set m5_offset       1.2
set m8_width        2.0
set m8_spacing      1.6
set m8_pitch        7.2
set m8_offset       2.0
set m9_width        2.0
set m9_spacing      1.6
set m9_pitch        7.2
set m9_offset       2.0

# Cut pitches of the stacked vias. The LEF lets V6 and V7 cuts stand 34 nm
# apart, but the DRC deck wants 45 nm, so stacks through them take a pitch
# of 78 nm (32 nm cuts). Stacks through V8 (40 nm cuts, 57 nm apart) take
# 114 nm.
set v6_cut_pitch    0.078
set v8_cut_pitch    0.114

# On the lanes' 288 nm M6 pins the via rule draws V6 as 288 nm bars. A
# single pitch of 114 nm put them 34 nm apart side by side (run 35, 572
# V6.S.1-2-3 markers), and three bars made the M7 pad 932 nm wide, over
# M7's 640 nm limit (113 M7.W.2 markers). Two bars at 340 nm stand 52 nm
# apart on a 628 nm pad.
set lane_cut_pitch  {0.34 0.114}
set lane_cut_columns 2

# Stacks from M5 to M8 and from the lanes' M6 pins to M9 keep to three
# cuts across the wide strap, since their landing pads on M6 and M7 would
# otherwise close those layers for signals along the M8 and M9 straps.
set stack_cuts      3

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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Ports that meet logic directly get this buffer in the tree stage.
set port_buffer_cell  BUFx2_ASAP7_75t_L

# A hand-placed trunk of LVT buffers feeds one branch point a lane, in the
# strip beside the lane's clock pin, and two at the centre for the spine
# registers and SRAMs. The tree builder buffers below the branch points.
set clock_port        clk
set clock_estimate_layer M5
set strip_pattern     {^g_lane_port\\?\[(\d+)}
set trunk_cell        BUFx16f_ASAP7_75t_L
set branch_cell       BUFx12f_ASAP7_75t_L
set lane_driver_cell  BUFx16f_ASAP7_75t_L
set tree_cells        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set branch_inset      3.0
set cluster_size      20
set cluster_diameter  25

# Groups are balanced with chains of this cell to within the tolerance
# (ps) on the mean of both corners, fast-corner times scaled by the weight
# (about the kit's delay ratio of SS to FF), since the lane's tree and the
# top's chains do not scale alike between corners. Latency is taken midway
# between early and late, the derate (that of the constraints) taken off.
# The spine SRAMs are clocked sram_lead (ps at SS) ahead of the registers.
set delay_cell          BUFx4_ASAP7_75t_L
set balance_tolerance   8.0
set balance_fast_weight 1.7
set clock_derate        0.05
set sram_lead           25.0

# Repair margins, ps, after the tree and again on the extracted routes (ECO
# stage). Hold keeps a little in hand, since flat timing reads it against a
# mean arrival that includes the lanes' registers. Global route only mends
# hold ends that miss, since the repair otherwise pads every end that meets
# hold narrowly.
set setup_margin      10.0
set hold_margin       2.0
set late_hold_margin  -0.1

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Grid of the free rows, as in the lane, and two clusters each at the
# registers of the units that a fix is most likely to touch. The AXI_ERRORS
# counter gets three of its own, twelve AND4 and OR4 gates for the ten that
# its planned fix needs, because the register port's centre, taken without
# the counter, can lie 50 um from it.
# Reach (um) of the strips' grid: the check allows 20 from a cluster's
# centroid, and a cluster's cells stand within a micron of its node
set spare_reach       19.0
# A unit's centre is its register with the most of the unit's registers
# within this reach (um), the distance that the spare check allows between
# an anchored cluster and the unit
set spare_anchor_reach 15.0
# Reach (um) of the clusters in the spine's central channel and the
# stagers' part of the south end, where no distance is planned
set spare_centre_reach 30.0
set spare_anchors {
    register_port     u_register_port.*                    {*axi_errors*} 2
    axi_errors        u_register_port.axi_errors*          {}             3
    axi_master        u_block_writer.u_axi_write_master.*  {}             2
    input_distributor u_input_distributor.*                {}             2
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock nets keep to M4 and above, away from the crowded pin layers. The
# spine SRAMs block M1 to M4, and the stacked vias of the M5 mesh land on
# M6, so M6 is the only horizontal layer across the SRAMs and keeps all of
# its tracks.
set clock_layers      M4-M7
set grt_adjustments {
    M2-M5  0.25
    M6     0.00
    M7     0.15
}
set grt_iterations    100

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signal wires start at M2, as in the lane. Pin access stays on the cells'
# own M1, since the router's short M1 jogs at pins left V0 narrower than
# the M1 around it (V0.M1.AUX.3), which the DRC deck found at the 8K60 top.
set route_bottom_layer M2
set route_top_layer    M7
set route_iterations   64

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# Each threshold's implant needs fill of its own kind beside it.
set fill_cells        {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_removed   [concat $fill_cells TAPCELL_ASAP7_75t_L]
