# ============================================================================
# place.tcl : lane global placement and design repair
# ============================================================================

source flow/common/flow.tcl
source flow/lane/settings.tcl

read_platform $lane_srams
open_stage 4_scan
read_sdc $sdc_func

# The enable stays free in the flow, so that shift paths get hold repair
# once the chains are stitched.
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers
run_hook place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. The scan ports get
# theirs when the chains are stitched.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

report_stage 5_place
save_stage 5_place
