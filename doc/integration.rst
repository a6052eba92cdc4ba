.. ============================================================================
.. integration.rst : placing BREDA-RFC in the SoC
.. ============================================================================

BREDA-RFC Integration
=====================

1 Design
--------

BREDA-RFC is delivered as one hard block, ``breda_rfc``, which holds four
instances of the hardened lane ``rfc_lane`` and twelve SRAMs. The chip
places ``breda_rfc`` alone. The lane's own views are handed over as well,
because the block's netlist instantiates the lane and a flat analysis of
the block needs the lane's netlist and parasitics. The block runs on one
clock, ``clk``, at 943 ps in the functional mode and at 10,000 ps (100 MHz)
in the scan shift mode. Its ports and their behaviour are given in
BREDA-RFC Interface, section 1, and its floorplan, grid and clock plan in
BREDA-RFC Implementation, sections 2 to 5.

Every measured figure below comes from run 42, the whole sign-off of
release 1.0 on a fresh clone of commit 2866bc2, and from the views that
``make handoff`` wrote in that clone. The lane's layout is that of run 38.
The top was rebuilt with the input distributor's own copy of the row count
and with its port nets kept (run 40). The lane passed all 28 of its checks
that apply. The top passed 28 checks and stands open on its DRC tool row
alone (section 9, and README, section 3), and its throughput goal of one
block every 96 cycles is met. The design as a whole is therefore not
signed off.

2 Views
-------

``make handoff`` writes each level's views into ``build/handoff/rfc_lane``
and ``build/handoff/breda_rfc`` of the checkout that runs it. Views,
parasitics and budgets are written from the final database, one corner a
session, with the functional constraints read without their port drivers.
The files are listed in the table below, where NAME is the level, CORNER
is slow, typical or fast, and MODE is func or shift.

==================================  =========  =================================  ==============================
File                                Levels     Content                            Written by
==================================  =========  =================================  ==============================
``NAME.gds``                        both       merged layout, SRAMs as empty      ``flow/common/merge_gds.py``,
                                               cells (section 9)                  ``flow/top/merge_gds.py``
``NAME.lef``                        both       abstract, slow corner              lane: ``flow/lane/abstract.tcl``,
                                                                                  top: ``flow/common/handoff.tcl``
``NAME_CORNER.lib``                 both       timing model with the clock        as the LEF
                                               tree path, minimum and maximum
``NAME_CORNER.spef``                both       parasitics of the final layout     ``flow/common/handoff.tcl``
``NAME.v``                          both       routed netlist without physical    final stage of the level
                                               cells
``NAME.MODE.sdc``                   both       constraints of each mode           copied from ``constraints/``
``NAME_budgets_CORNER.txt``         both       worst slack inside the level of    ``flow/common/handoff.tcl``
                                               each port (section 5)
``rfc_lane_clock_latency.txt``      lane       the lane tree's published          ``flow/lane/abstract.tcl``
                                               latency (section 4.2)
``SHA256SUMS``                      both       hash of every file of the folder   ``flow/handoff.mk``
==================================  =========  =================================  ==============================

``make handoff`` also copies the flat timing of the last ``make signoff``
in the same checkout into ``build/handoff/flat``. The reports link both
routed netlists with the parasitics that sign-off extracted and read the
top's constraints, in both modes at SS and FF. The target times nothing
itself, and it stops when a report is missing. The files are listed in the
table below, where MODE is func or shift and CORNER is slow or fast.

==========================  ===============================================  ============================
File                        Content                                          Written by
==========================  ===============================================  ============================
``MODE_CORNER.summary``     worst and total negative slack, setup and hold   ``scripts/flat_timing.tcl``
``MODE_CORNER.setup``       ten worst setup paths of each path group, with   ``scripts/flat_timing.tcl``
                            the clock paths expanded
``MODE_CORNER.hold``        ten worst hold paths of each path group, with    ``scripts/flat_timing.tcl``
                            the clock paths expanded
``paths_MODE_CORNER.txt``   worst setup and hold paths by class (lane        ``scripts/flat_paths.tcl``
                            boundary, SRAMs, top ports, inside one level)
``SHA256SUMS``              hash of every file of the folder                 ``flow/handoff.mk``
==========================  ===============================================  ============================

The corners of the views are given in the table below, as the Liberty
views of run 42 state them.

