# ============================================================================
# rfc_lane.shift.sdc : lane partition, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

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
# In shift every port gets 30% of the period outside, as at the top, and
# the hold figures are the functional mode's. The scan ports add the top's
# route from its own scan ports, up to about 370 ps at SS, to the top's
# 3,000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set top_side           3000
set top_side_scan      3700
set top_side_hold        10
set top_side_out_hold    20

# Reset pipeline and scan
set_input_delay  {*}$outside -max $top_side           [get_ports rst_n]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports rst_n]
set_input_delay  {*}$outside -max $top_side_scan      [get_ports scan_in[*]]
set_input_delay  {*}$outside -min $top_side_hold      [get_ports scan_in[*]]
set_output_delay {*}$outside -max $top_side_scan      [get_ports scan_out[*]]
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
