# ============================================================================
# settings.tcl : ECO 1 settings, after the released top's
# ============================================================================

source flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# New cells take this prefix, the counter's registers their RTL names.
# Brackets in the database's cell names are escaped.
set eco_prefix        eco1_
set counter_pattern   {u_register_port.axi_errors[*}
set counter_format    {u_register_port.axi_errors\[%d\]$_DFFE_PP_}
set read_format       {u_register_port.reg_rdata\[%d\]$_DFFE_PP_}
# A request is taken when reg_req is high and these registers hold these
# values (accept in the register port, accept_en and unit_rst_n of the reset
# control). At index 0x10 no configuration write can hold it back.
set request_registers {
    {u_reset_control.unit_stage_n\[2\]$_SDFF_PP0_}      1
    {u_reset_control.u_warm_sync.data_out$_SDFF_PP0_}  1
    {u_reset_control.por_stage_n$_DFF_P_}              1
    {u_reset_control.reset_hold$_SDFFE_PP1P_}          0
    {u_register_port.reg_ack$_SDFF_PP0_}               0
}

# Register index of AXI_ERRORS on reg_addr[7:2]
set counter_index     0x10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The register port's read registers sit in the west strip under its pins,
# whose routing is the most crowded of the top. The new cells go in a box
# south of them, beside the BLOCKS_* counters (um: x1 y1 x2 y2).
set eco_box           {81.5 186.0 96.5 209.0}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The new registers get a leaf of their own, a copy of the leaf that drives
# the BLOCKS_LOSSY counter, on that leaf's parent net.
set leaf_model        {u_register_port.blocks_lossy\[0\]$_DFFE_PP_}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The counters' chain takes the 32 registers after its counter register
# nearest to them, and the cuts between the top's chains move so that each
# chain grows by 8.
set counter_chain     19

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup repair aims higher than the flow's, since only the new cells may
# change and the released paths that they join keep their own slack.
set eco_setup_margin  25.0
