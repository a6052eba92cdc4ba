.. ============================================================================
.. integration.rst : placing BREDA-RFC in the SoC
.. ============================================================================

BREDA-RFC Integration
=====================

1 Design
--------

BREDA-RFC is delivered as one hard block, ``breda_rfc``, which holds four
instances of the hardened lane ``rfc_lane`` and twelve SRAMs. Release 2.0
hands the block over in two grades, which differ in the samples that a lane
codes a cycle (BREDA-RFC Implementation, section 13). The 8K60 grade takes
one sample a lane cycle and one block every 96 cycles. The 8K120 grade
takes two, and one block every 48 cycles, which is the rate of the
requirements (8K at 120 frames a second). Both grades keep the same module,
instance, port and macro names, so the chip places one grade of
``breda_rfc`` and never both. The lane's own views are handed over as well,
because the block's netlist instantiates the lane and a flat analysis of
the block needs the lane's netlist and parasitics. The block runs on one
clock, ``clk``, at 943 ps in the functional mode and at 10,000 ps (100 MHz)
in the scan shift mode. Its ports and their behaviour are given in
BREDA-RFC Interface, section 1, and its floorplan, grid and clock plan in
BREDA-RFC Implementation, sections 2 to 5 and 13.

Every measured figure below comes from run 60, the whole sign-off of
release 2.0, and from the views that ``make handoff`` then wrote in the same
checkout for each grade. Run 60 built both grades from their RTL, side by
side, on a fresh clone of commit cc00a77. All four levels were signed off
in that one run. The results are given in the table below.

===================================  ===============  ===============
Figure                               8K60 (run 60)    8K120 (run 60)
===================================  ===============  ===============
Lane sign-off                        PASS, 28 checks  PASS, 28 checks
Top sign-off                         PASS, 29 checks  PASS, 29 checks
Own checks of ``make signoff``       passed           passed
Cycles a block, testbench            96 cycles        48 cycles
Last input sample to first AXI beat  398 cycles       206 cycles
Die area, top                        57,319 um2       63,872 um2
Setup slack at SS, top               +14.8 ps         +29.8 ps
Hold slack at FF, top                +9.9 ps          +8.3 ps
===================================  ===============  ===============

The 8K60 lane did not change since run 54, and every one of its rows in
``runs/signoff.csv`` is equal to the figure of run 60.

Release 2.1 adds one register to the top of both grades as an ECO, and
its ECO tops' figures come from run 62 (section 12). Release 3.0 is a new
layout of both grades with a changed register port and spare cells at
every level (section 13). Release 2.0 changes
the following for the chip against release 1.1 (run 43):

- The 8K120 grade is new. Its lane and its top are wider (section 3.1), and
  its lane publishes its own clock latency (section 4.2).
- At the 8K60 grade the RTL, the constraints, the outline, the pins and the
  budgets are those of release 1.1, and the netlists of both levels were
  proved equal to release 1.1's RTL (run 46). The top's layout is new. Its
  placement puts the registers that drive lane inputs, the credit logic and
  the clock gates beside the pins that they serve (runs 50 and 55), and its
  detailed route starts at M2 (run 54), so its GDS, timing and drop differ
  from release 1.1.

2 Views
-------

``make handoff`` writes each level's views into ``build/handoff/rfc_lane``
and ``build/handoff/breda_rfc`` of the checkout that runs it, and ``make
GRADE=8k120 handoff`` writes those of the 8K120 grade into
``build/8k120/handoff``. Both grades have the same files under the same
names. Views, parasitics and budgets are written from the final database,
one corner a session, with the functional constraints read without their
port drivers.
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
in the same checkout into the ``flat`` folder of the grade. The reports
link both routed netlists with the parasitics that sign-off extracted and
read the top's constraints, in both modes at SS and FF. The port budgets count from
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

The worst slacks of the flat summaries of run 60 are given in the table
below, in ps. No path has negative slack.

=====  ======  ===========  ==========  ============  ===========
Mode   Corner  Setup, 8K60  Hold, 8K60  Setup, 8K120  Hold, 8K120
=====  ======  ===========  ==========  ============  ===========
func   SS      +14.9        +23.0       +29.7         +23.4
func   FF      +193.6       +6.9        +192.7        +6.9
shift  SS      +855.2       +23.0       +808.1        +23.4
shift  FF      +898.6       +6.9        +876.9        +6.9
=====  ======  ===========  ==========  ============  ===========

The corners of the views are given in the table below, as the Liberty
views of run 60 state them. They are the same at both grades.

=======  ======  =======  ===========
CORNER   Name    Supply   Temperature
=======  ======  =======  ===========
slow     SS      0.63 V   100 C
typical  TT      0.70 V   25 C
fast     FF      0.77 V   0 C
=======  ======  =======  ===========

The layouts of run 60 are identified by the hashes of their GDS files, of
which the first 16 digits are given in the table below. ``SHA256SUMS``
holds the full hashes of every view.

=========  ====================  ====================
Level      8K60 (run 60)         8K120 (run 60)
=========  ====================  ====================
rfc_lane   ``a0633ac0f0094ed4``  ``8b128cd3dc66e834``
breda_rfc  ``0f0bbb58b63e135e``  ``fb4de3e44ae3b470``
=========  ====================  ====================

3 Physical
----------

3.1 Outlines
~~~~~~~~~~~~

