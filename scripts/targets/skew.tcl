# ============================================================================
# skew.tcl : spread of clock arrivals over the flat design
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# Sinks are the clock pins of every flop, latch and SRAM in the top and the
# lanes, clock gates excluded. The spread is taken between late arrivals of
# the rising edge at SS. Early and late arrivals are not mixed, since that
# would count the derate as skew.
set name  skew
set limit 100.0

if {[catch {
    read_flat_netlists SS
    read_flat_constraints [input_file SDC_FILE]
    read_flat_parasitics

    set arrivals [lsort -real -index 1 [sink_arrivals [clock_sinks]]]
    lassign [lindex $arrivals 0] earliest_pin earliest
    lassign [lindex $arrivals end] latest_pin latest
    set spread [expr {$latest - $earliest}]
    puts stderr [format "%-8s %8.1f ps  %s" earliest $earliest $earliest_pin]
    puts stderr [format "%-8s %8.1f ps  %s" latest $latest $latest_pin]
    puts stderr [format "%-8s %8d" sinks [llength $arrivals]]
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$spread <= $limit}] [format %.1f $spread] $limit
