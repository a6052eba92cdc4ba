# ============================================================================
# start.tcl : ECO 1 start, the released top without fill
# ============================================================================

source flow/common/flow.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl

read_platform $top_srams slow $lane_views
read_db $::env(ECO_START)

# Fill comes back in the final stage around the new cells.
remove_fillers
write_start_lists $build/start_cells.txt $build/start_nets.txt

save_stage 1_start
