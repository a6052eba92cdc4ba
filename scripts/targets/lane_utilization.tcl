# ============================================================================
# lane_utilization.tcl : lane cell and macro area over core area
# ============================================================================

source [file dirname [info script]]/check.tcl

# The specification's 56% is set at the floorplan. Repair, the clock tree
# and scan add cells after that, so a placed or final lane passes from 55% up
# to 60%. Below 55% the lane is larger than planned.
set name  lane_utilization
set lowest  55.0
set highest 60.0
set limit "$lowest-$highest"

if {[catch {
    read_kit_lefs [optional_files MACRO_LEFS]
    read_def [input_file LANE_DEF]

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    if {$core_area <= 0} {
        error "the DEF has no core area (no rows)"
    }

    # Cells, taps and macros count, fill and decap (class CORE SPACER) do not.
    set cell_area  0.0
    set macro_area 0.0
    set unplaced   0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$cell_area == 0.0} {
        error "the DEF holds no standard cells"
    }
    if {$unplaced} {
        error "$unplaced instances are not placed"
    }

    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts stderr [format "%-14s %10.1f um2" core $core_area]
    puts stderr [format "%-14s %10.1f um2" cells $cell_area]
    puts stderr [format "%-14s %10.1f um2" macros $macro_area]
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format %.2f $utilization] $limit