The block is a rectangle with its four lanes flush with its west and east
edges and the spine between them. The 8K120 lane is wider at its outer
(SRAM) edge, and the spine, the heights and the channels are the same at
both grades. The outlines and the places of the lanes are given in the
table below, in um, as sign-off's report and the routed DEF of run 60 give
them. A lane's place is the lower left corner of its outline as placed.

=====================  ===========================  ===========================  ===========
Item                   8K60                         8K120                        Orientation
=====================  ===========================  ===========================  ===========
``breda_rfc`` die      246.564 x 232.47             274.752 x 232.47
``breda_rfc`` core     246.564 x 228.15                     274.752 x 228.15
``rfc_lane`` die       80.676 x 109.08              94.77 x 109.08
Spine                  85.16 wide from x = 80.702   85.16 wide from x = 94.796
Channel between lanes  9.768 high on either side    9.768 high on either side
``u_lane0``            (0, 121.152)                 (0, 121.152)                 R0
``u_lane1``            (165.888, 121.152)           (179.982, 121.152)           MY
``u_lane2``            (0, 2.304)                   (0, 2.304)                   R0
``u_lane3``            (165.888, 2.304)             (179.982, 2.304)             MY
=====================  ===========================  ===========================  ===========

3.2 Pins
~~~~~~~~

The pins of each level are given in the table below, as the LEF views of
run 60 place them. Spans are in um along the edge. The east lanes are
mirrored, and every lane's pins face the spine. Both grades have the same
pins on the same layers, and only the top's spans along its north and
south edges move with the wider 8K120 die.

=========  =====  ================================  ====  ==============  ====================  ====================
Level      Edge   Ports                             Pins  Layers          Span, 8K60            Span, 8K120
=========  =====  ================================  ====  ==============  ====================  ====================
breda_rfc  west   ``smp_*``                         195   M4 98, M6 97    y 113.232 to 119.376  y 113.232 to 119.376
breda_rfc  north  ``reg_*``                         75    M5 38, M7 37    x 81.996 to 122.028   x 96.06 to 136.092
breda_rfc  north  ``clk``                           1     M5              x 123.276             x 137.388
breda_rfc  north  ``rst_n``, ``por_n``, ``scan_*``  43    M5 22, M7 21    x 124.764 to 164.412  x 138.828 to 178.476
breda_rfc  south  ``axi_*``                         226   M7 113, M5 113  x 81.9 to 164.688     x 95.964 to 178.768
breda_rfc  none   ``VDD``, ``VSS``                        M1, M2, M8, M9  straps (section 7.1)
rfc_lane   east   every signal port                 317   M4 159, M6 158  y 1.104 to 107.82     y 1.104 to 107.82
rfc_lane   none   ``VDD``, ``VSS``                        M6              straps (section 7.1)
=========  =====  ================================  ====  ==============  ====================  ====================

The sample stream enters in the west channel between the two west lanes,
because the top has no horizontal signal layer over the lanes.

3.3 Layers above M6
~~~~~~~~~~~~~~~~~~~

The lane uses M1 to M6 alone, and its abstract blocks those layers over
the whole lane. The top's use of the layers above is given in the table
below, from sign-off's routing reports of run 60.

=====  ==========  ========================================================
Layer  Direction   Use at the top
=====  ==========  ========================================================
M7     vertical    signals, 39,106.0 um of wire at 8K60 and 32,562.8 um
                   at 8K120, the only signal layer over the lanes, and the
                   landing pads of the stacked vias onto the lanes' M6
                   supply pins. No supply strap.
M8     horizontal  supply straps over the whole die (section 7.1). No
                   signal wire.
M9     vertical    supply straps over the whole die (section 7.1), on
                   which the chip's supply lands. No signal wire.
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

==================================================  =======  ======================  ======================
Figure                                              Limit    8K60 (run 60)           8K120 (run 60)
==================================================  =======  ======================  ======================
Insertion, ``clk`` pin to the latest sink, flat     595 ps   419.0 ps                449.7 ps
Insertion to the earliest sink (a lane SRAM), flat           343.8 ps                373.9 ps
Skew over the flat design                           100 ps   75.1 ps                 75.8 ps
Mean arrival at the top's registers, SS, TT, FF              371.6, 277.1, 222.9 ps  403.0, 299.9, 240.8 ps
Skew of the top's registers, SS                              37.5 ps                 36.7 ps
Port registers from the mean arrival, SS            47.2 ps  18.8 ps                 19.8 ps
Clock slew at the top's registers, TT               60 ps    22.8 ps                 23.9 ps
==================================================  =======  ======================  ======================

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
section 5.1). The published latency of run 60 is given in the table
below for each grade, in ps, from ``rfc_lane_clock_latency.txt`` of its
hand-off.

======  =====  =============  ==============  =============  ==================
Corner  Grade  Register mean  First register  Last register  Earliest SRAM pin
======  =====  =============  ==============  =============  ==================
SS      8K60   179.3          157.0           188.3          145.9
        8K120  212.0          200.1           221.0          178.1
TT      8K60   134.2          116.8           141.1          111.7
        8K120  158.4          149.3           165.7          135.4
FF      8K60   109.1          94.5            115.3          92.6
        8K120  128.4          119.8           135.1          111.6
======  =====  =============  ==============  =============  ==================

The top's groups after the ECO stage's balance on extracted parasitics
of run 60 are given in the table below, as mean latencies in ps from the ``clk``
pin, midway between early and late. A lane's row is its clock pin, which
the published latency then follows.