=======  ======  =======  ===========
CORNER   Name    Supply   Temperature
=======  ======  =======  ===========
slow     SS      0.63 V   100 C
typical  TT      0.70 V   25 C
fast     FF      0.77 V   0 C
=======  ======  =======  ===========

The layouts of run 42 are identified by the hashes of their GDS files, of
which the first 16 digits are given in the table below. ``SHA256SUMS``
holds the full hashes of every view. The lane's GDS differs from that of
run 38 only in the dates that the merge writes into it, so its hash
changed with an equal layout.

=========  ====================
Level      GDS hash (run 42)
=========  ====================
rfc_lane   ``1197f362b4977529``
breda_rfc  ``88e0c79b98f02255``
=========  ====================

3 Physical
----------

3.1 Outlines
~~~~~~~~~~~~

The block is a rectangle with its four lanes flush with its west and east
edges and the spine between them. Its outline and the places of the lanes
are given in the table below, in um, as the routed DEF of run 42 gives
them. A lane's place is the lower left corner of its outline as placed.

=====================  ===========================  ===========
Item                   Place or size                Orientation
=====================  ===========================  ===========
``breda_rfc`` die      246.564 x 232.47
``breda_rfc`` core     246.564 x 228.15
``rfc_lane`` die       80.676 x 109.08
Spine                  85.16 wide from x = 80.702
Channel between lanes  9.768 high on either side
``u_lane0``            (0, 121.152)                 R0
``u_lane1``            (165.888, 121.152)           MY
``u_lane2``            (0, 2.304)                   R0
``u_lane3``            (165.888, 2.304)             MY
=====================  ===========================  ===========

3.2 Pins
~~~~~~~~

The pins of each level are given in the table below, as the LEF views of
run 42 place them. Spans are in um along the edge. The east lanes are
mirrored, and every lane's pins face the spine.

=========  =====  ====================================  =====  ===============  =====================
Level      Edge   Ports                                 Pins   Layers           Span
=========  =====  ====================================  =====  ===============  =====================
breda_rfc  west   ``smp_*``                             195    M4 98, M6 97     y 113.232 to 119.376
breda_rfc  north  ``reg_*``                             75     M5 38, M7 37     x 81.996 to 122.028
breda_rfc  north  ``clk``                               1      M5               x 123.276
breda_rfc  north  ``rst_n``, ``por_n``, ``scan_*``      43     M5 22, M7 21     x 124.764 to 164.412
breda_rfc  south  ``axi_*``                             226    M5 113, M7 113   x 81.9 to 164.688
breda_rfc  none   ``VDD``, ``VSS``                             M9               straps (section 7.1)
rfc_lane   east   every signal port                     317    M4 159, M6 158   y 1.104 to 107.82
rfc_lane   none   ``VDD``, ``VSS``                             M6               straps (section 7.1)
=========  =====  ====================================  =====  ===============  =====================

The sample stream enters in the west channel between the two west lanes,
because the top has no horizontal signal layer over the lanes.

3.3 Layers above M6
~~~~~~~~~~~~~~~~~~~

The lane uses M1 to M6 alone, and its abstract blocks those layers over
the whole lane. The top's use of the layers above is given in the table
below, from the routed DEF of run 42.

=====  ==========  ========================================================
Layer  Direction   Use at the top
=====  ==========  ========================================================
M7     vertical    signals, 28,602.4 um of wire, the only signal layer over
                   the lanes, and the landing pads of the stacked vias onto
                   the lanes' M6 supply pins. No supply strap.
M8     horizontal  supply straps over the whole die (section 7.1). No
                   signal wire.
M9     vertical    supply straps over the whole die (section 7.1), which
                   are the block's supply pins. No signal wire.
=====  ==========  ========================================================

The top's abstract blocks every layer from M1 to M9 over the whole
outline. The chip may route no signal over the block, and its supply must
reach the block on the M9 straps.

4 Clocking
----------

4.1 Insertion and skew
~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the centre of the north edge, where a trunk buffer sits
under the pin. The trunk runs south in the centre channel and branches to
one point beside each lane's clock pin (BREDA-RFC Implementation, section
5.1). The constraints drive every input, ``clk`` included, from a BUFx2
and load every output with 4.0 fF. The chip must drive ``clk`` at least
as strongly as that buffer. The clock figures of the block are given
in the table below. The first three rows are the project's own checks on
both routed netlists with sign-off's parasitics, at SS, and they count the
driving BUFx2. The others are sign-off's clock check of the top.

