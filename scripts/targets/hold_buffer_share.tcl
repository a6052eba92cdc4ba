# ============================================================================
# hold_buffer_share.tcl : hold buffer area over standard-cell area, flat
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# Hold repair is known by the instance names that the repair step gives
# (hold followed by a number), and by the kit's delay cells (HB*), wherever
# they stand. Names of the RTL, such as hold_count_reg, do not match.
set name  hold_buffer_share
set limit 8.0

if {[catch {
    read_flat_netlists SS

    set total 0.0
    set hold  0.0
    set count 0
    foreach cell [standard_cells] {
        lassign $cell path master area
        set leaf [lindex [split $path /] end]
        set total [expr {$total + $area}]
        set is_hold [expr {[regexp {^hold[0-9]+$} $leaf] || [string match HB*_ASAP7_75t_* $master]}]
        if {$is_hold} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    set share [expr {100.0 * $hold / $total}]
    puts stderr [format "%-14s %10.2f um2" "hold cells" $hold]
    puts stderr [format "%-14s %10.2f um2" "all cells" $total]
    puts stderr [format "%-14s %10d" "hold count" $count]
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$share < $limit}] [format %.2f $share] $limit
