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
# spine SRAMs, over the core's height. The other free rows (the channels
# and the south band) are served by the anchored clusters and the strips'
# grid in passing.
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
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [tcl::mathfunc::max {*}[lmap box $lane_boxes {
    expr {[lindex $box 1] < $centre ? [lindex $box 1] : [$core xMin]}}]]
set spine_east [tcl::mathfunc::min {*}[lmap box $lane_boxes {
    expr {[lindex $box 0] > $centre ? [lindex $box 0] : [$core xMax]}}]]
set sram_west [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set sram_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 1}]]
set strips [list [list $spine_west [$core yMin] $sram_west [$core yMax]] \
                 [list $sram_east [$core yMin] $spine_east [$core yMax]]]
foreach strip $strips {
    puts [format "spine strip %.3f %.3f %.3f %.3f" {*}[lmap value $strip {microns $value}]]
}

# Each strip, less the halos, is narrow, so its nodes stand on its centre
# line, as far apart as the reach allows across the strip's width.
set halo [dbu $macro_halo]
set nodes {}
foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    set width [expr {$x2 - $x1 - 2 * $halo}]
    set step [expr {2 * ([dbu $spare_reach] - $width / 2)}]
    set count [expr {int(ceil(double($y2 - $y1) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
        lappend nodes [list [expr {($x1 + $x2) / 2}] [expr {round($y1 + ($i + 0.5) * ($y2 - $y1) / $count)}]]
    }
}

set clusters [insert_spares $spare_anchors $macro_halo $spare_reach $reports/7_spares.txt $strips $nodes]
puts "spare clusters: $clusters"

# ----------------------------------------------------------------------------
# REVISION
# ----------------------------------------------------------------------------
set revision_bits [place_revision_ties 8]
puts "REVISION ties placed: $revision_bits bits"

check_placement
save_stage 7_spares
