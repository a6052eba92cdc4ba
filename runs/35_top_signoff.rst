.. ============================================================================
.. 35_top_signoff.rst : whole sign-off run of the top
.. ============================================================================

Run 35: Whole sign-off of the top
=================================

The top was rebuilt from synthesis on the lane's views of run 14c (the
lane's layout had moved since run 34) and given to the sign-off command
whole. Timing, power and drop passed with these figures:

==============================  ===========================
Figure                          Run 35
==============================  ===========================
Setup slack, func, SS/TT/FF     +43.7 / +147.5 / +202.3 ps
Hold slack, func, SS/TT/FF      +31.0 / +16.8 / +9.1 ps
Static drop, VDD and VSS        10.8 mV (1.54%), 9.24 mV
==============================  ===========================

Three checks failed. Structure reported the AXI fields that the interface
fixes and the input bits that it ignores::

    fail constant_output: 10 constant outputs not listed under [[allow]]
    fail unread_input: 76 unread inputs not listed under [[allow]]

They are now listed with their reason in the configuration. LVS found the
lane's cell in the top's GDS unlike the lane's own GDS::

    fail gds/cells: 1 cells differ between the GDS and the database:
    rfc_lane is not drawn as in its library

The merge read the lane's GDS with its clashing cells renamed, then lost
their instances while pointing them back, so the lane's cell kept only its
own shapes and six vias. The merge now lets every cell of the lane's GDS
overwrite the cell of its name. A comparison of the two files then found
no difference on any layer. Gate-level simulation failed from one random
start on an RTL assertion of the lane that looked two cycles back into the
random state before reset::

    %Error: rfc_lane.sv:291: Assertion failed in breda_rfc_tb.dut.u_u_lane0

Such assertions now also require the reset to have been seen at the cycle
that they look back to.

Not run: a second whole sign-off with these three fixes, which is the next
run of the top.
