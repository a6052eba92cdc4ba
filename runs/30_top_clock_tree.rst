.. ============================================================================
.. 30_top_clock_tree.rst : top clock trunk, branch points and group balance
.. ============================================================================

Run 30: Top clock tree by design
================================

The tree builder was first given the whole placed top, lanes and SRAMs on
the clock net. It balanced the lanes' clock pins against their latency, but
hung all four of them from two leaf buffers, one for each row of lanes, and
the lanes shared only the first two buffers with the strip registers that
face them. That misses the plan's branch point for each lane, so the trunk
is now placed by the clock stage (``flow/top/cts.tcl``) and the builder only
buffers below it. The trial reported::

    stock u_lane0: lane path 3 cells (clkbuf_0_clk clkbuf_1_0__f_clk
    clkbuf_leaf_1_clk); shared with its strip registers: min 2 max 2 of 539
    stock u_lane1: lane path 3 cells (clkbuf_0_clk clkbuf_1_0__f_clk
    clkbuf_leaf_1_clk); shared with its strip registers: min 2 max 2 of 539

Three faults showed while the stage was built. The lane view written before
the lane's tree gives its clock pin 1,751.7 fF, so a branch buffer that
also drove it reached the lane pin at about 900 ps and slowed the strip
tree behind it: each lane pin now has a driver of its own. The builder
builds a clock gate's tree apart from the tree that feeds the gate, which
put gated registers 80 to 140 ps after their neighbours: each gate is now a
group of its own in the balance. Placement left the lanes' threshold gates
by the register port, up to 150 um from their registers, and one gate's
tree then set the latest group at 477.6 ps against 392.5 ps for the lanes:
each gate is now moved to the centre of its registers before the trees are
built.

The groups were compared before and after these changes, with the lane's
routed views (latency 194.8 ps at SS), as given in the table below. Times
are mean latencies midway between early and late at SS, a lane's being its
clock pin plus its latency.

========================================  ==============  ===============
Figure                                    Gates in place  Gates moved
========================================  ==============  ===============
Lane pins, at SS                          200 to 202      193 to 203
Latest group before balance               477.6 (gate)    392.5 (lane)
Groups after balance, at SS               471 to 495      386 to 410
Delay cells in chains                     98              61
========================================  ==============  ===============

The balance first weighed SS alone. The flat check then found the top's
registers 15 to 25 ps ahead of the lanes' at FF, because the lane's tree
scales by 0.60 from SS to FF and the top's chains by 0.53. The balance now
takes the mean of both corners, FF scaled by 1.7, and the ECO stage
balances the groups again on extracted parasitics, since the placement
estimates put the trunk 40 ps later than extraction did.

Not run here: sign-off, which runs 33 and 34 record. The first trials ran
before the lane was routed, on a copy of its placed view with the clock
pin's load set to 2 fF and its arcs shifted by a latency of 220 ps. The
figures above rest on placement estimates and typical-only SRAM views, so
they are estimates.