==================================================  ========  ===============
Figure                                              Limit     Run 42
==================================================  ========  ===============
Insertion, ``clk`` pin to the latest sink, flat     595 ps    418.6 ps
Insertion to the earliest sink (a lane SRAM), flat            351.5 ps
Skew over the flat design                           100 ps    67.1 ps
Mean arrival at the top's registers, SS, TT, FF               373.9, 279.7,
                                                              225.5 ps
Skew of the top's registers, SS                               24.5 ps
Port registers from the mean arrival, SS            47.2 ps   16.0 ps
Clock slew at the top's registers, TT               60 ps     23.4 ps
==================================================  ========  ===============

The Liberty views of the top carry the minimum and maximum clock tree
path from the ``clk`` pin, and a chip-level analysis on them counts the
block's insertion. Because every port budget counts from the mean arrival
at the block's registers (section 5), the chip's flops that talk to the
block's ports should be clocked at that mean arrival.

4.2 Lane latency and the top's balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane publishes the latency of its tree from its clock pin, measured
with a sharp edge at the pin and extracted wires. The top balances its own
clock groups to the latency at each lane's clock pin plus the lane's
published register mean, at SS and at FF (BREDA-RFC Implementation,
section 5.1). The published latency of run 42, equal to that of run 38,
is given in the table below, in ps.

======  =============  ==============  =============  ==================
Corner  Register mean  First register  Last register  Earliest SRAM pin
======  =============  ==============  =============  ==================
SS      192.4          171.4           199.4          155.5
TT      144.1          128.6           150.1          118.7
FF      117.1          104.5           123.0          97.7
======  =============  ==============  =============  ==================

The top's groups after the ECO stage's balance on extracted parasitics
are given in the table below, as mean latencies in ps from the ``clk``
pin, midway between early and late. A lane's row is its clock pin, which
the published latency then follows.

================================  =================  =================
Group                             SS (run 42)        FF (run 42)
================================  =================  =================
Lane clock pins, four             165.5 to 168.3     100.0 to 102.2
Strip registers, four groups      374.9 to 387.9     218.7 to 225.1
Spine registers                   375.0              214.7
Spine SRAM clock pins             343.9              201.8
================================  =================  =================

4.3 SRAM early clock
~~~~~~~~~~~~~~~~~~~~

The SRAMs' timing views are typical only, and their hold of 50 ps applies
unchanged at FF. The SRAM clock pins of both levels are therefore clocked
ahead of their registers. In a lane the tree builder is asked for the SRAM
pins 40 ps ahead of the register mean at SS, and the earliest SRAM pin of
the published latency (section 4.2) shows where they ended. At the top the
spine SRAMs' group is balanced to arrive 25 ps ahead of the other groups
at SS. The
earliest sink of the flat design is a lane SRAM's clock pin for this
reason, and the flat skew of section 4.1 runs from it to a top register.

5 Port budgets
--------------

5.1 Top
~~~~~~~

The top's budgets are the specification's, as the two SDCs and the top's
sign-off limits hold them. Each input and output delay counts from the
mean clock arrival at the block's registers, with a minimum of 0 outside,
and the clock has 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.
The budgets outside the block in both modes, and the worst slack left
inside the block in the functional mode from the budget files of run 42,
are given in the table below in ps.

=====================  ==========  ========  ===============  ===============
Interface              Functional  Shift     Setup slack      Hold slack
                       outside     outside   inside, SS       inside, FF
                                             (run 42)         (run 42)
=====================  ==========  ========  ===============  ===============
``smp_*``              380         3,000     +67.9            +19.7
``axi_*``              470         3,000     +73.6            +11.7
``reg_*``              500         3,000     +48.1            +20.5
``scan_in/out``        283         3,000     +135.1           +29.2
``rst_n``, ``por_n``   943         943       +853.8           not checked
``scan_en``            held at 0   held at   none             none
                                   1
=====================  ==========  ========  ===============  ===============

The resets' figure is a maximum delay from the pin, with clock latency
ignored. Their hold is not checked because their release is synchronized
again inside. ``scan_en`` is held constant in each mode, and its switching
is not timed.

The budget files give every port at each corner, the typical corner
included, against the same outside budgets.

5.2 Lane
~~~~~~~~

Every lane port is registered on both sides of the boundary. The top's
side of each path takes 377 ps of the period, and the top guarantees
50 ps of hold at the lane's inputs, so that the lane needs no hold
buffers at its ports (BREDA-RFC Implementation, section 6.2). Every lane
instance shares the same budgets. They are given in the table below in
ps, with the worst slack left inside the lane from its budget files of
run 42, which are equal to those of run 38.

