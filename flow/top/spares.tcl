# ============================================================================
# spares.tcl : top spare clusters after the clock tree
# ============================================================================

source flow/common/flow.tcl
source flow/common/spares.tcl
source flow/top/settings.tcl

read_platform $top_srams slow $lane_views
open_stage 7_cts

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# The grid serves the spine strips, the columns between the lanes and the
# spine SRAMs over the core's height, which hold the lane interfaces. The
# central channel between the SRAM columns, where the drift control sits,
# and the stagers' part of the south end get clusters at a wider reach. The
# channels between the lanes are served by the anchored clusters and the
# strips' grid in passing. Candidate nodes stand on a lattice of a quarter
# of the reach in the free rows, less the macro halos, and a cover that
# sweeps each region from its south end keeps few enough to bring every
# logic cell of the region within reach.
set core [[block_of_design] getCoreArea]
set lane_boxes {}
set sram_boxes {}
foreach inst [[block_of_design] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq $lane_master} {
        lappend lane_boxes [list [$box xMin] [$box xMax]]
    } else {
        lappend sram_boxes [list [$box xMin] [$box xMax]]
    }
}
if {[llength $lane_boxes] != 4 || ![llength $sram_boxes]} {
    error "[llength $lane_boxes] lanes and [llength $sram_boxes] SRAMs found, four lanes and some SRAMs expected"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [tcl::mathfunc::max {*}[lmap box $lane_boxes {
    expr {[lindex $box 1] < $centre ? [lindex $box 1] : [$core xMin]}}]]
set spine_east [tcl::mathfunc::min {*}[lmap box $lane_boxes {
    expr {[lindex $box 0] > $centre ? [lindex $box 0] : [$core xMax]}}]]
set sram_west [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set sram_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 1}]]
set strips [list [list $spine_west [$core yMin] $sram_west [$core yMax]] \
                 [list $sram_east [$core yMin] $spine_east [$core yMax]]]
set middle [list $sram_west [$core yMin] $sram_east [$core yMax]]
foreach strip $strips {
    puts [format "spine strip %.3f %.3f %.3f %.3f" {*}[lmap value $strip {microns $value}]]
}
puts [format "spine centre %.3f %.3f %.3f %.3f" {*}[lmap value $middle {microns $value}]]

set rectangles [free_rectangles $macro_halo 2.0]
set nodes {}
foreach strip $strips {
    lappend nodes {*}[lattice_nodes $rectangles [expr {$spare_reach / 4.0}] $strip]
}
set centre_nodes [sweep_nodes {} [lattice_nodes $rectangles [expr {$spare_centre_reach / 4.0}] $middle] \
                      $spare_centre_reach [list $middle]]
set fixed [lmap node $centre_nodes {list centre {*}$node}]
set clusters [insert_spares $spare_anchors $spare_anchor_reach $macro_halo $spare_reach \
                  $reports/7_spares.txt $strips $nodes $fixed sweep]
puts "spare clusters: $clusters"

# ----------------------------------------------------------------------------
# REVISION
# ----------------------------------------------------------------------------
set revision_bits [place_revision_ties 8]
puts "REVISION ties placed: $revision_bits bits"

check_placement
save_stage 7_spares
