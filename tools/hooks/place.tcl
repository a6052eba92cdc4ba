# ============================================================================
# place.tcl : laypnr settings for placement and repair
# ============================================================================

# Registers stay one to one with the synthesized netlist, with their reset
# gates, so that eqcheck can pair the placed netlist with the RTL.
set_opt_config -copy_registers off -keep_reset_gates 1

# A lane's output ports have no slew limit of their own. Repairs then hold
# them to their drivers' slew, which the lane's timing view states.
if {$::design eq "rfc_lane"} {
    set_opt_config -limit_ports 1
}
