# ============================================================================
# final.tcl : lane fill and hand-off database, DEF and netlist
# ============================================================================

source flow/common/flow.tcl
source flow/lane/settings.tcl

read_platform $lane_srams {slow fast typical}
open_stage 10_eco
set ::clock_tree_built 1
read_sdc $sdc_func

set_wires $signal_layers $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
run_hook final

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final.drc

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells $physical_cells $build/final.v

extract_parasitics -for_timing
report_stage final
report_hold final
