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

Every measured figure below comes from run 43, the whole sign-off of
release 1.1, and from the views that ``make handoff`` then wrote in the same
checkout. Run 43 built both levels from their RTL on a fresh clone of
commit 6f65b24 with an empty build folder. Both levels were signed off in
that one run. The lane passed all 28 of its checks that apply and the top
all 29, the project's scripts in ``make signoff`` all passed, and the
pending list is empty. The testbench measured one block every 96 cycles,
and 398 cycles from the last input sample of a block to its first AXI
write beat.

Release 1.1 changes three things that the chip sees against release 1.0
(run 42). The lane's grid draws new via landings on the SRAMs' supply pins
(section 9). The lane's port budgets changed, and the top now holds to them
(section 5.2). The strip ends every lane output at one register beside the
lane's pins, which adds one cycle of latency (BREDA-RFC Specification,
section 10).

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
top's constraints, in both modes at SS and FF. The port budgets count from
the register that the top's own sign-off took as their reference, read
from the constraints that sign-off wrote for the same mode and corner, and
not from a mean over the registers of both levels. The target times nothing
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

The worst slacks of the flat summaries of run 43 are given in the table
below, in ps. No path has negative slack.

=====  ======  =======  =====
Mode   Corner  Setup    Hold
=====  ======  =======  =====
func   SS      +14.3    +23.0
func   FF      +186.6   +6.9
shift  SS      +855.7   +23.0
shift  FF      +898.6   +6.9
=====  ======  =======  =====

The corners of the views are given in the table below, as the Liberty
views of run 43 state them.

=======  ======  =======  ===========
CORNER   Name    Supply   Temperature
=======  ======  =======  ===========
slow     SS      0.63 V   100 C
typical  TT      0.70 V   25 C
fast     FF      0.77 V   0 C
=======  ======  =======  ===========

The layouts of run 43 are identified by the hashes of their GDS files, of
which the first 16 digits are given in the table below. ``SHA256SUMS``
holds the full hashes of every view.

=========  ====================
Level      GDS hash (run 43)
=========  ====================
rfc_lane   ``1dcf44fb03010fbf``
breda_rfc  ``cf6f1876bb6f06fa``
=========  ====================

3 Physical
----------

3.1 Outlines
~~~~~~~~~~~~

The block is a rectangle with its four lanes flush with its west and east
edges and the spine between them. Its outline and the places of the lanes
are given in the table below, in um, as the routed DEF of run 43 gives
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
run 43 place them. Spans are in um along the edge. The east lanes are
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
below, from the routed DEF of run 43.

=====  ==========  ========================================================
Layer  Direction   Use at the top
=====  ==========  ========================================================
M7     vertical    signals, 28,612.4 um of wire, the only signal layer over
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
Figure                                              Limit     Run 43
==================================================  ========  ===============
Insertion, ``clk`` pin to the latest sink, flat     595 ps    409.6 ps
Insertion to the earliest sink (a lane SRAM), flat            337.1 ps
Skew over the flat design                           100 ps    72.5 ps
Mean arrival at the top's registers, SS, TT, FF               356.1, 266.0,
                                                              214.3 ps
Skew of the top's registers, SS                               38.2 ps
Port registers from the mean arrival, SS            47.2 ps   24.5 ps
Clock slew at the top's registers, TT               60 ps     23.0 ps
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
section 5.1). The published latency of run 43 is given in the table
below, in ps.

======  =============  ==============  =============  ==================
Corner  Register mean  First register  Last register  Earliest SRAM pin
======  =============  ==============  =============  ==================
SS      179.3          157.0           188.3          145.9
TT      134.2          116.8           141.1          111.7
FF      109.1          94.5            115.3          92.6
======  =============  ==============  =============  ==================

The top's groups after the ECO stage's balance on extracted parasitics
are given in the table below, as mean latencies in ps from the ``clk``
pin, midway between early and late. A lane's row is its clock pin, which
the published latency then follows.

================================  =================  =================
Group                             SS (run 43)        FF (run 43)
================================  =================  =================
Lane clock pins, four             164.3 to 170.7     99.5 to 104.3
Strip registers, four groups      353.9 to 370.5     206.5 to 215.3
Spine registers                   358.8              205.8
Spine SRAM clock pins             338.0              197.8
================================  =================  =================

4.3 SRAM early clock
~~~~~~~~~~~~~~~~~~~~

