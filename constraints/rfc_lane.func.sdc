# ============================================================================
# rfc_lane.func.sdc : lane partition, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their cells take twice the derate.
set lane_srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $lane_srams
set_timing_derate -cell_delay -late  1.10 $lane_srams

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# Timing views are written without the driver, since the timing model
# would count its delay into every arc.
if {![info exists ::sdc_for_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------
# Every lane port but scan is registered on both sides of the boundary. The
# top side takes 377 ps (40% of the period) of each path, the lane keeps the
# rest. The top guarantees 10 ps of hold at every lane input, and the lane
# holds every output until 20 ps after the reference, because the top's
# pin registers stand next to the pins. A check on the routed top holds the
# top to these figures.
#
# The scan ports run straight to the top's scan ports, which take 283 ps
# outside the top, and the top's route to the lane pins takes up to about
# 370 ps at SS. Scan inputs therefore take 680 ps and scan outputs 640 ps,
# and the lane keeps 233 and 273 ps for the pin and its flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set top_side          377
set top_side_scan_in  680
set top_side_scan_out 640
set top_side_hold      10
set top_side_out_hold  20

# Reset pipeline and scan
set_input_delay  {*}$outside -max $top_side           [get_ports rst_n]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports rst_n]
set_input_delay  {*}$outside -max $top_side_scan_in   [get_ports scan_in[*]]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports scan_in[*]]
set_output_delay {*}$outside -max $top_side_scan_out  [get_ports scan_out[*]]
set_output_delay {*}$outside -min -$top_side_out_hold [get_ports scan_out[*]]

# Sample beats from the distributor
set_input_delay  {*}$outside -max $top_side           [get_ports {in_valid in_first in_data[*] in_mv[*]}]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports {in_valid in_first in_data[*] in_mv[*]}]
set_output_delay {*}$outside -max $top_side           [get_ports in_ready]
set_output_delay {*}$outside -min -$top_side_out_hold [get_ports in_ready]

# Map limit and thresholds
set_input_delay  {*}$outside -max $top_side           [get_ports {lim_valid lim_zero cfg_thresh[*]}]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports {lim_valid lim_zero cfg_thresh[*]}]

# Payload words and headers to the stagers
set_input_delay  {*}$outside -max $top_side           [get_ports {out_ready hdr_ready}]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports {out_ready hdr_ready}]
set_output_delay {*}$outside -max $top_side           [get_ports {out_valid out_data[*] out_last hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -min -$top_side_out_hold [get_ports {out_valid out_data[*] out_last hdr_valid hdr_data[*]}]
