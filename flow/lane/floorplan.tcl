# ============================================================================
# floorplan.tcl : lane outline, SRAM column, taps and port pins
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_platform $lane_srams
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cells are counted as they will be after the scan swap, and the taps by
# their spacing, so that the placed lane starts at the target utilization.
set block [block_of_design]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_height [expr {$lane_height - 2 * $core_margin_y}]
set tap_master_area [expr {[microns [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]
set core_width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set rows [expr {round($core_height / $row_height)}]
set taps [expr {$rows * (2 + $core_width / $tap_distance)}]
set core_width [expr {($cell_area + $macro_area + $taps * $tap_master_area) / ($utilization * $core_height)}]
set core_width [snap_up $core_width $site_width]
set lane_width [expr {$core_width + 2 * $core_margin_x}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $lane_width $lane_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$lane_width - $core_margin_x}] [expr {$lane_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]

set handle [open $reports/floorplan.outline w]
puts $handle [format "%-16s %10.2f" cell_area_um2  $cell_area]
puts $handle [format "%-16s %10.2f" macro_area_um2 $macro_area]
puts $handle [format "%-16s %10.3f" lane_width_um  $lane_width]
puts $handle [format "%-16s %10.3f" lane_height_um $lane_height]
close $handle

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------
set y $core_lly
foreach {master orientation} $sram_column {
    set macro [find_macro $master]
    place_macro -macro_name [$macro getName] -location [list $core_llx $y] -orientation $orientation
    $macro setPlacementStatus FIRM
    set y [expr {[microns [[$macro getBBox] yMax]] + $macro_gap}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows are cut under each SRAM and its halo, which is the lane's keep-out.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------
# Pins alternate between M4 and M6, evenly spaced within the north and
# south halves of the east edge.
set middle [expr {$lane_height / 2}]
place_pin_span [ports_of $pins_north] east $lane_width \
    [expr {$lane_height - $pin_margin}] [expr {$middle + 1.0}] $pin_layers
place_pin_span [ports_of $pins_clock] east $lane_width [expr {$middle + 0.5}] [expr {$middle - 0.5}] M4
place_pin_span [ports_of $pins_south] east $lane_width [expr {$middle - 1.0}] $pin_margin $pin_layers
check_pins_placed

save_stage 2_floorplan