The SRAMs' timing views are typical only, and their hold of 50 ps applies
unchanged at FF. The SRAM clock pins of both levels are therefore clocked
ahead of their registers. In a lane the tree builder is asked for the SRAM
pins 40 ps ahead of the register mean at SS, and the earliest SRAM pin of
the published latency (section 4.2) shows where they ended. At the top the
spine SRAMs' group is balanced to arrive 25 ps ahead of the other groups
at SS. The earliest sink of the flat design is a lane SRAM's clock pin for
this reason, and the flat skew of section 4.1 runs from it to a top
register.

5 Port budgets
--------------

5.1 Top
~~~~~~~

The top's budgets are the specification's, as the two SDCs and the top's
sign-off limits hold them. Each input and output delay counts from the
mean clock arrival at the block's registers, with a minimum of 0 outside,
and the clock has 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.
The budgets outside the block in both modes, and the worst slack left
inside the block in the functional mode from the budget files of run 43,
are given in the table below in ps.

=====================  ==========  ========  ===============  ===============
Interface              Functional  Shift     Setup slack      Hold slack
                       outside     outside   inside, SS       inside, FF
                                             (run 43)         (run 43)
=====================  ==========  ========  ===============  ===============
``smp_*``              380         3,000     +131.2           +20.4
``axi_*``              470         3,000     +62.0            +18.1
``reg_*``              500         3,000     +24.9            +6.7
``scan_in/out``        283         3,000     +134.7           +40.3
``rst_n``, ``por_n``   943         943       +860.3           not checked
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

Every lane port but the scan ports is registered on both sides of the
boundary. The strip ends every lane output at one register beside the
lane's pins. The top's placement moves these registers, the gates between
them and the pins, and the buffers and inverters ahead of each lane input
to the lane's pins (2,045 cells in run 43). The top's side of each path
takes 377 ps of the period. The top guarantees 10 ps of hold at the lane's
inputs from the lane's budget reference, and the lane pads the rest of its
input hold itself. The lane holds every output until 20 ps after the
reference (a minimum output delay of -20 ps), because the strip's registers
stand next to the pins. The scan ports run straight to the top's scan
ports, so their budget is the top's scan budget plus the top's route
(BREDA-RFC Implementation, section 6.2). Every lane instance shares the
same budgets. They are given in the table below in ps, with the worst slack
left inside the lane from its budget files of run 43.

==========================  =========  =========  ============  ============
Ports                       Max delay  Min delay  Setup slack   Hold slack
                                                  inside, SS    inside, FF
                                                  (run 43)      (run 43)
==========================  =========  =========  ============  ============
Inputs                      377        10         +341.3        +8.2
Outputs                     377        -20        +345.6        +12.8
``scan_in``                 680        10         +88.7         +4.3
``scan_out``                640        -20        +93.6         +18.5
Shift, every port but scan  3,000      10, -20
Shift, scan ports           3,700      10, -20
==========================  =========  =========  ============  ============

The inputs are ``in_*``, ``lim_*``, ``cfg_thresh``, ``out_ready``,
``hdr_ready`` and ``rst_n``, and the outputs ``in_ready``, ``out_*`` and
``hdr_*``. ``scan_en`` is held constant in each mode, as at the top.

The top holds to these budgets. ``make check-lane-budgets`` times the
routed top with the lane's timing views and sign-off's parasitics, in both
modes at SS and FF, and measures the top's side of every lane pin from the
lane's budget reference, which is the lane's clock pin plus the register
mean that the lane publishes (section 4.2). In run 43 all 844 input pins
and 412 output pins of the four lanes passed in both modes at both corners.
The clock and ``scan_en``, which have no budget, and ``out_last``, which
reaches no top register in the routed top, are not measured. The margin
left in the functional mode at the pin of least margin of each lane is
given in the table below, in ps. It is the share less the top's side for
setup, the arrival less the 10 ps guarantee for input hold, and the 20 ps
that the lane holds its outputs less the top's need for output hold. Scan
pins are counted against their own budgets.

===========  ===========  ==========  ============  ============  ============
Lane         Input setup  Input hold  Output setup  Output hold   Output hold
             SS           FF          SS            SS            FF
===========  ===========  ==========  ============  ============  ============
``u_lane0``  118.8        20.9        59.4          25.2          29.0
``u_lane1``  159.2        27.0        280.4         32.6          30.1
``u_lane2``  64.6         20.1        67.7          31.7          28.7
``u_lane3``  0.1          31.7        86.1          25.8          25.1
===========  ===========  ==========  ============  ============  ============

