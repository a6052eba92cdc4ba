# ============================================================================
# scan_stitch.tcl : lane scan chains by location
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_platform $lane_srams
open_stage 5_place

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Bands of about three flop pitches make each chain a compact serpentine.
# The clock tree stage orders the chains again by clock group.
set flops [scan_flops]
set ordered [order_by_location $flops [scan_band $flops]]
stitch_chains $ordered $scan_chains $reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Repair and timing
# ----------------------------------------------------------------------------
read_sdc $sdc_func
set_cell_choice
set_wires $signal_layers
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

report_stage 6_stitch
save_stage 6_stitch