==============================  ==============  ==============  ==============  ==============
Group                           SS, 8K60        FF, 8K60        SS, 8K120       FF, 8K120
==============================  ==============  ==============  ==============  ==============
Lane clock pins, four           169.1 to 175.5  101.8 to 105.9  164.3 to 170.7  98.8 to 102.0
Strip registers, four groups    360.8 to 371.8  208.7 to 216.0  385.8 to 406.5  222.5 to 235.5
Clock gates, eight groups       359.4 to 384.8  204.5 to 216.5  387.4 to 410.4  220.4 to 232.4
Spine registers                 379.5           215.7           410.4           232.7
Spine SRAM clock pins           340.7           199.3           363.0           212.8
==============================  ==============  ==============  ==============  ==============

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
The budgets outside the block in both modes are the same at both grades.
They are given in the table below in ps, with the worst slack left inside
the block in the functional mode at each grade, from the budget files of
run 60.

====================  ==========  =========  =========  ===========  =========  ===========
Interface             Functional  Shift      Setup, SS  Hold, FF     Setup, SS  Hold, FF
                      outside     outside    8K60       8K60         8K120      8K120
====================  ==========  =========  =========  ===========  =========  ===========
``smp_*``             380         3,000      +90.1      +5.7         +66.3      +20.2
``axi_*``             470         3,000      +64.2      +19.3        +37.1      +22.6
``reg_*``             500         3,000      +27.3      +18.6        +28.6      +17.3
``scan_in/out``       283         3,000      +130.9     +27.0        +139.9     +21.0
``rst_n``, ``por_n``  943         943        +861.2     not checked  +811.7     not checked
``scan_en``           held at 0   held at 1  none       none         none       none
====================  ==========  =========  =========  ===========  =========  ===========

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
them and the pins, the registers that drive lane inputs with the buffers
and inverters ahead of them, and the credit logic between a lane's outputs
and its input registers to the lane's pins. In run 60 it moved 3,390 cells
at the 8K60 grade and 3,146 at the 8K120 grade, among them the 828
registers that drive lane inputs at each. The top's side of each path
takes 377 ps of the period. The top guarantees 10 ps of hold at the lane's
inputs from the lane's budget reference, and the lane pads the rest of its
input hold itself. The lane holds every output until 20 ps after the
reference (a minimum output delay of -20 ps), because the strip's registers
stand next to the pins. The scan ports run straight to the top's scan
ports, so their budget is the top's scan budget plus the top's route
(BREDA-RFC Implementation, section 6.2). Every lane instance shares the
same budgets, and so do both grades. They are given in the table below in
ps, with the worst slack left inside the lane at each grade from its budget
files of run 60.

==========================  =========  =========  =========  ========  =========  ========
Ports                       Max delay  Min delay  Setup, SS  Hold, FF  Setup, SS  Hold, FF
                                                  8K60       8K60      8K120      8K120
==========================  =========  =========  =========  ========  =========  ========
Inputs                      377        10         +341.3     +8.2      +350.6     +6.9
Outputs                     377        -20        +345.6     +12.8     +330.8     +10.0
``scan_in``                 680        10         +88.7      +4.3      +93.8      +1.4
``scan_out``                640        -20        +93.6      +18.5     +83.2      +19.1
Shift, every port but scan  3,000      10, -20
Shift, scan ports           3,700      10, -20
==========================  =========  =========  =========  ========  =========  ========

The inputs are ``in_*``, ``lim_*``, ``cfg_thresh``, ``out_ready``,
``hdr_ready`` and ``rst_n``, and the outputs ``in_ready``, ``out_*`` and
``hdr_*``. ``scan_en`` is held constant in each mode, as at the top.

The top holds to these budgets. ``make check-lane-budgets`` times the
routed top with the lane's timing views and sign-off's parasitics, in both
modes at SS and FF, and measures the top's side of every lane pin from the
lane's budget reference, which is the lane's clock pin plus the register
mean that the lane publishes (section 4.2). In run 60 all 844 input pins
and 412 output pins of the four lanes passed in both modes at both
corners, at each grade. The clock and ``scan_en``, which have no budget,
and ``out_last``, which reaches no top register in the routed top, are not
measured. The margin left in the
functional mode at the pin of least margin of each lane is given in the
table below, in ps. It is the share less the top's side for setup, the
arrival less the 10 ps guarantee for input hold, and the 20 ps that the
lane holds its outputs less the top's need for output hold. Scan pins are
counted against their own budgets.

=====  ===========  ===========  ==========  ============  ===========  ===========
Grade  Lane         Input setup  Input hold  Output setup  Output hold  Output hold
                    SS           FF          SS            SS           FF
=====  ===========  ===========  ==========  ============  ===========  ===========
8K60   ``u_lane0``  160.5        21.3        204.6         18.0         26.5
       ``u_lane1``  226.4        21.4        281.9         32.1         28.8
       ``u_lane2``  82.8         26.5        53.7          36.1         29.4
       ``u_lane3``  67.8         24.3        122.1         35.8         30.2
8K120  ``u_lane0``  132.5        16.9        190.4         13.0         18.4
       ``u_lane1``  208.6        21.2        278.1         37.7         29.7
       ``u_lane2``  29.1         19.0        95.9          32.1         33.0
       ``u_lane3``  33.2         21.1        172.9         41.3         33.3
=====  ===========  ===========  ==========  ============  ===========  ===========

