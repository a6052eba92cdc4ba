# ============================================================================
# place.tcl : ECO 1 new cells beside the register port
# ============================================================================

source flow/common/flow.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl

read_platform $top_srams slow $lane_views
open_stage 2_edit
set block [block_of_design]
set start_cells [read_start_cells $build/start_cells.txt]
array set is_start {}
foreach name $start_cells {
    set is_start($name) 1
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# A gate that replaced a released one keeps its place. Every other new cell
# goes to the mean of the cells it meets on nets of a few pins, three times
# over. The counter and its cones are held inside the box, while the read
# data terms stay beside the gates that they feed.
lassign $eco_box box_x1 box_y1 box_x2 box_y2
set low_x [dbu $box_x1]
set low_y [dbu $box_y1]
set high_x [dbu $box_x2]
set high_y [dbu $box_y2]
set movable {}
foreach inst [$block getInsts] {
    if {![info exists is_start([$inst getName])] && ![$inst isPlaced]} {
        lappend movable $inst
        $inst setLocation [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]
    }
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $movable {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [inst_center [$other getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} continue
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {![string match ${eco_prefix}read_* [$inst getName]] && ![string match ${eco_prefix}count_* [$inst getName]]
            && ![string match ${eco_prefix}merge_* [$inst getName]]} {
            set x [expr {min(max($x, $low_x), $high_x)}]
            set y [expr {min(max($y, $low_y), $high_y)}]
        }
        $inst setLocation $x $y
    }
}
foreach inst $movable {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Start cells are locked, so that only new cells move.
set_start_status $start_cells LOCKED
detailed_placement
set_start_status $start_cells PLACED
check_placement

# Moves of the new cells from their first places
set handle [open $reports/3_place.txt w]
set moved 0
foreach inst [$block getInsts] {
    if {[info exists is_start([$inst getName])]} continue
    lassign [$inst getLocation] x y
    puts $handle [format "%-40s %-26s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    incr moved
}
puts $handle "new cells placed: $moved"
close $handle

save_stage 3_place
