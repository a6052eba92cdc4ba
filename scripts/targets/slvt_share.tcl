# ============================================================================
# slvt_share.tcl : SLVT cells over all standard cells, flat
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set name  slvt_share
set limit 32.0

if {[catch {
    read_flat_netlists SS

    set total 0
    set slvt  0
    foreach cell [standard_cells] {
        incr total
        if {[string match *_SL [lindex $cell 1]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $total}]
    puts stderr [format "%-12s %8d" "slvt cells" $slvt]
    puts stderr [format "%-12s %8d" "all cells" $total]
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$share <= $limit}] [format %.2f $share] $limit