The scan pins take most of their budgets. At SS they use at most 612.2 of
680 ps (``scan_in[1]`` of ``u_lane3``) and 586.3 of 640 ps (``scan_out[0]``
of ``u_lane2``) at the 8K60 grade, and 650.9 of 680 ps (``scan_in[0]`` of
``u_lane2``) and 544.1 of 640 ps (``scan_out[1]`` of ``u_lane2``) at the
8K120 grade. The earliest input at FF arrives 31.3 ps after the reference
at 8K60 and 26.9 ps after it at 8K120, both on ``cfg_thresh`` of
``u_lane0``. The lane output that must hold latest is ``hdr_data`` of
``u_lane0`` at SS, 2.0 ps after the reference at 8K60 and 7.0 ps after it
at 8K120, against the 20 ps that the lane holds. In the shift mode the hold
figures are those of the functional mode, and every setup margin is at
least 370.8 ps at 8K60 and 332.1 ps at 8K120.

The boundary is also timed in full by the top's sign-off, which reads the
lane's timing views, and by flat timing. The worst flat boundary paths of
run 60 are given in the table below, in ps.

==========  ====================================  ====================================
Slack       8K60                                  8K120
==========  ====================================  ====================================
Setup, SS   +571.4, ``out_valid`` of ``u_lane3``  +573.1, ``out_valid`` of ``u_lane3``
            into its strip's ``lane_out_ready``   into its strip's ``lane_out_ready``
Hold, FF    +30.1, ``hdr_data[21]`` of            +13.7, ``hdr_data[16]`` of
            ``u_lane0`` into its strip register   ``u_lane0`` into its strip register
==========  ====================================  ====================================

Because ``make signoff`` runs ``check-lane-budgets``, a changed top or a
rebuilt lane is held to the same budgets.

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
                    rising edge. The top's units enter reset on the
                    third and the lanes on the sixth.
``rst_n`` falls     ``smp_ready`` and ``reg_ack`` fall on the third      5.2
                    rising edge, or the fourth where the fall meets the
                    first synchronizer flop's setup window. The AXI
                    master drains from the fourth edge.
Release             at most 12 cycles after the later rise of ``rst_n``  5.2
                    and ``por_n``, or after the end of the drain
After the release   both maps are cleared in 2,048 cycles before         5.2
                    ``smp_ready`` rises. A register request can be
                    presented from the first cycle and is acknowledged
                    in the third.
==================  ===================================================  =======

A beat or register request can still complete on the edges before the
ready outputs fall, and it is lost with the blocks in flight. Where a
reset meets other traffic, the outcome is given in the interface's
section 5.3.

During the drain the memory NoC sees the write channel finish what it
started. A valid address or write beat holds until its handshake, every
burst whose address was asserted is completed with its missing beats sent
under zero strobes, every outstanding response is taken, and no new burst
starts. The headers of blocks not yet written are dropped. STATUS.LOST is
set where an accepted block's header response was not taken by the edge
before the ready outputs fall (BREDA-RFC Interface, section 5.2). Two rules
follow for the chip:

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
vias. The straps of the routed DEFs of run 60 are given in the table
below, in um, with the centre line of the first strap of each rail. Both
grades have the same widths, pitches and first straps, and the wider 8K120
outlines hold more vertical straps.

=====  =====  ==========  =====  =====  ============  ============  =============
Level  Layer  Direction   Width  Pitch  Straps, VDD   Straps, VDD   First, VDD
                                        and VSS,      and VSS,      and VSS
                                        8K60          8K120
=====  =====  ==========  =====  =====  ============  ============  =============
lane   M5     vertical    0.216  2.688  29, 29        34, 35        x 2.568, 2.28
lane   M6     horizontal  0.288  5.376  20, 20        20, 20        y 2.124, 1.74
top    M5     vertical    0.216  2.688  92, 92        102, 102      x 1.488, 1.2
top    M8     horizontal  2.0    7.2    31, 32        31, 32        y 7.76, 4.16
top    M9     vertical    2.0    7.2    34, 34        38, 38        x 5.6, 2.0
=====  =====  ==========  =====  =====  ============  ============  =============

Sign-off feeds the top from a square array of bumps over the whole die,
with the two rails in a checkerboard. Each pad feeds the M9 straps of its
rail that lie under it, at points 4 um apart along each strap. The array
is given in the table below for each grade, as ``flow/top/bumps.py`` wrote
it from the routed DEF of run 60. The ``[power]`` table of each grade's
top sign-off configuration holds the same points, which ``make signoff``
compares.

=========================  ===========================  ===========================
Item                       8K60 (run 60)                8K120 (run 60)
=========================  ===========================  ===========================
Pitch, both directions     28.8 um                      28.8 um
Pad                        16 um                        16 um
Columns                    9, at x = 3.8 + 28.8 n um    9, at x = 18.2 + 28.8 n um
Rows                       7, at y = 29.835 + 28.8 m    7, at y = 29.835 + 28.8 m
                           um                           um
Bumps                      31 VDD, 32 VSS               31 VDD, 32 VSS
Centre bump                VDD, at (119.0, 116.235)     VDD, at (133.4, 116.235)
Feed points                236 VDD, 256 VSS             248 VDD, 256 VSS
=========================  ===========================  ===========================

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
The drop of run 60 is given in the table below for each grade.

=====  ==================  =====  ===============  ===============
Grade  Level               Share  VDD (run 60)     VSS (run 60)
=====  ==================  =====  ===============  ===============
8K60   Lane                1.0%   0.195%, 1.36 mV  0.200%, 1.4 mV
       Top                 2.0%   1.640%, 11.5 mV  1.437%, 10.1 mV
       Lane and top added  3.0%   1.835%           1.636%
