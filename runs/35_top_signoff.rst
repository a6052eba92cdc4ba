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

The run ended as::

    SIGNOFF FAIL breda_rfc (not signed off): 23 passed; failed: gatesim,
    structure, drc, lvs, levels; open: goals

Mutants passed (the bars of both draws), as did coverage and the bench. DRC
ran on the GDS that held the lanes' abstracts, so its markers along the
lanes' pin edge (M3.A.1, M3.S.6, M5.S.2, M5.W.5 at x = 80 um) are suspect.
Its markers in the top's grid at x = 167.6 um (V6.S.1-2-3, 572, and
M7.W.2, 113) lie in the M6 to M7 via arrays, whose cut pitch must widen.
The levels check failed because the lane's RTL changed, in assertions only,
after its pass.

After the fixes, structure and LVS were run again alone
(``--only structure,lvs``) on the rebuilt GDS, and both passed. Not run: a
second whole sign-off of both levels, gate-level simulation and DRC of the
top on the new GDS.
