# ============================================================================
# scan_swap.tcl : top flops to their scan twins
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

read_platform $top_srams slow $lane_views
open_stage 3_pdn

# The synchronizers of rst_n and por_n stay plain flops, off the chains.
set synchronizers [synchronizer_flops $async_inputs]
lassign [swap_scan_flops scan_en $synchronizers] swapped kept
puts "scan flops: $swapped, flops left off the chains: [llength $kept]"

set handle [open $reports/scan_kept.txt w]
foreach entry $kept {
    puts $handle [format "%-60s %s" {*}$entry]
}
close $handle

# Only synchronizer flops may stay off the chains: the stages found above,
# and the flops with an asynchronous reset.
set synchronizer_names [lmap inst $synchronizers {$inst getName}]
foreach entry $kept {
    lassign $entry name master
    if {$name ni $synchronizer_names && ![string match DFFASRHQN* $master]} {
        error "flop without a scan twin: $name ($master)"
    }
}

global_connect
save_stage 4_scan
