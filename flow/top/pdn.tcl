# ============================================================================
# pdn.tcl : top power grid, M8 and M9 over the lanes
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl

read_platform $top_srams slow $lane_views
open_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M5 straps stop at the lanes, whose abstract blocks M1 to M6. M8 and
# M9 run over the whole die, and the spine's M5 joins M8 by stacked vias.
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $stack_cuts
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Lanes and SRAMs
# ----------------------------------------------------------------------------
# Each lane's M6 supply pins cross the M9 straps, and join them through M7
# and M8 landing pads only, so M7 stays free for signals over the lanes.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch $lane_cut_pitch \
    -max_columns $lane_cut_columns -max_rows $stack_cuts

define_pdn_grid -name srams -voltage_domains CORE -macro -cells $top_srams \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# SRAM via landings
# ----------------------------------------------------------------------------
redraw_sram_landings $top_srams $m5_width

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
