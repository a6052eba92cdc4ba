# ============================================================================
# scan_swap.tcl : lane flops to their scan twins
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_platform $lane_srams
open_stage 3_pdn

lassign [swap_scan_flops scan_en] swapped kept
puts "scan flops: $swapped, flops left off the chains: [llength $kept]"
foreach entry $kept {
    puts "  not on a chain: [join $entry]"
}

# The reset synchronizer is the only flop allowed off the chains, and the
# lane has none.
if {[llength $kept]} {
    error "lane flops without a scan twin: [llength $kept]"
}

set tied [tie_gate_enables scan_en]
puts "clock gates tied to scan_en: $tied"

global_connect
save_stage 4_scan