8K120  Lane                1.0%   0.371%, 2.6 mV   0.200%, 1.4 mV
       Top                 2.0%   1.773%, 12.4 mV  1.528%, 10.7 mV
       Lane and top added  3.0%   2.144%           1.728%
=====  ==================  =====  ===============  ===============

The top's worst drop lies at the pins of ``u_lane0`` for VDD and of
``u_lane2`` for VSS at the 8K60 grade, and at those of ``u_lane1`` and
``u_lane3`` at the 8K120 grade. Both grades stay inside the top's 2.0%
share and the 3% sum. The 8K120 figures are within 0.001 points of those
that run 48 measured on the route from M1 (1.773% and 1.529% at the top,
2.144% added).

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
``workload`` run on the routed netlists of the grade. It counts each of the
four lanes with the power of the lane's own run. The parts are given in
the table below.

======================================  =============  ==============
Part                                    8K60 (run 60)  8K120 (run 60)
======================================  =============  ==============
Lane, cells and its SRAMs' views        15.0 mW        16.8 mW
Lane, with its assumed SRAM power       19.0 mW        20.8 mW
Top, cells and its SRAMs' views         23.5 mW        24.3 mW
Whole design, assumed SRAM power added  111.9 mW       119.8 mW
Workload simulated                      9,813 ns       6,014 ns
======================================  =============  ==============

The figure rests on the assumed SRAM power and the SRAMs' typical views,
on activity from a simulation without cell delays, which leaves glitches
out, and on the lane's own run standing for each of the four lanes. It is
an estimate, and so is the drop of section 7.2.

8 Scan
------

The block has 20 scan chains, four in each lane and four of the top's own.
Every flop is on a chain but the four flops of the ``rst_n`` and ``por_n``
synchronizers and, from release 3.0, the spare flops (section 13.3), and
every clock gate's test enable is tied to ``scan_en``.
Each stage inverts, so a chain's polarity follows its length. The chains
of run 60 are given in the table below for each grade, where n is the lane
(0 to 3), with the lengths and polarities that its scan flush traced
through the routed netlists and then confirmed. Every traced length
equals that of the stitch report, 30,247 flops in all at 8K60 and 35,539
at 8K120.

=====  =====================  =================  ==========  ========
Grade  Chain                  ``scan_in`` and    Length      Polarity
                              ``scan_out`` bits
=====  =====================  =================  ==========  ========
8K60   Lane n, chains 0 to 2  [4n] to [4n+2]     1,522 each  true
       Lane n, chain 3        [4n+3]             1,521       inverted
       Top, chains 16 to 18   [16] to [18]       1,475 each  inverted
       Top, chain 19          [19]               1,474       true
8K120  Lane n, chains 0, 1    [4n], [4n+1]       1,853 each  inverted
       Lane n, chains 2, 3    [4n+2], [4n+3]     1,852 each  true
       Top, chains 16 to 18   [16] to [18]       1,475 each  inverted
       Top, chain 19          [19]               1,474       true
=====  =====================  =================  ==========  ========

``scan_en`` is 0 in the functional mode and 1 in the shift mode, and is
held constant in each. The shift mode runs ``clk`` at the shift period of
section 1 with the budgets of section 5.1, and its timing of run 60 is
given in the table below.

=================================  =============  ==============
Figure                             8K60 (run 60)  8K120 (run 60)
=================================  =============  ==============
Setup slack at SS, lane, sign-off  +6,109.2 ps    +6,103.2 ps
Setup slack at SS, top, sign-off   +855.2 ps      +808.1 ps
Hold slack at FF, flat             +6.9 ps        +6.9 ps
=================================  =============  ==============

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
own SRAMs' pins in the same way. The routed DEFs of run 60 hold 924 such
landings in the lane at either grade, 8,521 at the 8K60 top and 8,582 at
the 8K120 top.

In run 42 the landings were as tall as the pins. The top's deck reads the
lane SRAMs as the empty cells of the lane's GDS, so those landings stood
alone there and broke M4.W.3. In run 60 the top's DRC found no marker in
any rule that it judges at either grade, and no M4.W.3 marker at all, on
120 of 600 windows at 8K60 and 135 of 672 at 8K120. The pending list is
empty. ``make check-sram-pin-vias`` holds every M4 shape inside a lane SRAM
to that SRAM's pins. The figures are given in the table below.

=============================================  ===========  ===========  ===========
Figure                                         Run 42       Run 60,      Run 60,
                                                            8K60         8K120
=============================================  ===========  ===========  ===========
M4 landing on an SRAM pin                      216 x 96 nm  216 x 72 nm  216 x 72 nm
M4.W.3 markers at the top, inside lane SRAMs   216          0            0
M4 shapes on ``fakeram_256x64`` pins           799, all     799, all     799, all
M4 shapes on ``fakeregfile_128x64`` pins       470, all     470, all     470, all
=============================================  ===========  ===========  ===========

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
DRC                              The deck ran on a sample of windows (run
                                 60). At 8K60 it covered 36 of 99 in the lane
                                 and 120 of 600 at the top, and at 8K120 36 of
                                 110 in the lane and 135 of 672 at the top.
                                 Markers in rules that stock blocks also break
                                 were not judged, 25,114 and 28,100 in 10
                                 rules in the lanes of the two grades, and
                                 86,163 in 17 rules and 96,793 in 16 rules at their tops.
