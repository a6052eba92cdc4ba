# ============================================================================
# insertion_delay.tcl : clock arrival at every sink of the flat design
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# Latest arrival of the rising edge from the clk port, at SS with the SDC's
# derates and port driver, over every flop, latch and SRAM clock pin in the
# top and the lanes
set name  insertion_delay
set limit 595.0

if {[catch {
    read_flat_netlists SS
    read_flat_constraints [input_file SDC_FILE]
    read_flat_parasitics

    set arrivals [lsort -real -index 1 [sink_arrivals [clock_sinks]]]
    lassign [lindex $arrivals end] latest_pin latest
    lassign [lindex $arrivals 0] earliest_pin earliest
    puts stderr [format "%-8s %8.1f ps  %s" earliest $earliest $earliest_pin]
    puts stderr [format "%-8s %8.1f ps  %s" latest $latest $latest_pin]
    puts stderr [format "%-8s %8d" sinks [llength $arrivals]]
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$latest <= $limit}] [format %.1f $latest] $limit