Note that ``lim_valid`` of ``u_lane3`` arrives 376.9 ps after the reference
at SS against its share of 377 ps, so the top holds to this budget with
only 0.1 ps in hand. Its strip register is not among the cells that
placement moves to the pins. The next pin, ``lim_zero`` of the same lane,
leaves 39.5 ps. The earliest input at FF arrives 30.1 ps after the
reference (``out_ready`` of ``u_lane2``), and no lane output needs to hold
later than 5.1 ps before the reference (``out_data[62]`` of ``u_lane3`` at
FF). The scan pins use at most 615.4 of 680 ps (``scan_in[2]`` of
``u_lane2``) and 572.3 of 640 ps (``scan_out[0]`` of ``u_lane2``) at SS. In
the shift mode the hold figures are those of the functional mode, and
every setup margin is at least 367.6 ps.

The boundary is also timed in full by the top's sign-off, which reads the
lane's timing views, and by flat timing. The worst flat boundary paths of
run 43 have +393.5 ps of setup at SS, from the strip's ``lim_valid``
register into ``u_lane3``, and +28.1 ps of hold at FF, from
``out_data[36]`` of ``u_lane3`` into its strip register. Because
``make signoff`` runs ``check-lane-budgets``, a changed top or a rebuilt
lane is held to the same budgets.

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
vias. The straps of the routed DEFs of run 43 are given in the table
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
routed DEF of run 43. The ``[power]`` table of the top's sign-off
configuration holds the same points, which ``make signoff`` compares.

=========================  ==================================
Item                       Run 43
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
The drop of run 43 is given in the table below.

==================  =====  =================  =================
Level               Share  VDD (run 43)       VSS (run 43)
==================  =====  =================  =================
Lane                1.0%   0.195%, 1.36 mV    0.200%, 1.4 mV
Top                 2.0%   1.640%, 11.5 mV    1.437%, 10.1 mV
Lane and top added  3.0%   1.835%             1.636%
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
Part                                      Run 43
========================================  ===========
Lane, cells and its SRAMs' views          15.0 mW
Lane, with its assumed SRAM power         19.0 mW
Top, cells and its SRAMs' views           23.6 mW
Whole design, assumed SRAM power added    112.0 mW
Workload simulated                        9,813 ns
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
of run 43 are given in the table below, where n is the lane (0 to 3), with
the lengths and polarities that its scan flush traced through the routed
netlists and then confirmed. Every traced length equals that of the stitch
report.

=====================  =====================  ==========  ========
Chain                  ``scan_in`` and        Length      Polarity
                       ``scan_out`` bits
=====================  =====================  ==========  ========
Lane n, chains 0 to 2  [4n] to [4n+2]         1,522 each  true
Lane n, chain 3        [4n+3]                 1,521       inverted
Top, chains 16 to 18   [16] to [18]           1,475 each  inverted
Top, chain 19          [19]                   1,474       true
=====================  =====================  ==========  ========

``scan_en`` is 0 in the functional mode and 1 in the shift mode, and is
held constant in each. The shift mode runs ``clk`` at the shift period of
section 1 with the budgets of section 5.1, and its timing of run 43 is
given in the table below.

==========================================  ===========
Figure                                      Run 43
==========================================  ===========
Setup slack at SS, lane, sign-off           +6,109.2 ps
Setup slack at SS, top, sign-off            +855.7 ps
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

The lane's M5 straps join the 96 nm tall M4 supply pins of both lane
SRAMs through one V4 cut of 216 x 24 nm with 24 nm of M4 above and below
it. Each landing is 216 x 72 nm and lies 12 nm inside either edge of the
pin, because rule M4.W.3 forbids an M4 height that is an even multiple of
24 nm (BREDA-RFC Implementation, section 4). The top's grid lands on its
own SRAMs' pins in the same way. The routed DEFs of run 43 hold 924 such
landings in the lane and 8,521 at the top.

In run 42 the landings were as tall as the pins. The top's deck reads the
lane SRAMs as the empty cells of the lane's GDS, so those landings stood
alone there and broke M4.W.3. In run 43 the top's DRC found no marker in
any rule that it judges, and its 120 windows of 600 again covered the
candidate SRAM of ``u_lane0``, where all the markers of run 42 lay. The
pending list is empty. ``make check-sram-pin-vias`` still holds every M4
shape inside a lane SRAM to that SRAM's pins. The figures are given in the
table below.

