# ============================================================================
# spares.tcl : lane spare clusters after the clock tree
# ============================================================================

source flow/common/flow.tcl
source flow/common/spares.tcl
source flow/lane/settings.tcl

read_platform $lane_srams slow
open_stage 7_cts

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set clusters [insert_spares $spare_anchors $spare_anchor_reach $macro_halo $spare_reach $reports/7_spares.txt]
puts "spare clusters: $clusters"

check_placement
save_stage 7_spares
