# ============================================================================
# floorplan.tcl : top outline, lanes, spine SRAMs, taps and pins
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl

read_platform $top_srams slow $lane_views
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_func

set block [block_of_design]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [master_size $lane_master]     lane_width lane_height
lassign [master_size fakeram7_2048x39] map_width map_height
lassign [master_size fakeram7_64x256]  burst_width burst_height
lassign [master_size fakeram7_256x32]  header_width header_height

set spine_width [expr {2 * $strip_width + 2 * $map_width + $centre_width}]
set die_width   [snap_up [expr {2 * $lane_width + $spine_width}] $site_width]
set core_height [snap_up [expr {$north_halo + $map_height + $map_gap + $burst_height + $south_band}] $row_height]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

set core_lly $core_margin_y
set core_ury [expr {$die_height - $core_margin_y}]
set spine_west [expr {($die_width - $spine_width) / 2}]
set spine_east [expr {$spine_west + $spine_width}]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# South lanes sit on the core's south edge, north lanes on its north edge,
# each on the lane track grid. What is left between them is the channel.
set south_y [snap_up $core_lly $lane_y_grid]
set north_y [snap_down [expr {$core_ury - $lane_height}] $lane_y_grid]
set channel [expr {$north_y - $south_y - $lane_height}]
if {$channel > $channel_limit} {
    error [format "channel between lanes is %.2f um, over %.1f" $channel $channel_limit]
}

set lanes [find_instances $lane_master]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
foreach {name side row orientation} $lane_places {
    set lane [$block findInst $name]
    if {$lane eq "NULL" || [[$lane getMaster] getName] ne $lane_master} {
        error "$name is no $lane_master"
    }
    set x [expr {$side eq "west" ? 0 : $die_width - $lane_width}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------
# The maps face the centre channel, the west one mirrored. The burst SRAM
# (which cannot turn, its pins run along its 46.8 um edge) and the header
# SRAM stand at the south end on either side of the same channel, above the
# AXI band.
set maps [find_instances fakeram7_2048x39]
if {[llength $maps] != 2} {
    error "expected two map SRAMs, found [llength $maps]"
}
set map_y [expr {$core_ury - $north_halo - $map_height}]
place_macro -macro_name [[lindex $maps 0] getName] \
    -location [list [expr {$spine_west + $strip_width}] $map_y] -orientation MY
place_macro -macro_name [[lindex $maps 1] getName] \
    -location [list [expr {$spine_east - $strip_width - $map_width}] $map_y] -orientation R0

set stager_y [expr {$core_lly + $south_band}]
place_macro -macro_name [[find_macro fakeram7_64x256] getName] \
    -location [list [expr {$spine_west + $strip_width}] $stager_y] -orientation MY
place_macro -macro_name [[find_macro fakeram7_256x32] getName] \
    -location [list [expr {$spine_east - $strip_width - $header_width}] $stager_y] -orientation R0

set handle [open $reports/floorplan.outline w]
foreach {name value} [list die_width_um $die_width die_height_um $die_height core_height_um $core_height \
                          spine_west_um $spine_west spine_width_um $spine_width \
                          lane_width_um $lane_width lane_height_um $lane_height \
                          south_lane_y_um $south_y north_lane_y_um $north_y channel_um $channel] {
    puts $handle [format "%-16s %10.3f" $name $value]
}
close $handle

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The sample stream fills the west channel window track by track, M4 and M6
# in turn, centred on the channel.
set window_bottom [expr {$south_y + $lane_height}]
set window_top    $north_y
set window_middle [expr {($window_bottom + $window_top) / 2}]
set sample [ports_of $sample_ports]
set m4_count [expr {([llength $sample] + 1) / 2}]
set m6_count [expr {[llength $sample] / 2}]
set pitch(M4) 0.048
set pitch(M6) 0.064
set offset(M4) 0.012
set offset(M6) 0.016
foreach layer {M4 M6} count [list $m4_count $m6_count] {
    set first [expr {$window_middle - ($count - 1) * $pitch($layer) / 2}]
    set next($layer) [expr {$offset($layer) + [snap_up [expr {$first - $offset($layer)}] $pitch($layer)]}]
}
set index 0
foreach port $sample {
    set layer [lindex $west_pin_layers [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list 0 $next($layer)] -force_to_die_boundary
    set next($layer) [expr {$next($layer) + $pitch($layer)}]
    incr index
}

set middle [expr {$die_width / 2}]
place_pin_span [ports_of $north_west] north $die_height \
    [expr {$spine_west + $pin_margin}] [expr {$middle - 1.0}] $edge_pin_layers
place_pin_span [ports_of $north_clock] north $die_height \
    [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_pin_span [ports_of $north_east] north $die_height \
    [expr {$middle + 1.0}] [expr {$spine_east - $pin_margin}] $edge_pin_layers
place_pin_span [ports_of $south_ports] south 0 \
    [expr {$spine_west + $pin_margin}] [expr {$spine_east - $pin_margin}] $edge_pin_layers
check_pins_placed

save_stage 2_floorplan
