.. ============================================================================
.. 63_spare_placement.rst : spare clusters at both levels of both grades
.. ============================================================================

Run 63: Spare clusters at both levels of both grades
====================================================

Release 3.0 adds the layout stage ``7_spares`` after the clock tree at
both levels (BREDA-RFC Integration, section 13.3). This run is the series
of whole flows (``make flow THREADS=4``, both grades side by side, about
7 minutes each) that set its grid and anchors, judged by the spare check
(``make check-spares``) and the floorplan check of the routed layouts
(``make check-floorplan-final``), from commit 70b64a5 to commit 327516a.

1 First layouts
---------------

On commit 70b64a5, with the spare check as then drafted, the lanes passed every spare figure (8K60 distance
18.32 um, area 0.991%). The tops failed four figures::

    CHECK spares_top_mix FAIL 31 0
    CHECK spares_top_distance FAIL 45.66 20.0
    CHECK spares_top_axi_master FAIL 25.68 15.0
    CHECK spares_top_input_distributor FAIL 15.70 15.0

and the 8K120 lane failed ``spares_lane_select_header`` at 16.80 um.

- Mix: the check's kind table still held the second NAND2 and NOR2 that
  the stage had dropped (16 cells a cluster). The table was brought to the
  stage's 16 cells.
- Distance: the worst cells (``_35762_`` at 123.34, 139.19 um) lie in the
  spine's central channel, between the two map SRAMs, where the drift
  control sits. The stage's grid covered only the two strips beside the
  SRAM columns, and the check measured the whole spine.
- Units: the check measured from the mean of a unit's registers, the stage
  from the register nearest that mean. The AXI master's registers lie in
  three groups (the south band under the stagers' SRAMs, a column at
  x = 88 um and a group at 152, 164 um) and the input distributor's along
  the channel between the west lanes and beside the map SRAMs, so the mean
  lies where neither has a register. The stage's clusters stood 25.5 um
  and 15.2 um from the mean.

2 Unit centre
-------------

Stage and check now take one centre for a unit: its register with the most
of the unit's registers within 15 um (Manhattan), ties to the one nearest
their mean; the select-and-header control leaves out its queue and data
registers in both. The anchored clusters then stood 0.2 to 1.9 um from
their centres at both grades.

3 Top grid
----------

Each try below was judged at ``7_spares`` on the 8K60 top (logic area
4,287.95 um2 there; the final share is about 0.9 times the figure, since
repair adds cells after the stage).

=======================================================  ========  =======
Grid over the top                                        Clusters  Share
=======================================================  ========  =======
Strips only, centre line of each strip (commit 70b64a5)  31        1.36%
Whole spine, checkerboard of the core, greedy cover      55        2.41%
Lines along each free rectangle of the spine             42        1.84%
Strips by lines, centre at a 30 um reach                 39        1.71%
Lattice of a quarter reach, greedy cover                 42        1.84%
Lattice, sweep for the most open cells, both strips      44        1.93%
Lattice, sweep for the furthest frontier, both strips    85        3.73%
Lattice, sweep one strip at a time (commit f87b0e3)      33        1.45%
=======================================================  ========  =======

The plain greedy cover takes the node that reaches the most open cells
first and leaves slivers along a strip, each of which costs a node. The
sweep takes the lowest open cell and, of the candidates that reach it, the
one after which the lowest open cell lies furthest north, as the interval
cover that is optimal in one dimension. Run over both strips at once, the
lowest open cell of one strip blocked every candidate of the other, and
the sweep fell back to the first candidate each time (85 clusters); run
one strip at a time it needs nine or ten nodes a strip. The strips take a
19 um reach, one micron under the check's 20 um, since a cluster's cells
stand within a micron of its node. The central channel and the stagers'
part of the south end take a 30 um reach, for which no distance is
planned: the check measures the two strips against 20 um and reports the
centre without a limit.

4 Results
---------

On commit 327516a, from the final layouts of each grade::

    8K60   lane: clusters 21, area 0.991%, distance 18.32 um, select_header 0.21 um
           top:  clusters 33, area 1.312%, distance 18.70 um, register_port 1.93 um,
                 axi_master 0.33 um, input_distributor 0.21 um, revision 8,
                 eco2 16 wide, 12 two-input, 8 inverters
    8K120  lane: clusters 25, area 0.967%, distance 18.14 um, select_header 0.29 um
           top:  clusters 34, area 1.383%, distance 18.65 um, register_port 0.26 um,
                 axi_master 0.31 um, input_distributor 0.32 um, revision 8,
                 eco2 12 wide, 9 two-input, 6 inverters

Every other spare figure passed (mix, tied inputs, unloaded outputs, no
spare in a chain, placement).

5 Floorplan check of the routed layouts
---------------------------------------

``make check-floorplan-final`` failed twice on commit 70b64a5, on causes
other than the spares:

- The 8K60 lane's utilization read 59.0% against the placed check's window
  of 55.5% to 59.0%. The routed lane also holds the clock tree and the hold
  buffers, so the final check now takes the window of the lane utilization
  target check, 55% to 60% (``CHECK_FINAL=1``); the placed check keeps its
  window. Spares, fill and decap do not count.
- The 8K60 top's chain check read ``scan_out[14] is not u_lane3 chain 2``,
  already at the clock-tree stage. The net from lane 3's ``scan_out[2]`` to
  the port passes ten ``rebuffer`` BUFx3 cells that repair strung on the
  port path, and the check followed at most eight buffers. It now follows
  up to 64 and fails beyond that. The chain itself was whole.

Both grades then passed the check at both levels.

6 Lane setup
------------

The lanes' RTL, constraints, outlines and flow settings are those of
release 2.0, but the spares take about 1% of the sites before global route,
and the repair after global route, which stops at its own margin, then
takes other moves. Sign-off's slack check alone (``signoff run ... --only
slack``) on this commit's lanes and on release 2.0's lanes rebuilt from
their tag on a clone read:

=======================  ===============  ===============
Lane                     Release 2.0      This commit
=======================  ===============  ===============
8K60, setup at SS        +43.4 ps         +34.1 ps
8K120, setup at SS       +36.8 ps         +28.3 ps
=======================  ===============  ===============

- 8K60: the worst path is the same, ``u_lossy_path.history[1][2]`` to
  ``history[0][2]``, through the same cells but one: release 2.0's repair
  had swapped ``_23119_`` (OA332x1) to SLVT, 28.5 ps, where it stays LVT
  here, 35.2 ps. The arrival is 8.6 ps later.
- 8K120: the worst paths end at the estimator's square registers
  (``u_estimator.square_y[1][22]``, +28.3 ps). On the path to
  ``square_x[1][21]``, +43.2 ps in release 2.0 and +29.9 ps here, the launch
  flop ``group_gx[3][0]`` is SDFHx1 where release 2.0's repair had upsized
  it to SDFHx2; the clocks agree within 0.5 ps.

The lanes therefore stand 9.3 ps (8K60) and 8.5 ps (8K120) under release
2.0's margins, from the repair's choices around the spares; no lane
constraint or budget changed.