==================  =========  =========  ============  ============
Ports               Max delay  Min delay  Setup slack   Hold slack
                                          inside, SS    inside, FF
                                          (run 42)      (run 42)
==================  =========  =========  ============  ============
Inputs              377        50         +356.7        +24.9
Outputs             377        0          +295.4        +29.1
Shift, inputs       3,000      50
Shift, outputs      3,000      0
==================  =========  =========  ============  ============

The inputs are ``in_*``, ``lim_*``, ``cfg_thresh``, ``out_ready``,
``hdr_ready``, ``rst_n`` and ``scan_in``, and the outputs ``in_ready``,
``out_*``, ``hdr_*`` and ``scan_out``. ``scan_en`` is held constant in each
mode, as at the top.

The two budgets are planning figures, and the top does not hold to them
everywhere. In run 39, on the layout of run 38, the top's side delivered as
little as 30.8 ps of hold at a lane input at FF, measured from the lane's
own budget reference, where the lane's sign-off assumes 50 ps. That figure
was not measured again on the top of run 42. In run 42 the top's side of
the lane output ``out_valid`` takes 618.7 ps of data at SS where its share
is 377 ps. The boundary is timed in full by the top's sign-off, which reads
the lane's timing views and not its budgets, and by flat timing. The worst
flat boundary paths of run 42 have +14.3 ps of hold at FF, into a lane's
``thresholds`` register, and +103.5 ps of setup at SS, from a lane's
``out_valid`` into the strip's word buffers. A lane rebuilt against the
same budgets must therefore be timed at the top again before it replaces
these views.

6 Resets
--------

The block has two active-low resets, both asynchronous to ``clk``.
``por_n`` is the power-on reset and resets every flop, the AXI master's
drain state and STATUS.LOST included. ``rst_n`` is the warm reset, which
the block takes while the NoC keeps running, because the AXI master drains
before the units are reset. At power-up ``rst_n`` may be high or low while
``por_n`` is low, and the block leaves reset after the later of the two
rises. The events at the ports are summarized in the table below, with the
section of BREDA-RFC Interface that defines each.

==================  ===================================================  =======
Event               At the ports                                         Section
==================  ===================================================  =======
Power-up            ``por_n`` low for at least 8 cycles with ``clk``     5.1
                    running, together with the NoC's reset
``por_n`` falls     ``smp_ready`` and ``reg_ack`` fall on the second     5.1
                    rising edge, and the units enter reset on the third
``rst_n`` falls     ``smp_ready`` and ``reg_ack`` fall on the third      5.2
                    rising edge, or the fourth where the fall meets the
                    first synchronizer flop's setup window. The AXI
                    master drains from the fourth edge.
Release             at most 12 cycles after the later rise of ``rst_n``  5.2
                    and ``por_n``, or after the end of the drain
After the release   both maps are cleared in 2,048 cycles before         5.2
                    ``smp_ready`` rises. A register request is
                    acknowledged from the first cycle.
==================  ===================================================  =======

A beat or register request can still complete on the edges before the
ready outputs fall, and it is lost with the blocks in flight. Where a
reset meets other traffic, the outcome is given in the interface's
section 5.3.

During the drain the memory NoC sees the write channel finish what it
started. A valid address or write beat holds until its handshake, every
burst whose address was asserted is completed with its missing beats sent
under zero strobes, every outstanding response is taken, and no new burst
starts. The headers of blocks not yet written are dropped and STATUS.LOST
is set (BREDA-RFC Interface, section 5.2). Two rules follow for the chip:

- The release waits for the drain, so the NoC must keep accepting writes
  and returning responses while ``rst_n`` is low.
- ``por_n`` must fall only with the NoC's reset, because it resets the AXI
  master at once and abandons any burst in flight.

7 Power
-------

7.1 Grid and bumps
~~~~~~~~~~~~~~~~~~

Both levels carry M1 and M2 rails along the cell rows. Above them the lane
has an M5 and M6 mesh, whose M6 straps are its supply pins, and the top
has an M5 mesh in the spine and channels and M8 and M9 straps over the
whole die. Each lane's M6 pins join the top's M9 straps through stacked
vias. The straps of the routed DEFs of run 42 are given in the table
below, in um, with the centre line of the first strap of each rail.

