# ============================================================================
# unmatched.sdc : damaged constraints that name a missing port
# ============================================================================
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 100 [get_ports no_such_port]
