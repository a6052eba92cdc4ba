# ============================================================================
# breda_rfc.func.sdc : top level, functional mode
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
set top_srams [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $top_srams
set_timing_derate -cell_delay -late  1.10 $top_srams

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
if {![info exists ::sdc_for_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set sample_budget   380
set axi_budget      470
set register_budget 500
set scan_budget     283

# Sample stream
set sample_inputs [get_ports {smp_valid smp_first smp_data[*] smp_tag[*]}]
set_input_delay  {*}$outside -max $sample_budget $sample_inputs
set_input_delay  {*}$outside -min 0              $sample_inputs
set_output_delay {*}$outside -max $sample_budget [get_ports smp_ready]
set_output_delay {*}$outside -min 0              [get_ports smp_ready]

# AXI4 write master
set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -max $axi_budget $axi_inputs
set_input_delay  {*}$outside -min 0           $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0           $axi_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -max $register_budget $register_inputs
set_input_delay  {*}$outside -min 0                $register_inputs
set_output_delay {*}$outside -max $register_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0                [get_ports {reg_ack reg_rdata[*]}]

# Scan, 30% of the period
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0            [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0            [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and por_n have no clock. Their assertion must reach the reset
# synchronizers, smp_ready and reg_ack within one cycle, and their release
# is resynchronized, so the bound is one period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n por_n}]
set_false_path -hold -from [get_ports {rst_n por_n}]
