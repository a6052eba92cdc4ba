# ============================================================================
# clock_only.sdc : damaged constraints that leave every port unconstrained
# ============================================================================
create_clock -name clk -period 943 [get_ports clk]
