.. ============================================================================
.. 01_lane_outline.rst : lane outline from the first synthesis
.. ============================================================================

Run 01: Lane outline from the first synthesis
=============================================

The first synthesis of the lane RTL gave a netlist half as large again as
the plan's estimate, so the lane's outline was set from the netlist and not
from the plan. The floorplan stage computes the width at 56% utilization
from the cell area after the scan swap. The height stays at 109.08 um,
which the spine fixes.

Synthesis reported::

    Note: [FLOW-040] 32920 cells, 7796 of them registers, area 5814.0; the clock
    of 943 ps is met with 15 ps to spare

The floorplan stage counted 5,419 um2 of cells as they are after the scan
swap and 983 um2 of SRAM. The figures before and after are given in the
table below.

==========================  ==================  ==================
Figure                      Plan                Run 01
==========================  ==================  ==================
Lane cells                  22,000              32,920 (synthesis)
Lane registers              not given           7,796
Lane cell area              3,100 um2           5,419 um2 (scan)
Lane die                    67 x 109 um         109.24 x 109.08 um
Top die                     219 x 232 um        303.70 x 232.47 um
Channel between lanes       at most 10 um       9.77 um
Lane utilization, placed    56%                 57.1%
Lane WNS, placed            no worse than -47   0.0 (worst +32.1)
SLVT share of lane cells    at most 32%         9.4%
==========================  ==================  ==================

The lane then placed with 32.1 ps to spare. Its worst path runs through the
edge estimator's squaring, from ``u_estimator.group_gy[0][1]`` to
``u_estimator.square_y[0][22]``, 26 cell stages.

Not run: clock tree, routing, hold at FF, IR drop. The placement check
(``scripts/check_floorplan.tcl``) passed, and its self-test failed each
check on a broken copy.