=============================================  ===========  ===========
Figure                                         Run 42       Run 43
=============================================  ===========  ===========
M4 landing on an SRAM pin                      216 x 96 nm  216 x 72 nm
M4.W.3 markers at the top, inside lane SRAMs   216          0
M4 shapes on ``fakeram_256x64`` pins           799, all     799, all
M4 shapes on ``fakeregfile_128x64`` pins       470, all     470, all
=============================================  ===========  ===========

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
                                 43). Markers in rules that stock blocks also
                                 break were not judged, 25,114 in 10 rules in
                                 the lane and 80,870 in 19 rules at the top.
LVS                              The kit has no LVS deck. The GDS's metal and
                                 vias were traced to the cells' pins and no
                                 device was extracted. The SRAMs were taken
                                 as their LEF pins.
Scan flush                       Zero delay, on renamed copies of the regular
                                 threshold cell models. The chain lengths
                                 are traced through the routed netlists, so
                                 the flush does not rest on the stitch
                                 reports.
Scan capture                     Not timed, since ``scan_en`` is constant in
                                 each mode. Equivalence was proved with
                                 ``scan_en`` at 0 only.
Power activity                   Zero delay, without glitches (section 7.3).
===============================  =============================================

11 Write response latency
-------------------------

The AXI master keeps at most OUTSTANDING bursts waiting for a response
(AXI_CTRL bits 7:4, 1 to 15, where 0 acts as 1, reset value 8). A block
writes its payload as one burst of 1 to 15 beats, or as two where its slot
crosses a 4 KB boundary and the payload reaches past it. Its header is a
one-beat burst of its own, and its address is issued only after the
response of the block's last payload burst. Payload and header bursts both
count against OUTSTANDING, so a block holds one place from its payload's
address to its header's response. The NoC's response latency R is counted
here from the edge that takes a burst's last W beat to the edge that takes
its response.

A block holds its place for about 2.2R + 64 cycles, and the input is
accepted at full rate while OUTSTANDING places cover that time, one block
every 96 cycles at the 8K60 grade and every 48 cycles at the 8K120 grade.
The constant is larger than the plan's 16 to 31 cycles because the
payload's address is issued when the writer takes the block's header,
before its words leave the lane. Its beats then follow at two cycles a beat
from the lane (one 64-bit word a cycle) or at two beats in five cycles from
the burst SRAM, so a full payload takes 30 to 38 cycles to its last beat,
and the header's beat can wait behind payload beats. The factor holds 2R
for the payload and header, up to 0.06R for the second burst of a split
slot (one block in 17 at most), and the cycles in which a freed place waits
for the next block's header to be taken.

The largest R at which the input keeps its full rate is given in the table
below for each OUTSTANDING value. These figures are derived, not simulated
by the testbench, because its run options set neither the response
latency nor AXI_CTRL, and its throughput runs answer after 4 cycles. A
simulation outside sign-off (``make axi-latency``, run 53), on a copy of
the testbench patched to take the response delay and AXI_CTRL as run
options, kept the full rate at the workload with 0 to 18 cycles more R
than the table gives at every value of the 8K120 grade, and with 4 to 27
cycles more at eight values of the 8K60 grade. At OUTSTANDING 1, 2, 3, 6,
7, 10 and 11 of the 8K60 grade it showed the full rate only up to an R 1
to 38 cycles below the table's, because above that at least 20 blocks miss
the latency bound and the testbench stops at its 20th error before it
measures the interval (at 11 the output interval itself misses).

===========  ===================  ====================
OUTSTANDING  R, 8K60 (96 cycles)  R, 8K120 (48 cycles)
===========  ===================  ====================
1            14                   none
2            58                   14
3            101                  36
4            145                  58
5            189                  80
6            232                  101
7            276                  123
8 (reset)    320                  145
9            363                  167
10           407                  189
11           450                  210
12           494                  232
13           538                  254
14           581                  276
15           625                  298
===========  ===================  ====================

The 8K120 grade's throughput of one block every 48 cycles therefore holds
with the reset value for a NoC that answers within 145 cycles, and with
OUTSTANDING = 15 within 298 cycles. A NoC that answers in 200 cycles needs
OUTSTANDING = 11 or more at that grade. Near these limits the first beat of
a block can wait for a place, so the latency bound of the specification
holds only with some margin below them.