LVS                              The kit has no LVS deck. The GDS's metal and
                                 vias were traced to the cells' pins and no
                                 device was extracted. The SRAMs were taken
                                 as their LEF pins.
Supply drop                      Static only, at the typical corner, with the
                                 bump feed points as ideal supplies and the
                                 assumed SRAM power (section 7). No dynamic
                                 drop was run.
Scan flush                       Zero delay, on renamed copies of the regular
                                 threshold cell models. The chain lengths
                                 are traced through the routed netlists, so
                                 the flush does not rest on the stitch
                                 reports.
Scan capture                     Not timed, since ``scan_en`` is constant in
                                 each mode. Equivalence was proved with
                                 ``scan_en`` at 0 only.
Power activity                   Zero delay, without glitches (section 7.3).
Write response latency           Derived (section 11). The testbench's
                                 throughput runs answer after 4 cycles, and
                                 the larger latencies ran only on a patched
                                 copy of the testbench outside sign-off
                                 (``make axi-latency``, run 53, on the RTL).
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
from the lane (one 64-bit word a cycle) or at two beats in six cycles from
the burst SRAM, seven where a row write from the lanes takes the SRAM
first, since a row is read three cycles after its request and the next
row is requested once both beats of the last have left. From its first
beat to its last, a full payload of 15 beats takes 28 cycles from the
lane, 42 from the burst SRAM, and up to 49 where a row write delays each
of its seven later reads. The header's beat can wait behind payload beats.
The factor holds 2R for the payload and header, up to 0.06R for the second
burst of a split slot (one block in 17 at most), and the cycles in which a
freed place waits for the next block's header to be taken. The constant
was set against the simulated figures of the patched testbench (run 45),
not derived from this pace, so the table below does not rest on it.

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

The chip should set OUTSTANDING to the smallest value whose R in the
table lies above its NoC's worst write response latency, with some margin.
Where that latency is not known, the value of each grade is the one given
in the table below. AXI_CTRL takes effect at the next picture start, so it
is written before the first picture (BREDA-RFC Interface, section 4.3).

=====  ==================  =====================================
Grade  OUTSTANDING to set  Full rate held up to
=====  ==================  =====================================
8K60   8, the reset value  R = 320 cycles
8K120  15                  R = 298 cycles (145 at the reset value)
=====  ==================  =====================================

12 Release 2.1
--------------

Release 2.1 changes the top of each grade by ECO 1 alone, one register
made as a functional ECO on release 2.0's routed top (BREDA-RFC
Implementation, section 14). The register map gains AXI_ERRORS at 0x40,
given in the table below. Offsets 0x44 to 0xFC still read 0. In releases
1.0 to 2.0, 0x40 reads 0 and ignores writes, and ID and PARAMS are the same
in every release, so software tells the releases apart only by the
hand-off's records.

======  ==========  ====  ==========  ==========================================
Offset  Name        Type  Reset       Counts
======  ==========  ====  ==========  ==========================================
0x40    AXI_ERRORS  RC    0x00000000  write responses of SLVERR or DECERR,
                                      payload and header bursts alike
======  ==========  ====  ==========  ==========================================

The counter follows the counter rules of BREDA-RFC Interface, section 4.2:
it counts the registered error event one cycle after the response is
taken, a write of any value clears it, an event in the cycle of that write
is not counted, and ``rst_n`` and ``por_n`` reset it. It counts exactly the
events that set STATUS.AXI_ERROR.

``make handoff`` now also writes the ECO top's views of the grade into
``build/handoff_eco1`` (``build/8k120/handoff_eco1``), with release 2.0's
lane folder copied whole and the flat timing of the ECO top with the
release lanes. Release 2.0's folders are written as before. The views of
release 2.1 against release 2.0 are given in the table below.

