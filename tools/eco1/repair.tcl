# ============================================================================
# repair.tcl : router settings for the ECO's repair
# ============================================================================

# The ECO adds a few hundred cells to a routed top, so sizing may spend
# area freely on them, and hold repair mends only the ends that miss
# rather than padding every end that meets narrowly.
set_opt_config -area_per_period 30
set ::eco_hold_flags {-hold_missed_only}