=====  =====  ==========  =====  =====  ============  =============
Level  Layer  Direction   Width  Pitch  Straps, VDD   First, VDD
                                        and VSS       and VSS
=====  =====  ==========  =====  =====  ============  =============
lane   M5     vertical    0.216  2.688  29, 29        x 2.568, 2.28
lane   M6     horizontal  0.288  5.376  20, 20        y 2.124, 1.74
top    M5     vertical    0.216  2.688  92, 92        x 1.488, 1.2
top    M8     horizontal  2.0    7.2    31, 32        y 7.76, 4.16
top    M9     vertical    2.0    7.2    34, 34        x 5.6, 2.0
=====  =====  ==========  =====  =====  ============  =============

Sign-off feeds the top from a square array of bumps over the whole die,
with the two rails in a checkerboard. Each pad feeds the M9 straps of its
rail that lie under it, at points 4 um apart along each strap. The array
is given in the table below, as ``flow/top/bumps.py`` wrote it from the
routed DEF of run 42 into the ``[power]`` table of the top's sign-off
configuration.

=========================  ==================================
Item                       Run 42
=========================  ==================================
Pitch, both directions     28.8 um
Pad                        16 um
Columns                    9, at x = 3.8 + 28.8 n um
Rows                       7, at y = 29.835 + 28.8 m um
Bumps                      31 VDD, 32 VSS
Centre bump                VDD, at (119.0, 116.235)
Feed points                236 VDD, 256 VSS
=========================  ==================================

The static drop below rests on these feed points as ideal supplies. A chip
that feeds the block otherwise must show the same drop at the M9 straps,
and the drop of the chip's own grid and package above them is outside the
block's share.

7.2 Static drop
~~~~~~~~~~~~~~~

The requirement of 3% a rail is shared out as 1.0% inside a lane, from its
M6 pins, and 2.0% at the top, from the bump feed points to the lane pins,
since the two add. Sign-off takes the drop at the workload's power of
section 7.3 at the typical corner, and the percentages are of its 0.70 V.
The drop of run 42 is given in the table below.

==================  =====  =================  =================
Level               Share  VDD (run 42)       VSS (run 42)
==================  =====  =================  =================
Lane                1.0%   0.26%, 1.8 mV      0.19%, 1.3 mV
Top                 2.0%   1.64%, 11.5 mV     1.44%, 10.1 mV
Lane and top added  3.0%   1.90%              1.62%
==================  =====  =================  =================

The top's worst drop lies at the pins of ``u_lane0`` for VDD and of
``u_lane2`` for VSS.

7.3 Power
~~~~~~~~~

Sign-off adds an assumed power to each SRAM instance, on top of what its
timing view states. The assumed power is that of the requirements and is
given in the table below.

======================  =========  ===========  ========
Master                  Level      Instances    Assumed
======================  =========  ===========  ========
``fakeregfile_128x64``  lane       4            2 mW
``fakeram_256x64``      lane       4            2 mW
``fakeram7_2048x39``    top        2            4 mW
``fakeram7_64x256``     top        1            3 mW
``fakeram7_256x32``     top        1            1.5 mW
======================  =========  ===========  ========

The power of the whole design is the top's sign-off run, at TT in the
functional mode at its period, with the activity of the testbench's
``workload`` run on the routed netlists. It counts each of the four lanes
with the power of the lane's own run. The parts are given in the table
below.

========================================  ===========
Part                                      Run 42
========================================  ===========
Lane, cells and its SRAMs' views          15.0 mW
Lane, with its assumed SRAM power         19.0 mW
Top, cells and its SRAMs' views           22.9 mW
Whole design, assumed SRAM power added    111.4 mW
Workload simulated                        9,812 ns
========================================  ===========

The figure rests on the assumed SRAM power and the SRAMs' typical views,
on activity from a simulation without cell delays, which leaves glitches
out, and on the lane's own run standing for each of the four lanes. It is
an estimate, and so is the drop of section 7.2.

8 Scan
------

The block has 20 scan chains, four in each lane and four of the top's own.
Every flop is on a chain but the four flops of the ``rst_n`` and ``por_n``
synchronizers, and every clock gate's test enable is tied to ``scan_en``.
Each stage inverts, so a chain's polarity follows its length. The chains
of run 42 are given in the table below, with the lengths and polarities
that its scan flush confirmed, where n is the lane (0 to 3).

=====================  =====================  ==========  ========
Chain                  ``scan_in`` and        Length      Polarity
                       ``scan_out`` bits