=================================  ==========================================
View                               Release 2.1 against release 2.0
=================================  ==========================================
Lane, every view                   unchanged (the same files)
Top GDS, netlist, SPEF             changed: the ECO's cells and routes
Top Liberty, budgets               changed figures (the ECO's paths), same
                                   pins and arcs
Top LEF                            same outline, pins and layers
Top SDC of both modes              unchanged
Pins, pin order, outline, bumps    unchanged ([frozen] and the bump check)
Scan ports                         unchanged; each of the top's four chains
                                   holds 8 more flops (1,483, 1,483, 1,483
                                   and 1,482)
Clock                              one more leaf buffer under the register
                                   port, on the BLOCKS_* counters' parent
=================================  ==========================================

The ECO tops' figures of run 62 are given in the table below. The lanes'
and base tops' figures of run 62 equal run 60's.

===================================  ==================  ==================
Figure                               8K60 ECO top        8K120 ECO top
===================================  ==================  ==================
Sign-off                             PASS, 30 checks     PASS, 30 checks
Setup slack at SS                    +13.0 ps            +20.5 ps
Hold slack at FF                     +10.2 ps            +8.3 ps
Flat setup at SS, func               +13.0 ps            +20.5 ps
Flat hold at FF                      +6.9 ps             +6.9 ps
Flat insertion, skew                 419.1, 75.2 ps      463.0, 89.1 ps
Lane budgets held, SS / FF           +17.9 / +21.4 ps    +13.0 / +17.4 ps
Static drop, lane and top            1.835%              2.144%
Power, workload, TT                  111.98 mW           119.91 mW
GDS hash, first 16 digits            591e484abb7cb3ed    b299b8096dc68241
===================================  ==================  ==================

13 Release 3.0
--------------

Release 3.0 lays out both levels of both grades again from their RTL. For
the chip it changes three things: the register port acknowledges every
access one cycle later, the new register REVISION tells this release from
the earlier ones, and every level holds spare cells, so that a later fix
can be made in metal alone. AXI_ERRORS is now part of the design at both
grades, with the rules of release 2.1 (BREDA-RFC Interface, section 4.2).
The ports, pins, outlines, port budgets, clock plan and lane RTL are those
of release 2.0, and so are the level names. ``make handoff`` writes the
folders of section 2 at each grade. The ECO tops' folders of section 12
come only from a build of release 2.1 from its tag.

The figures of sections 1 to 11 are those of release 2.0. The figures of
release 3.0 at each level, from its sign-off runs (run 63 on), are given in
the README and in the run record of the release, and are not repeated here.

13.1 Register port latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port now registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` on every edge and decodes the registered request in the next
cycle, so the 500 ps port budget ends at flops. The acknowledge timing of
an access that does not wait is given in the table below, with cycle c the
first cycle in which ``reg_req`` is high (BREDA-RFC Interface, section 4.1).

==========  ================  ================================
Release     ``reg_ack`` high  Next ``reg_ack``, ``reg_req`` held
==========  ================  ================================
1.0 to 2.1  cycle c + 1       two cycles later or more
3.0         cycle c + 2       three cycles later or more
==========  ================  ================================

The change affects drivers and chip tests as follows:

- A driver that bounds its wait for ``reg_ack`` in cycles must allow one
  more cycle for every access. A configuration write that waits for a
  picture start still waits as before (BREDA-RFC Interface, section 4.3).
- A chip test that counts cycles of register accesses must add one cycle
  to each. Back-to-back accesses on a held ``reg_req`` run at one every
  three cycles instead of one every two.
- The rules that place a write or a read against an event (the clear of a
  counter or a STATUS bit, a read in the cycle of an event) still count
  from the accept cycle, which now falls one cycle after the request is
  registered. A test that presents its request in a given cycle to meet an
  event must present it one cycle earlier.
- At a reset the port closes on the same edge as before, and ``reg_ack``
  falls as section 6 gives. A request must now be registered one edge
  earlier to complete before a reset: on the edge before ``por_n`` falls,
  or on the first edge after ``rst_n`` falls. A later request is never
  accepted before the release. Where it is still held, it is acknowledged
  in the third cycle after the release (BREDA-RFC Interface, sections 5.2
  and 5.3).

The port budgets of section 5.1 stay, in both modes. The input paths now
end at the request registers, and their hold at FF is repaired at the
top's side.

13.2 Telling releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reads REVISION at 0x44 to tell the release. The values at 0x44
are given in the table below.

=================  ======================================================
Value at 0x44      Release
=================  ======================================================
0x00000000         1.0, 1.1, 2.0 or 2.1
0x00000030         3.0
other              a later release, major digit in bits 7:4 and minor
                   digit in bits 3:0
=================  ======================================================

Release 2.1 has AXI_ERRORS but no REVISION, so it reads 0 at 0x44 as the
earlier releases do. Software that must tell it from them uses the
hand-off's records (section 12). A later release made in metal alone sets
its own value in REVISION in the same fix (section 13.4).

13.3 Spare cells
~~~~~~~~~~~~~~~~

Every level of both grades holds spare cells, placed in clusters by the
layout stage ``7_spares`` after the clock tree and the chain restitch and
before global route. Each cluster holds the cells given in the table
below. Every cell is a cell that synthesis and layout may use at x1 or x2
drive. The kit's NAND4 and NOR4 come only in fractional drives, and it has
no 2-input multiplexer, so wide decodes are built from AND4 and OR4.

=====================  ========================  =====
Roles (16 cells)       Master                    Cells
=====================  ========================  =====
``inv0``, ``inv1``     ``INVx1_ASAP7_75t_R``     2
``buf0``               ``BUFx2_ASAP7_75t_R``     1
``nand0``               ``NAND2x1_ASAP7_75t_R``   1
``nor0``               ``NOR2x1_ASAP7_75t_R``    1
``and0``, ``and1``     ``AND4x1_ASAP7_75t_R``    2
``or0``, ``or1``       ``OR4x1_ASAP7_75t_R``     2
``aoi0``               ``AOI22x1_ASAP7_75t_R``   1
``oai0``               ``OAI22x1_ASAP7_75t_R``   1
``xor0``               ``XOR2x1_ASAP7_75t_R``    1
``dff0``, ``dff1``     ``DFFHQNx1_ASAP7_75t_L``  2
``tielo``              ``TIELOx1_ASAP7_75t_R``   1
``tiehi``              ``TIEHIx1_ASAP7_75t_R``   1
=====================  ========================  =====

A cell of cluster N is named ``spare_c<N>_<role>``, and every spare
instance starts with ``spare_``. The tie-low drives the net
``spare_c<N>_low``, which holds every input of every cell of the cluster,
the flops' clock and data pins included, so that no spare switches and no
spare flop is a sink of the clock tree. The tie-high drives
``spare_c<N>_high``, which has no load. The outputs have no net. The gates
and ties are placed FIRM and are dont_touch. The flops are placed FIRM but
are not dont_touch, because a dont_touch flop stops the tree builder. The
scan, cleanup and repair steps skip the prefix, so no spare joins a chain
and none is removed as unloaded.

The clusters stand on a regular grid that the stage derives by query from
the core, the rows and the macro boxes with their halos. In a lane the
grid is uniform, with one more cluster at the registers of the
select-and-header control (its registers less the queue and data
registers). At the top the grid covers the spine, from the west lanes'
east edge to the east lanes' west edge: the two strips beside the SRAMs
and the central channel between the SRAM columns. The grid is a
checkerboard of pitch equal to the reach (18 um) over the core, each node
moved into the nearest free row, and a greedy cover keeps the fewest nodes
that bring every logic cell of the region within reach. Further clusters
stand where fixes are likely:

- two each at the centre of the registers of the register port
  (``u_register_port``, AXI_ERRORS aside), the AXI master
  (``u_block_writer.u_axi_write_master``) and the input distributor
  (``u_input_distributor``);
- three at the AXI_ERRORS flops, which give a fix of the counter in metal
  twelve AND4 and OR4 gates there. The register port's centre, taken
  without the counter, can lie 50 um from it.

A unit's centre is its register with the most of the unit's registers
within 15 um (Manhattan), ties to the one nearest their mean. The AXI
master and the input distributor are spread over the die, and their mean
lies where they have no registers. The spare check takes the same
centre.

``make check-spares`` (``scripts/targets/spares.tcl``) measures the spares
of each level on its routed database, and ``make check-floorplan-final``
and ``make signoff`` run it. Its limits are given in the table below.

===================================================  ======================  =====
Figure                                               Limit                   Level
===================================================  ======================  =====
Spare area, share of the level's standard-cell area  0.75% to 1.5%           both
Largest distance from a logic cell's centre to the   20 um, Manhattan        both
nearest cluster, lanes and spine strips, macro
halos aside
Clusters near the register port, the AXI master      2 each, within 15 um    top
and the input distributor                            of the unit's centre
Clusters near the select-and-header control          1, within 15 um of      lane
                                                     the unit's centre
Spare gates within 25 um of the AXI_ERRORS flops     10 AND4 or OR4, 2       top
                                                     two-input gates, 1
                                                     inverter
Spare inputs on a tie net, spare outputs unloaded    every one               both
Spares in a scan chain                               none                    both
REVISION tie pairs, side by side, within 5 um of     8 bits                  top
their read data gate
===================================================  ======================  =====

The spare flops hold unknown values, because their clocks are tied. They
drive nothing, so no control output can go unknown. The four-state reset
run (``tests/reset``) simulates the RTL and does not see the spares at
all, and no run of the project simulates them on a netlist.

13.4 Fixes in metal
~~~~~~~~~~~~~~~~~~~

A fix in metal keeps every cell, its place and the base layers, and
changes only metal and vias. A spare gate is taken into the logic as
follows:

1. Each input that the fix needs is cut from the cluster's
   ``spare_c<N>_low`` net in metal and joined to its logic net, or to
   ``spare_c<N>_high`` where it needs a 1. Inputs that the fix does not
   need stay on the tie-low.
2. The output, which has no net, is routed to the loads that the fix
   drives. Where a net is long for an x1 output, the cluster's ``buf0``
   drives it.
3. A spare flop used by a fix has its clock pin moved from the tie-low to
   a nearby leaf net of the clock tree, which gains one sink, and it is on
   no scan chain and has no reset.

Each bit of REVISION comes from a kept tie cell of its own,
``u_register_port.u_revision.g_bit[i].g_low.u_tie`` or ``...g_high.u_tie``,
whose net ``...g_bit[i].tie_net`` feeds the read multiplexer. DEF and the
database escape the brackets, as in
``u_register_port.u_revision.g_bit\[3\].g_high.u_tie``. In release
3.0 bits 4 and 5 are tie-high and the other six tie-low. Beside each of
them the layout places ``spare_revision_<i>``, a tie of the other value
whose net ``spare_revision_<i>_net`` has no load, abutting the bit's tie at
the read data gate that ``tie_net`` drives. Both ties are placed FIRM and
are dont_touch. A fix changes bit i by moving the read data gate's input
from ``tie_net`` to the partner's net, which takes one via and one short
wire. The first such fix planned, ECO 2, sets REVISION to 0x31 by moving
bit 0 to the tie-high beside it.

14 Warm-reset repair
--------------------

The present design is release 3.0 with one change in the top's reset
control: the release of a warm reset also waits until that reset's own low
has reached every unit, however soon it follows an earlier reset. Every
low level that the first synchronizer flop samples is a full reset with
the timing of BREDA-RFC Interface, section 5.2, which states no minimum
width for ``rst_n``. Two resets need no time between them.

For the chip this changes the following:

- A glitch on ``rst_n`` that the synchronizer samples is a whole warm
  reset, also where it comes a few cycles after an earlier reset: the
  ports close, the drain runs, both maps are cleared, and
  STATUS.LOST reports blocks in flight. A chip whose ``rst_n`` can glitch
  must filter it before the pin, as for any reset.
- The ports, pins, outlines, port budgets, clock plan, level names and
  register map are those of release 3.0. The lanes' routed DEFs equal
  release 3.0's, and their views are written from them by the same
  scripts. The tops are laid out again from the repaired RTL, so their
  netlists, GDS, parasitics and timing views change, and their spares
  stand on the same grid.
- REVISION still reads 0x30, so software cannot tell this layout from
  release 3.0 by its registers. The hand-off's records tell them apart.