=====================  =====================  ==========  ========
Lane n, chains 0 to 2  [4n] to [4n+2]         1,522 each  true
Lane n, chain 3        [4n+3]                 1,521       inverted
Top, chains 16 to 18   [16] to [18]           1,377 each  inverted
Top, chain 19          [19]                   1,376       true
=====================  =====================  ==========  ========

``scan_en`` is 0 in the functional mode and 1 in the shift mode, and is
held constant in each. The shift mode runs ``clk`` at the shift period of
section 1 with the budgets of section 5.1, and its timing of run 42 is
given in the table below.

==========================================  ===========
Figure                                      Run 42
==========================================  ===========
Setup slack at SS, lane, sign-off           +6,746.3 ps
Setup slack at SS, top, sign-off            +793.5 ps
Hold slack at FF, flat                      +6.9 ps
==========================================  ===========

The block holds no memory test logic, and scan reaches no SRAM.

9 What the chip must add
------------------------

The SRAMs have no layout in this kit. All twelve SRAMs are empty cells in
both levels' GDS, named after their masters, and the chip must merge the
SRAM layouts into them. The instances are given in the table below.

=============================================================  ======================
Instance                                                       Master
=============================================================  ======================
``u_laneN/u_sample_ram.u_macro`` (N = 0 to 3)                  ``fakeregfile_128x64``
``u_laneN/u_coder.u_candidate_ram.u_macro`` (N = 0 to 3)       ``fakeram_256x64``
``u_drift_control.u_map_ram0.u_sram``                          ``fakeram7_2048x39``
``u_drift_control.u_map_ram1.u_sram``                          ``fakeram7_2048x39``
``u_block_writer.u_burst_stager.u_burst_ram.u_sram``           ``fakeram7_64x256``
``u_block_writer.u_header_stager.u_header_ram.u_sram``         ``fakeram7_256x32``
=============================================================  ======================

The top's DRC stands open on a tool row (README, section 3). Its deck
reads the lane SRAMs as the empty cells of the lane's GDS, so the M4
parts of the lane grid's vias onto their supply pins stand alone and
break M4.W.3. The lane's own DRC passes on the same shapes.
``make check-sram-pin-vias`` stands in for the row, and holds every M4
shape inside a lane SRAM to that SRAM's pins. The figures of run 42 are
given in the table below. The deck drew 120 of the top's 600 windows, and
``make drc-markers`` places all 216 markers inside the candidate SRAM of
``u_lane0`` (``u_lane0/u_coder.u_candidate_ram.u_macro``). No marker of
any rule that the deck judges lies outside a lane SRAM.

=============================================  ===========
Figure                                         Run 42
=============================================  ===========
M4.W.3 markers at the top, inside lane SRAMs   216
M4 shapes on ``fakeram_256x64`` pins           799, all
M4 shapes on ``fakeregfile_128x64`` pins       470, all
=============================================  ===========

Once the SRAM layouts are merged, the chip's DRC must cover the SRAMs'
outlines at both levels, where these vias land.

10 What was not run
-------------------

The checks that were not run, or ran in part, are given in the table
below. Each leaves a figure of this document as an estimate or a part of
the layout unchecked.

===============================  =============================================
Item                             What was done instead
===============================  =============================================
SRAM timing                      Typical-only views at every corner, with
                                 twice the OCV derate (10%) on the SRAM cells.
                                 Every slack through an SRAM is an estimate.
Extraction                       One set of rules for every corner. The SPEF
                                 files are equal at every corner but for the
                                 last digit of a few values.
DRC                              The deck ran on a sample of windows, 36 of 99
                                 in the lane and 120 of 600 at the top (run
                                 42). Markers in rules that stock blocks also
                                 break were not judged, 25,091 in 11 rules in
                                 the lane and 82,259 in 19 rules at the top.
LVS                              The kit has no LVS deck. The GDS's metal and
                                 vias were traced to the cells' pins and no
                                 device was extracted. The SRAMs were taken
                                 as their LEF pins.
Scan flush                       Zero delay, on renamed copies of the regular
                                 threshold cell models. The top's chain
                                 lengths come from the stitch report written
                                 before the clock tree stage stitched its
                                 chains again, which kept their lengths.
Scan capture                     Not timed, since ``scan_en`` is constant in
                                 each mode. Equivalence was proved with
                                 ``scan_en`` at 0 only.
Power activity                   Zero delay, without glitches (section 7.3).
===============================  =============================================
