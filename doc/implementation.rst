.. ============================================================================
.. implementation.rst : floorplan, pins, power, clock and budgets
.. ============================================================================

BREDA-RFC Implementation
========================

1 Design
--------

BREDA-RFC is built in two levels. The lane partition ``rfc_lane`` is
hardened once and placed four times in the top level ``breda_rfc``, which
holds the spine logic and four SRAMs. The lanes stand two by two on either
side of a vertical spine. The west lanes are placed R0 and the east lanes MY,
so that every lane's ports face the spine.

The instances of the top level are listed in the table below.

==============  ==========  =============  ===========
Instance        Master      Place          Orientation
==============  ==========  =============  ===========
``u_lane0``     rfc_lane    north-west     R0
``u_lane1``     rfc_lane    north-east     MY
``u_lane2``     rfc_lane    south-west     R0
``u_lane3``     rfc_lane    south-east     MY
==============  ==========  =============  ===========

The layout scripts find every SRAM by its master and every lane by the
master ``rfc_lane``, never by the hierarchy of the RTL wrappers. Lengths are
in um and times in ps throughout.

2 Floorplan
-----------

2.1 Spine height
~~~~~~~~~~~~~~~~

The spine decides the height of the die. Its centre column stacks, from the
north, the two map SRAMs side by side, the burst SRAM and a band for the AXI
registers. The burst SRAM cannot turn, because its pins run along its 46.8 um
edge and must stay on the horizontal M4. The stack is given in the table
below.

=============================  ========
Item                           Height
=============================  ========
Halo above the maps            2.0
Map SRAM (fakeram7_2048x39)    166.6
Halo between maps and burst    2.0
Burst SRAM (fakeram7_64x256)   46.8
AXI register band              10.6
Sum                            228.0
Core height, 845 rows of 0.27  228.15
=============================  ========

The AXI band holds the 226 AXI port registers beside the south edge pins.
The register port and the clock entry sit in the strips beside the tops of
the maps, because no full band is left above them. The die adds 2.16 um
(eight rows) above and below the core for the north and south pins, so it
is 232.47 um tall.

2.2 Lane outline
~~~~~~~~~~~~~~~~

The lane's height follows from the spine. The two lanes of one side and the
channel between them share the core height, and each lane's origin must lie
on the 0.192 um grid that is common to the M4 (0.048) and M6 (0.064) tracks,
so that the lane's pins sit on the top's tracks. With a lane height of
109.08 um (404 rows), the south lanes stand at y = 2.304 and the north lanes
at y = 121.152, and the channel is 9.768 um, within the 10 um limit.

The lane's width follows from its synthesized netlist at the target
utilization of 56%:

    core width = (cell area after the scan swap + SRAM area + tap area)
    / (0.56 x core height)

The cell area is counted as it will be once every flop has become its scan
twin (SDFHx1 is 0.0729 um2 larger than DFFHQNx1), and the taps as two a row
and one every 25 um. The core height is 108.0 um (400 rows, the die less
0.54 um at the north and south edges), and the die adds 1.08 um at the east
and west edges. The floorplan stage computes the width from the netlist that
it reads, so the outline follows the synthesis.

The lane is synthesized at one sample a lane cycle, the setting that the
sizing runs chose (run 03 in ``runs/``), with clock gates of at most 64
registers each (run 10). The netlist and the outline that follows from it
are given in the table below, from the synthesis and floorplan reports of
run 38. Runs 42 and 43 synthesized the same netlist and drew the same
floorplan.

=============================================  ==================
Figure                                         Value
=============================================  ==================
Cells at synthesis, SRAMs left out             20,132
Registers                                      6,087
Cell area at synthesis                         3,262.0 um2
Scan swap, 6,087 flops of 0.0729 um2           443.7 um2
Cell area after the scan swap                  3,705.8 um2
SRAMs, 16.72 x 42.0 and 8.36 x 33.6            983.1 um2
Taps, 2,040 of 0.108 x 0.27                    59.5 um2
Sum                                            4,748.4 um2
Core width, 4,748.4 / (0.56 x 108.0)           78.512, 78.516 on
                                               the 0.054 um site
Lane die, core width + 2 x 1.08                80.68 x 109.08 um
Lane die area                                  8,800 um2
Goal of the specification                      at most 8,810 um2
=============================================  ==================

Run 03 itself, with clock gates left to the tool's grouping, gave 20,678
cells and 4,313.6 um2 with the SRAMs. The netlist built since run 10 has
20,134 cells and 4,225.2 um2 with them, as the synthesis report of run 38
states. The plan's first outline of about 67 x 109 um rested on about 3,100
um2 of cells.

The SRAMs, the 2 um between them and their 2 um halos take 1,199 um2 of the
8,480 um2 core, so the rows hold 7,280 um2. The tap cells placed are 1,257
(36.7 um2), fewer than the estimate, because rows are cut around the SRAMs,
so the floorplan starts the lane at 55.7% of its core. Layout then adds 277
um2 of cells (7.5%, section 2.6), and the final lane stands at 59.0%, with
its cells and taps on 55% of its rows.

2.3 Top outline
~~~~~~~~~~~~~~~

The spine is laid out from west to east as given in the table below.

================================  =======
Part                              Width
================================  =======
West strip (lane ports)           16.0
West map, mirrored                20.33
Centre channel (drift control)    12.5
East map                          20.33
East strip (lane ports)           16.0
Spine                             85.16
================================  =======

Each strip holds the top-side registers of the two lanes beside it, 637 for
each lane, and carries their buses north and south. The centre channel holds
drift control between the map pins and continues south between the burst
and header SRAMs, where the stagers and the AXI master sit. The die width is
two lanes and the spine, 2 x 80.676 + 85.16 = 246.512 um, or 246.564 um on
the 0.054 um site. The lanes are flush with the die's west and east edges.
With the height of section 2.1, the die is 246.56 x 232.47 um, 57,319 um2
against the specification's goal of at most 57,400 um2.

The maps, the stagers and the strips set the spine, not the top's cells.
Once the lanes, the four spine SRAMs (8,681 um2) and their 2 um halos are
cut out, the spine and the two channels between the lanes hold 8,684 um2 of
rows. The top's cells grow from 3,536 um2 after the scan swap to 4,668 um2
in layout (section 2.6, run 43), and with 147 um2 of taps they fill 55% of
those rows.

2.4 SRAMs
~~~~~~~~~

Every SRAM has its pins on the west edge of its LEF, on M4. The SRAMs are
placed as given in the table below, so that their pins face the logic that
uses them.

======  ===================  =========  ===========  ===================================
Level   Master               Count      Orientation  Place
======  ===================  =========  ===========  ===================================
lane    fakeram_256x64       1          MY           west edge, south end
lane    fakeregfile_128x64   1          MY           west edge, above the candidate SRAM
top     fakeram7_2048x39     2          MY, R0       spine centre, north, either side of
                                                     the centre channel
top     fakeram7_64x256      1          MY           west of the centre channel, south
top     fakeram7_256x32      1          R0           east of the centre channel, south
======  ===================  =========  ===========  ===================================

In a lane the candidate SRAM sits at the south end beside the payload ports,
and the sample SRAM 2 um above it. The first map by instance name takes the
west place.

2.5 Keep-outs
~~~~~~~~~~~~~

Rows are cut 2 um around every SRAM and every lane, so no cell is placed in
that halo. Tap cells stand every 25 um in each row. The west channel holds
only the sample-stream input registers and their wiring, and no other bus
runs along it.

2.6 Planned and built size
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below are written by ``make cell-table``
(``scripts/cell_table.tcl``) from the stage databases of run 43.

.. include:: cell_table.rst

The lane's size lies in its arithmetic and its registers. The edge
estimator (21% of the lane's cells) squares and multiplies the edge sums
with 681 full adders, and the lossy path (21%) forms five candidates a unit
ahead of its loop (specification section 7.2). Registers are 30% of the
cells and 54% of their area, and the two write FIFOs hold two fifths of them
(the packer FIFO 1,213, the sample FIFO in ``u_buffer`` 1,181). Layout adds
2,634 cells (13.1%), mostly buffers: 1,188 for hold, 670 from timing-driven
placement, 403 in the clock tree and 308 at the ports. The hold buffers grew
from 273 in run 42, mainly with the hold budgets at the ports (section 6.2),
which the lane now meets itself. Section 2.7 counts them by the endpoints
that they serve.

The top's netlist is mostly registers, 5,903 of them, 2,548 in the four lane
strips. The top infers no clock gates, so every register that holds its
value has a multiplexer (AO32) in front of it, and the kit's flops have only
an inverted output, which most registers drive through an inverter. The
strips are therefore 34% of the top's cells, although they only register
the lane ports. Layout then adds 12,807 cells (61%): 3,758 buffers from
timing-driven placement and setup repair, 6,176 slew and load buffers from
the repair on the global routes, most of them on nets that run over the
spine SRAMs and the lanes, 1,961 hold buffers, many of them at the inputs of
the spine SRAMs whose typical-only views keep 50 ps of hold at FF, 283 port
buffers and 507 clock cells. The 4 lane and 15 top cells without a unit
drive constant outputs: the ``scan_out`` ports that the RTL ties low ahead
of the scan stitching, and the fixed AXI fields.

The planned size of each level follows from these tables. A lane is about
20,100 cells at synthesis and 22,800 as placed, 4,000 um2 of cells. The top
is about 21,000 cells at synthesis and 33,800 as placed, 4,670 um2 of cells.
The four lanes and the top are about 125,000 cells as placed.

2.7 Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold buffer of the lane is classed by the endpoints that it reaches
through the logic after it, and, where those are registers, by the starts
of the logic before it. ``make hold-classes``
(``scripts/hold_buffer_classes.tcl``) then times each class's endpoints at
FF on the final database with extracted wires. It also takes every hold
buffer out, joins its loads to its input net and times the same endpoints
again on placement estimates, because the joined wires are not routed.
Placement estimates read the slack with the buffers up to 2.7 ps away
from extraction. An endpoint is counted as missing where it fails hold at FF
without the buffers. The figures of the final lane databases of both
grades (run 56) are given in the table below, in ps and um2.

=======================  ==========  ===========  ============  ============  =========  =========
Class                    Buffers     Area         Slack, FF     Slack, FF     Missing    Missing
                         8K60,       8K60,        8K60, 8K120   without       8K60       8K120
                         8K120       8K120                      buffers
=======================  ==========  ===========  ============  ============  =========  =========
Lane inputs              395, 401    30.9, 32.0   +8.2, +8.7    -18.4, -12.9  206/209    204/205
SRAM pins                240, 133    18.6, 10.3   +13.0, +14.7  -13.1, -8.0   103/147    13/104
Register to register     64, 70      4.7, 5.1     +13.0, +14.3  +2.0, +5.0    0/66       0/71
Scan shift (SI pins)     405, 310    29.6, 22.6   +12.9, +12.0  -2.9, -4.0    2/405      3/310
Lane outputs             82, 84      6.0, 6.1     +16.6, +8.8   +4.9, -3.7    0/82       61/84
SRAM pins and registers  2, 1        0.1, 0.1     +15.6, +20.6  +5.1, +8.3    0/4        0/2
Total                    1,188, 999  89.8, 76.3
=======================  ==========  ===========  ============  ============  =========  =========

The hold requirement of each class's worst endpoint without buffers is
split in the table below, in ps at FF. Skew is the capture clock less the
launch clock and the reconvergence credit, and the 8 ps hold uncertainty
applies to every class. The outside figure is the input's minimum delay
with its driver, or the output's hold, and is taken off the need.

=======================  ============  ============  ============  ============  ============
Class                    Skew          End hold      Outside       Needed        Data delay
                         8K60, 8K120   8K60, 8K120   8K60, 8K120   8K60, 8K120   8K60, 8K120
=======================  ============  ============  ============  ============  ============
Lane inputs              27.1, 18.5    6.0, 6.1      +10.9, +11.2  30.2, 21.4    11.8, 8.5
SRAM pins                4.9, 0.5      50.0, 50.0    none          62.9, 58.5    49.8, 50.5
Register to register     20.9, 19.7    6.8, 5.8      none          35.7, 33.5    37.6, 38.5
Scan shift (SI pins)     22.7, 21.2    6.7, 6.0      none          37.4, 35.3    34.5, 31.3
Lane outputs             21.1, 25.0    none          -20.0, -20.0  49.1, 53.0    54.0, 49.3
=======================  ============  ============  ============  ============  ============

The lane inputs' buffers are at their cause, the 10 ps of hold that the
top guarantees at each input (section 6.2). The guarantee counts from the
budget reference pin's early arrival, while the input register is clocked
at its late arrival, and a port path gets no reconvergence credit for the
tree that the two share. The reference pin alone spans 20.9 ps (8K60) and
22.8 ps (8K120) between early and late arrival at FF, so nearly every
input fails hold without its buffers at both grades.

The SRAM pins' buffers are at their cause, the 50 ps hold that the SRAMs'
typical-only views apply at FF. The SRAM clock pins are built ahead of the
registers (section 5.2), but the write data registers stand behind clock
gates and are clocked as early at FF. That leaves 0.5 to 4.9 ps of skew
against the SRAM, so the data path must cover the whole hold. At 8K120
only 13 of the 104 SRAM endpoints fail without buffers, and the rest of
the class's 133 buffers keep the repair's margin.

The register to register and scan shift buffers have no failing cause of
their own. Without them every such endpoint meets hold at FF, except 2
(8K60) and 3 (8K120) scan inputs, by at most 4.0 ps. They keep the margin
that hold repair holds (5 ps after the tree, 8 ps on extracted wires)
against about 20 ps of skew from an early launch on a gated branch to a
late capture. The scan shift class holds a third of the buffers at both
grades.

The lane outputs' buffers are at their cause at 8K120, where 61 of the 84
outputs fail the 20 ps output hold (section 6.2) without them, because
the output registers stand behind clock gates and launch ahead of the
reference's late arrival. At 8K60 the outputs meet by 4.9 ps without
them, and the buffers keep the margin.

The hold buffers take 2.26% (8K60) and 1.56% (8K120) of the lane's cell
area, against the 8% limit. The figures without buffers rest on placement
estimates, and only the functional mode was timed.

3 Pin plan
----------

3.1 Lane
~~~~~~~~

All lane ports are on the east edge, on M4 and M6 in turn. The clock pin is
at the middle of the edge, where the top's clock branch for the lane ends.
The ports above it are spread evenly over the north half, those below it
over the south half, from north to south in the order of the table below.

======  ======================================================  =====
Half    Ports, north to south                                   Pins
======  ======================================================  =====
north   cfg_thresh, scan_en, scan_in, scan_out, rst_n,          108
        lim_valid, lim_zero
middle  clk                                                     1
south   in_valid, in_first, in_ready, in_mv, in_data,           208
        hdr_valid, hdr_ready, hdr_data, out_valid, out_ready,
        out_last, out_data
======  ======================================================  =====

Bus bits run from the highest index down. The pitch is 0.49 um in the north
half and 0.25 um in the south half. The thresholds come from the register
port at the north, and the payload goes to the stagers at the south.

3.2 Top
~~~~~~~

The top's ports are placed on the edges given in the table below.

==============================================  ======  ================  ======
Ports                                           Edge    Span              Layers
==============================================  ======  ================  ======
smp_* (195)                                     west    west channel      M4, M6
reg_* (75)                                      north   west half of      M5, M7
                                                        the spine
clk                                             north   die centre        M5
rst_n, por_n, scan_en, scan_in, scan_out (43)   north   east half of      M5, M7
                                                        the spine
axi_* (226)                                     south   the spine         M5, M7
==============================================  ======  ================  ======

Over a lane the top has only M7, which is vertical, so the sample stream
cannot reach the spine over the lanes and enters through the west channel.
Its 195 pins stand at one-track pitch, M4 and M6 in turn, centred on the
channel. The 9.768 um channel offers 203 M4 tracks and 152 M6 tracks, 355 in
all. The pins take 98 M4 tracks (4.7 um) and 97 M6 tracks (6.2 um).

4 Power grid
------------

The grid of each level is given in the table below. Pitches are whole
multiples of the tracks of their layer (5.376 um is 112 M5 tracks and 84 M6
tracks, 2.688 um is 56 M5 tracks, 7.2 um is 90 M8 and M9 tracks).

=====  =====  ======================  =====  ======  =========================
Level  Layer  Role                    Width  Pitch   Joined to
=====  =====  ======================  =====  ======  =========================
lane   M1     rails                   0.018  0.54    M2
lane   M2     rails                   0.018  0.54    M5
lane   M5     straps, over the SRAMs  0.216  2.688   M2, M6, SRAM pins (M4)
lane   M6     straps, supply pins     0.288  5.376   M5
top    M1     rails                   0.018  0.54    M2
top    M2     rails                   0.018  0.54    M5
top    M5     straps, spine           0.216  2.688   M2, M8, SRAM pins (M4)
top    M8     straps, whole die       2.0    7.2     M5, M9
top    M9     straps, supply pins     2.0    7.2     M8, lane pins (M6)
=====  =====  ======================  =====  ======  =========================

Each lane's M6 pins cross the top's M9 straps and join them through stacked
vias, whose M7 and M8 parts are landing pads only. M7 thus carries no supply
strap at the top and stays free for signals over the lanes. The static drop
is shared as 1.0% of 0.63 V (6.3 mV) inside a lane, from its M6 pins, and
2.0% (12.6 mV) at the top, from the bumps to the lane pins.

The top's stacked vias are given a cut pitch of their own. The technology
LEF lets V6 and V7 cuts stand 34 nm apart, while the DRC deck wants 45 nm,
so the stacks from M5 to M8 take a pitch of 78 nm (32 nm cuts). The stacks
that reach V8 (40 nm cuts, 57 nm apart) take 114 nm. On the lanes' 288 nm
M6 pins the via rule draws V6 as 288 nm bars, and M7 may be at most 640 nm
wide. Those stacks therefore take two bars at a pitch of 340 nm (52 nm
apart, on a 628 nm M7 pad) and three rows at 114 nm. Run 35 had three bars
34 nm apart, which DRC found as 572 V6.S.1-2-3 and 113 M7.W.2 markers.

At both levels the M5 straps join the SRAMs' supply pins, M4 bars 96 nm
tall across each macro. The via generator fills the whole height of the pin
with M4, and rule M4.W.3 forbids a vertical width that is an even multiple
of the 24 nm minimum. The flow therefore draws these vias again after the
grid is built, with one V4 cut of 216 x 24 nm (as wide as the strap) and
24 nm of M4 above and below it. The landing is 216 x 72 nm and lies 12 nm
inside either edge of the pin. Two cut rows would need at least 81 nm and
fit no legal height under 96 nm. A lane has 924 such crossings, 330 on each
net of the candidate SRAM and 132 on each net of the sample SRAM, so one
cut carries about 24 uA of the 2 mW that the specification takes for an
SRAM. Run 42's lane GDS held the 96 nm landings, and the top's DRC found
216 M4.W.3 markers in them. The lane's DRC did not, because it reads each
landing together with the SRAM's pin that it lies on.

4.1 Top grid and bumps
~~~~~~~~~~~~~~~~~~~~~~

The top is fed from a square array of bumps over the whole die, with a
pitch of 28.8 um (four M9 strap pitches) in both directions and the two
rails in a checkerboard, under 16 um pads: 63 bumps (31 VDD, 32 VSS) on the
die of run 34.
Each column of bumps stands midway between a VDD strap and the VSS strap
beside it, so the pads of both rails cover their own M9 straps alike.
Sign-off takes each pad as feed points 4 um apart on its rail's straps
under the pad. ``flow/top/bumps.py`` writes these points from the routed
DEF into the ``[power]`` table of the top's sign-off configuration.

The grid and the pitch were set from the router's own drop analysis, at SS
with 10% input activity and M8 and M9 given the extraction rules'
resistance. The lanes' timing views carry no power, so each lane was given
an assumed 30 mW for the estimate, which with the top's own 49 mW makes
about 170 mW (3.0 W/mm2). The estimates on the routed top of run 34 are
given in the table below. They are not sign-off figures, which take the
workload's activity and the lanes' own power.

=============  ==========  ===========
Bump pitch     Lanes idle  Lanes 30 mW
=============  ==========  ===========
43.2 um        11.4 mV     22.9 mV
36.0 um        10.6 mV     12.1 mV
28.8 um        9.9 mV      9.9 mV
every strap    n/a         8.5 mV
=============  ==========  ===========

The 28.8 um array keeps the worst drop at 9.9 mV (1.6%), in the spine, and
fed over every strap the top would still drop 8.5 mV, so the spine's M5
mesh sets most of the drop. With the first grid (M5 straps 0.12 um every
5.376 um, M8 and M9 1.6 um every 10.8 um) the spine alone dropped 33.6 mV
fed over every strap (run 32).

5 Clock plan
------------

There is one clock, ``clk``, entering at the centre of the north edge. The
trunk runs south in the centre channel to the middle of the die and
branches to four points in the strips, one at the height of each lane's
clock pin. A lane's clock pin and the strip registers that face it hang from
that one branch, so the common path cancels most of the OCV term on the
boundary paths. The insertion budget at SS is given in the table below.

===========================================================  ======
Segment                                                      Target
===========================================================  ======
Top trunk, clk port to a lane clock pin                      200
Lane tree, lane clock pin to lane flops and SRAM clock pins  220
Top sinks (flops, map and stager SRAM clock pins)            420
SRAM clock pins, both levels, ahead of their flops           25
Limit, any flop or SRAM clock pin                            595
Skew over the flat design                                    100
===========================================================  ======

Each lane publishes its tree's latency in its timing view, and the top
balances its own sinks to the trunk plus that latency. The SRAM clock pins
are targeted early because the SRAMs' typical-only hold of 50 ps applies
unchanged at FF. The placement stages time the clock as ideal.

5.1 Top tree
~~~~~~~~~~~~

The top's trunk is placed by the clock stage, not by the tree builder,
because the builder hangs the lanes' clock pins on a tree of their own: in
a trial on the placed top, all four lane pins hung from two leaf buffers
and shared only the first two buffers with their strip registers. The
trunk's cells are given in the table below. All are LVT.

================  ========  ==============================================  ===============================
Cell              Master    Place                                           Drives
================  ========  ==============================================  ===============================
clock_root        BUFx16f   under the clk port, 1 um inside the core        clock_centre
clock_centre      BUFx16f   centre channel, midway between the lane pins'   clock_west, clock_east, the
                            heights                                         spine and SRAM branches
clock_west, east  BUFx16f   strip centre, same height                       the branches of that side
clock_branchN     BUFx12f   3 um into the strip beside lane N's clock pin   lane N's driver, the tree of
                                                                            strip N, strip N's clock gate
clock_laneN       BUFx16f   1.5 um from lane N's clock pin                  lane N's clock pin
clock_spine       BUFx12f   beside clock_centre                             the spine's tree and its gates
clock_sram        BUFx12f   beside clock_centre                             the four spine SRAMs
================  ========  ==============================================  ===============================

The tree builder then builds a tree below each branch and below each clock
gate. It builds a gate's tree apart from the one that feeds the gate, so the
gated registers would come 80 to 140 ps after their neighbours. The sinks
are therefore balanced in 18 groups: each lane (its clock pin plus its
latency), the strip registers of each lane, the spine's registers, the
spine SRAMs, and the registers behind each of the eight clock gates. Every
group is delayed by a chain of BUFx4 cells to the latest group, ending
between 8 ps early and one cell's delay less 8 ps late. A group's time is
its mean latency midway between early and late, taken at SS and at FF, the
latter scaled by 1.7, and averaged, because the lane's tree slows by a
larger share than the top's chains from FF to SS. The lanes' latency is the
mean that each lane publishes for each corner beside its views, or the
view's own clock tree latency where no such file exists. The SRAM group is
compared 25 ps late, so its pins end up 25 ps early at SS.

Before the trees are built, each clock gate is placed midway between the
centre of its registers and the driver of its enable, held inside the
registers' bounding box. Placement leaves a gate beside the register port
that enables it, up to 150 um from its registers, and the gate's own tree
would then set the latest group. At the centre of its registers alone,
the register port's program gate stood 44 um from its enable's driver at
the ``reg_addr`` pins, on the top's worst path. A gate's delay cells stand
beside the gate, and those of the other groups beside their branch
buffer. The branch buffer therefore drives the long wire to a gate, and
the gate sees a sharp edge. With its chain at the spine branch, the
program gate saw 73 ps of clock slew and 79 ps of setup at its enable, and
the flow's routed slack on ``reg_addr`` into the gate was -0.2 ps at 8K60.
It is now +50.3 ps (run 55).

The tree stage balances on placement estimates, which put the trunk about
40 ps later than extraction does. The ECO stage therefore balances the
groups again on extracted parasitics, adding or removing delay cells.

The tree stage fails unless each lane's clock pin and each of the 637
strip registers that face it are clocked through that lane's branch
buffer, and the final stage checks the same again. After the tree, the top's own four
scan chains are stitched again in order of their registers' clock groups,
so that neighbours on a chain share a clock buffer. This cut the hold
buffers on scan inputs from 1,216 to 160. The shift paths of the lanes'
chains are not changed.

5.2 Lane tree
~~~~~~~~~~~~~

The lane's tree is built by the tree builder from the lane's clock pin with
LVT buffers from BUFx4 to BUFx24, the threshold of the flops, and a BUFx24
root. Clock wires are routed on M4 to M6 and estimated as M5 while the tree
is built, since the kit's default clock wire has more than twice M5's
resistance. The builder aims at 45 ps of slew at the registers at SS.

Synthesis turns register enables into ICGx1 clock gates of at most 64
registers each, beside the gates that the RTL places, and the scan swap
ties every gate's test enable to ``scan_en``. The lane holds 115 gates, 62
of them inferred.

Two groups of sinks are clocked ahead of the registers' mean latency, by
targets that the builder builds as skew:

- The SRAM clock pins are asked for 40 ps at SS and come 35 ps ahead, to
  cover the SRAMs' 50 ps hold, which their typical-only views apply at
  every corner. The advance shrinks with the tree's delay, to 24 ps at TT and
  18 ps at FF.
- The registers that capture an input port are asked for 10 ps at SS and
  come 9 ps ahead. The top guarantees only 10 ps of hold at the lane's
  inputs from the mean arrival (section 6.2), so hold repair pads the rest
  of each input path inside the lane. Registers that also launch an output
  port keep their place, because their output hold would suffer.

After the tree the four scan chains are stitched again in the order of
their registers' clock groups (the leaf net, or the net ahead of a clock
gate), so that neighbours on a chain share a clock buffer. The SDC is then
read again with the tree built, so that the port budgets count from the
mean arrival, and setup and hold are repaired at SS, TT and FF. Hold keeps
5 ps in hand after the tree and 8 ps on the extracted routes, where only
the ends that miss it are padded.

The lane publishes its latency in ``clock_latency.txt`` beside its views.
The abstract step measures it on the routed database with extracted wires
and a sharp edge at the clock pin, and the top balances its sinks to the
mean. The figures are given in the table below, in ps.

======  =============  ==============  =============  ==================
Corner  Register mean  First register  Last register  Earliest SRAM pin
======  =============  ==============  =============  ==================
SS      179.3          157.0           188.3          145.9
TT      134.2          116.8           141.1          111.7
FF      109.1          94.5            115.3          92.6
======  =============  ==============  =============  ==================

Sign-off times the lane alone with a BUFx2 driving its clock pin, which
slows the root's edge, so it reads a mean latency of 222.9 ps at SS.

6 Port budgets
--------------

6.1 Top
~~~~~~~

The top's budgets are the specification's and are given in the table below.
Each counts from the mean clock arrival at the registers (``at_mean_arrival``,
the sign-off command's SDC procedure), for inputs and outputs alike, with a
minimum delay of 0.

================  =========================  ==========  ==========
Interface         Ports                      Functional  Shift
================  =========================  ==========  ==========
Sample stream     smp_*                      380         3,000
AXI4 write        axi_*                      470         3,000
Register port     reg_*                      500         3,000
Scan              scan_in, scan_out          283         3,000
Resets            rst_n, por_n               max delay   max delay
                                             943         943
================  =========================  ==========  ==========

``rst_n`` and ``por_n`` are asynchronous. Their paths are bounded by a
maximum delay of one period with clock latency ignored, and their hold is
not checked, because their release is resynchronized.

6.2 Lane
~~~~~~~~

Every lane port is registered on both sides of the boundary, so each
boundary path runs from a top strip register to a lane register or back,
within one period less the setup uncertainty, 913 ps. The top's side of the
path is given the same share as the top's tightest interface, the sample
stream (380 ps, 40% of the period), rounded to 377 ps. It has to cover the
items in the table below.

===================================================  =======
Item on the top side                                 Allowed
===================================================  =======
Strip register clock-to-output at SS                 60
Wire of up to 20 um with one buffer                  40
Hold buffers on the top side                         80
Skew between lane and strip registers (flat limit)   100
5% OCV on the above                                  15
Margin for placement                                 82
Top side, 40% of the period                          377
===================================================  =======

The lane keeps the other 536 ps for a path that holds one register and at
most a buffer, so the lane's budget is easy by design and the top's carries
the margin. The lane's inputs are given a minimum delay of 10 ps, the hold
that the top guarantees from the lane's budget reference. Run 39 found the
earliest input of the routed top at 30.8 ps at FF, where 50 ps had been
assumed, so the guarantee was lowered to what the top delivers with about
20 ps in hand, and the lane repairs the rest of its input hold itself,
with hold buffers ahead of its input registers. In turn the lane holds
every output until 20 ps after the reference (a minimum output delay of
-20 ps), because the top's registers at the lane's outputs stand next to
the pins and need a few picoseconds of hold there. The scan ports are wired
straight to the top's scan ports, which take 283 ps outside the top (3,000
ps in the shift mode), and the top's route from them to a lane pin takes up
to about 370 ps at SS. The lane's scan ports are therefore given the top's
port budget plus 400 ps (scan inputs) and 360 ps (scan outputs) in the
functional mode, and plus 700 ps in the shift mode. ``make
check-lane-budgets`` measures the top's side of every lane pin on the
routed top against these budgets (section 9). The lane's budgets are
given in the table below.

=================================================  ===========  ===========
Ports                                              Max delay    Min delay
=================================================  ===========  ===========
Inputs: in_*, lim_*, cfg_thresh, out_ready,        377          10
hdr_ready, rst_n
Outputs: in_ready, out_*, hdr_*                    377          -20
scan_in, functional mode                           680          10
scan_out, functional mode                          640          -20
Shift mode, every port but scan                    3,000        10, -20
Shift mode, scan_in and scan_out                   3,700        10, -20
=================================================  ===========  ===========

``scan_en`` is held at 0 in the functional mode and 1 in the shift mode. The
flow leaves it free, so that shift paths get hold repair.

6.3 Top cells at the lane pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own timing does not hold the top's side of a lane pin to the
lane's share of section 6.2, so the placement step moves the cells of
every boundary path to the lane pins after global placement and before
legalization:

- each register that captures a lane output, with the gates between the
  pin and the register, at most three deep;
- each register that drives a lane input, with the buffers and inverters
  between it and the pin and the gates that feed only that register (run
  50);
- the credit logic, the gates between a lane's outputs (its pins or the
  registers that capture them) and a register that drives one of its
  inputs (run 55).

A credit gate that also serves other logic, such as the word count decode
that enables the word buffer in the spine, is copied (``credit_copy_N``).
The copy serves the lane's register at the pins, and the original serves
the rest where the placer put it, so that neither path crosses the strip
twice. Logic that another lane's register reaches, the input distributor's
control, stays in place with all that it drives, because it serves every
lane. A register that drives several lane pins goes to the centre of
their bounding box.

The step's counts and the setup at SS of the placement before the stitch
stage's repair (``5_place``, ideal clocks) are given in the table below,
from run 55.

=====================================  ============  ============
Figure                                 8K60          8K120
=====================================  ============  ============
Registers at lane inputs               828           828
Credit gates moved to the pins         31            30
Credit gates copied                    92            78
Cells moved to the pins                3,390         3,146
Setup at ``5_place``, before repair    -31.7 ps      +1.3 ps
TNS at ``5_place``                     -380.9 ps     0.0 ps
Setup at ``6_stitch``, after repair    +61.8 ps      +36.2 ps
=====================================  ============  ============

Both grades stay within 5% of the period (-47 ps) before repair. The 8K60
figure lies on the word count decode of ``g_lane_port[1]``, whose original
gates drive the word buffer's enables through repair buffers, and the
stitch stage's repair closes it. Without the credit rule the 8K60 top read
-0.5 ps and the 8K120 top -130.3 ps at this stage.

7 Scan
------

Every rising-edge flop becomes its scan twin (DFFHQNxN to SDFHxN, same
threshold) after the floorplan, and the chains are stitched by location
after the first placement. SDFH has only QN, so each chain inverts at every
stage. The flops are ordered along a serpentine of horizontal bands about
three flop pitches tall and cut into chains of equal length, so each chain
is one compact stretch of the serpentine. The chains are given in the table
below.

=====  ==========================  ================  ========================
Level  Chains                      Ports             Flops off the chains
=====  ==========================  ================  ========================
lane   4, 1,521 or 1,522 flops     scan_in[3:0],     none
                                   scan_out[3:0]
top    4 own, 1,474 or 1,475       scan_in[19:16],   the rst_n and por_n
       flops                       scan_out[19:16]   synchronizers (4 flops)
top    16 of the lanes             scan_in[15:0],    
                                   scan_out[15:0]
=====  ==========================  ================  ========================

Lane n's chains run to top ports [4n+3:4n] as the RTL wires them. The
synchronizer stages are found from the asynchronous inputs: the flops whose
D pin ``rst_n`` or ``por_n`` reaches through logic, and the flop after each.
Flops with an asynchronous reset have no scan twin and stay off the chains
too.

Every scan port has a buffer of its own between the port and the chain,
placed at the port, because each switches in the shift mode. The swap also
ties the test enable of every clock gate to ``scan_en``, so the registers
behind a gate shift. The clock tree stage stitches the lane's chains again
by clock group (section 5.2).

``make check-scan`` flushes a random pattern through every chain of the
routed netlists in the simulator, in zero delay with the kit's cell models,
the top together with four copies of the lane's netlist. The length and
polarity of each chain are first traced through the netlist under test, from
``scan_in`` through every scan flop (SI to QN), buffer, inverter or lockup
latch to ``scan_out``, and at the top through each lane macro with the
lengths traced from the lane's own netlist. The trace fails on a loop, a
dead end, a fork, a ``scan_out`` that no ``scan_in`` reaches, a scan flop on
no chain and a netlist line that it cannot read. The stitch reports are
printed beside the traced lengths but not used, because the top's report is
written before the clock tree stage stitches its chains again. Each
``scan_out`` must then repeat its ``scan_in`` exactly the traced length
later, with the traced polarity, and show no unknown value once the chain is
full. Copies of the lane's netlist in which chain 2 continues from the
middle of chain 1, or in which one flop is taken off chain 2, must fail it
(``make check-targets-bad``). A copy in which that flop moves into chain 1
must pass with its traced lengths and fail with the unchanged ones. The kit
has simulation models of the regular-threshold cells only, so the low and
super-low threshold cells run on copies of them with the names changed.

8 Routing layers
----------------

The layers of each level are given in the table below.

=====  ==============  ==============================  ==================
Level  Signals         Supply                          Pins
=====  ==============  ==============================  ==================
lane   M2 to M6        M1, M2, M5, M6                  signals M4, M6;
                                                       supply M6
top    M2 to M7        M1, M2, M5, M8, M9 (M7 and M8   signals M4 to M7;
                       as via landings over lanes)     supply M9
=====  ==============  ==============================  ==================

8.1 Top routing
~~~~~~~~~~~~~~~

The top is routed after the tree in four stages, each with a saved
database: global route with repair on its estimates (``8_grt``), detailed
route (``9_route``), the ECO stage (``10_eco``) and the final stage. Clock
nets keep to M4 to M7. Global routing keeps a share of each layer's tracks
for the detailed router, as given in the table below.

======  =========  ==============================================================
Layer   Kept back  Reason
======  =========  ==============================================================
M2-M5   25%        pin access in the strips and the spine
M6      none       the only horizontal layer across the spine SRAMs, which block
                   M1 to M4, and the landing layer of the M5 mesh's stacked vias
M7      15%        the only layer over the lanes
======  =========  ==============================================================

With 30% kept back on every layer, 24 gcell edges beside the header SRAM
overflowed on M6. The stage fails on overflow. Setup is repaired to 10 ps
and hold to 2 ps in hand after the tree and again in the ECO stage; at
global route hold is only mended where it misses, since the repair
otherwise pads every end that meets hold narrowly.

Signal wires start at M2 in the detailed route, as in the lane, and the
router reaches the cells' M1 pins by vias from M2. Up to run 50 the top was
routed from M1, and about 15,000 short M1 segments at pins widened the M1
around a cell's V0, which the DRC deck reads as V0.M1.AUX.3 (run 54).

In the tree stage, once the scan chains are stitched again, every port
that meets a logic cell with no buffer between is given a buffer of its own
at the port, which the repairs keep, because sign-off wants a buffer at
each port and repair had left 11 ports without one.

The ECO stage times the routed top on extracted parasitics, its own or
sign-off's (``ECO_PARASITICS`` names sign-off's folder of SPEF files), runs
any edits written in ``flow/top/eco_edits.tcl``, and repairs setup and
hold. If any cell changed, every signal wire is taken off and routed again
along the global routes, which the incremental global route keeps: moved
cells left wires behind that the router could not clear around them
(4,200 markers in a trial), and the whole top routes in about 20 s. The
final stage checks antennas (the kit states no antenna rules and has no
diode), fills every row with filler cells of each threshold, and writes
the database, DEF, netlist and extracted SPEF. The GDS is then streamed by
KLayout from the DEF (``flow/top/merge_gds.py``). It takes the kit's cell
layouts and the lane's own GDS, whose copies of the kit's cells are folded
into the kit's, while its vias keep their own names. The spine SRAMs have no
layout and stay empty cells.

8.2 Lane routing
~~~~~~~~~~~~~~~~

The lane is routed after the tree in four stages, each with a saved
database: global route with repair on its estimates (``8_grt``), detailed
route (``9_route``), the ECO stage (``10_eco``) and the final stage. Signal
nets use M2 to M6 and clock nets M4 to M6. Global routing keeps 25% of each
layer's tracks for the detailed router, as the kit's own flow does, and the
stage fails on overflow. The tightest place is beside the sample SRAM's
pins, at 86% of what detailed routing can fill.

The ECO stage extracts the routed lane and repairs setup and hold where
they miss their margins (5 ps and 8 ps), routes the touched nets again and
checks antennas, of which the kit states no rules. The final stage fills
every row with decaps and fillers of each threshold and writes the
database, the DEF and the netlist ahead of extraction. The GDS is streamed
by KLayout from the DEF (``flow/common/merge_gds.py``) with the kit's layer
map and cell layouts. The SRAMs have no layout and stay empty cells.

9 Checks
--------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan plan. Its checks and limits are given in
the table below.

==============  ===========================================================
Check           Passes when
==============  ===========================================================
utilization     a lane's cells, taps and SRAMs cover 55.5% to 59.0% of its
                core
keepouts        no cell stands within 2 um of an SRAM or a lane
channel_west,   the channel between the two lanes of a side is at most
channel_east    10 um
macros          every SRAM and lane has the orientation and place of
                section 2, and at the top every SRAM's pins face the centre
pin_sides       every port is on its edge, span and layers of section 3,
                and the lane's supply pins are on M6
west_window     every sample-stream pin is on its own M4 or M6 track
layers          no signal setting, wire or pin above the specification's top
                layer, no supply above its top supply layer, and at the top
                no supply strap on M7
chains          every chain runs from its scan_in to its scan_out, every
                scan flop is on one chain, chain lengths differ by at most
                one, and only synchronizer flops are plain
==============  ===========================================================

Each run also breaks a copy of the design in five ways (a turned SRAM or
lane, a pin moved to the west edge, a cut chain, a cell in a halo, a supply
strap on M7) and fails unless each of those checks fails on it.

``make check-lane-budgets`` (``scripts/targets/lane_budgets.tcl``, part of
``make signoff``) times the routed top with the lane's timing view of each
corner, one session a mode and corner at SS and FF, with the parasitics
that sign-off extracted. The lane's budget reference is the lane's clock
pin plus the mean register latency that the lane publishes, early and late
with the lane's own derates. For every lane pin that the lane's constraints
budget, the check takes the latest and earliest arrival at an input from a
top register or port, and the top's required time at an output for paths
to a top register or port. It fails where an input arrives later than the
lane's share or earlier than the hold guarantee, where the top needs more
than the share after an output, where a budgeted pin has no path, and on
any line of the lane's constraints that it cannot read. The clock, scan
enable and ``out_last``, which the top does not read, are not measured. A
copy of the lane's constraints with a share of 40 ps is its bad input in
``make check-targets-bad``.

10 Lane results
---------------

The routed lane of run 43 at one sample a lane cycle gives the figures in
the table below. Timing figures are sign-off's slack and clock checks on the
final DEF with extracted wires, in the functional mode. Paths through the
SRAMs rest on their typical-only views and are estimates. Cells and cell
area leave out taps, fillers and decaps.

==============================  ======================  ==================
Figure                          Lane                    Limit
==============================  ======================  ==================
Cells                           22,766                  44,000
Registers                       6,087
Cell area                       3,983.1 um2
Lane die                        80.68 x 109.08 um
Utilization, final              59%
Setup slack, SS                 +43.4 ps                0
Hold slack, FF                  +6.6 ps                 0
Hold slack, SS and TT           +21.9 ps, +13.4 ps      0
Hold buffers                    1,188, 2.26% of area    8% (flat)
SLVT share of cells             10.9%                   32%
Mean latency, SS, TT, FF        222.9, 160.4, 125.9 ps
Clock skew at registers         29.6 ps
Port registers from the mean    6.2 ps                  47.2 ps
Clock slew at TT                31.5 ps                 60 ps
Global route overflow           0
Router violations               0
Antenna violations              0
Static drop, VDD and VSS        0.195%, 0.200%          1.0%
==============================  ======================  ==================

The static drop is sign-off's, from the lane's M6 pins at the workload's
activity. The router's own drop estimate, which the layouts up to run 42
quoted from run 13, was not run on this layout.

Runs 14 to 42 kept the lane's layout of run 13. Run 43 built it again with
the SRAM via landings of section 4 and the port budgets of section 6.2, and
in its whole sign-off every check of the lane passed, with 19.0 mW at the
workload.

11 Top results
--------------

The routed top of run 34 (``runs/``) was built with the lane's routed views
of one abstract run, copied aside so that the lane could not change during
the run. Its figures are given in the table below. Top-level timing is the
router's own extraction and sign-off's (``--only slack,electrical,clocks``);
the flat figures are the project's scripts on both routed netlists with
their extracted parasitics. Paths through the SRAMs rest on typical-only
views, so every slack is an estimate.

==========================================  ==============  ===============
Figure                                      Limit           Run 34
==========================================  ==============  ===============
Die                                                         246.56 x 232.47
Channel between lanes                       10 um           9.768 um
Top cells (cell area)                                       32,725 (4,412)
Setup slack at SS, top, sign-off            0               +4.1 ps
Hold slack at FF, top, sign-off             0               +9.6 ps
Top registers' skew, sign-off                               38.3 ps
Port registers from the mean, sign-off      47.2 ps         22.4 ps
Clock slew at TT, sign-off                  60 ps           24.2 ps
Setup slack at SS, flat (func)              0               +7.7 ps
Hold slack at FF, flat (func)               0               +8.1 ps
Hold slack at FF, flat (shift)              0               +8.1 ps
Insertion delay, flat, any register         595 ps          410.2 ps
Skew, flat                                  100 ps          71.8 ps
Hold buffers, flat share of cell area       8%              1.25%
SLVT share, flat                            32%             8.99%
Global route overflow                       none            none
Router markers after route and ECO          none            0 and 0
Static drop, router's estimate              2.0%            1.6%
==========================================  ==============  ===============

Sign-off's slack, electrical and clock checks passed. The flat skew runs
from a lane SRAM's clock pin, which the lane clocks early on purpose, to a
top register. The setup margin at SS moved from +43.9 to +4.1 ps between
two builds of the same netlist, on one path from the register port to the
distributor. The drop estimate takes 30 mW for each lane, since the lanes'
views carry no power.

The top was rebuilt twice after run 34 (runs 35 and 36), and run 38 ran
the whole sign-off on the last layout, which left the DRC row open. Run 40 rebuilt it once more, with the
distributor's own copy of the row count and the port nets kept from repair,
and the whole sign-off of run 42 for release 1.0 left one DRC row open. Run
43 built both levels again for release 1.1, with the SRAM via landings of
section 4, a strip register at every lane output placed beside the lane pin,
and the lane budgets of section 6.2, and both levels signed off in that one
run. The figures of runs 42 and 43 are given in the table below, with the
flat figures of the project's scripts on the same runs.

==========================================  ==============  ===============  ===============
Figure                                      Limit           Run 42           Run 43
==========================================  ==============  ===============  ===============
Top cells (cell area)                                       33,003 (4,451)   33,834 (4,668)
Setup slack at SS, top, sign-off            0               +33.5 ps         +14.7 ps
Hold slack at FF, top, sign-off             0               +10.2 ps         +9.5 ps
Top registers' skew, sign-off                               24.5 ps          38.2 ps
Clock slew at TT, sign-off                  60 ps           23.4 ps          23.0 ps
Setup slack at SS, flat (func)              0               +36.2 ps         +14.3 ps
Hold slack at FF, flat (func and shift)     0               +6.9 ps          +6.9 ps
Insertion delay, flat, any register         595 ps          418.6 ps         409.6 ps
Skew, flat                                  100 ps          67.1 ps          72.5 ps
Hold buffers, flat share of cell area       8%              1.25%            2.54%
Static drop, sign-off, VDD and VSS          2.0%            1.64%, 1.44%     1.64%, 1.44%
Power at TT, workload, whole design                         111.4 mW         112.0 mW
DRC markers judged                          none            216 (open)       0
==========================================  ==============  ===============  ===============

Run 42's DRC markers lay in the M4 landings of the lane SRAMs' supply vias
(section 4). Run 43 draws those landings 72 nm tall, no marker is left, and
every check of both levels passed. The worst setup path of run 43 is still
the register port behind ``reg_addr``, within the port's 500 ps budget. It
ends at threshold registers behind the register port's program clock gate
(``u_program_gate``), whose clock comes about 31 ps ahead of the budget
reference. The distributor's row product has +57.6 ps from its own copy of
the row count (run 40).

12 Hand-off views
-----------------

``make handoff`` gathers each level's views into ``build/handoff/rfc_lane``
and ``build/handoff/breda_rfc``. The files are given in the table below.
Every Liberty view, parasitics file and budget table is written in a session
that loads one corner, from the final database and the functional SDC
without its port drivers, since a timing model would count the driver's
delay into every arc. Each folder lists the hashes of its files in
``SHA256SUMS``.

=================================  ========================================
File                               Content
=================================  ========================================
``NAME.gds``                       merged layout, as given to sign-off
``NAME.lef``                       abstract, written with the slow view
``NAME_CORNER.lib``                timing view at slow, typical and fast
``NAME_CORNER.spef``               extracted parasitics of the final layout
``NAME.v``                         routed netlist without physical cells
``NAME.func.sdc``, ``.shift.sdc``  constraints of both modes
``NAME_budgets_CORNER.txt``        worst slack inside the level of each
                                   port, setup at slow and typical, hold at
                                   fast, against the SDC's outside budget
``rfc_lane_clock_latency.txt``     the lane's tree latency from its clock
                                   pin at each corner (registers' mean,
                                   first and last, earliest SRAM pin)
=================================  ========================================

The kit has one set of extraction rules, so the three parasitics files
differ only in their headers and in the last digit of a few values. The
lane's budgets are those of section 6.2 (377 ps of each path outside the
lane, 10 ps of hold guaranteed at its inputs, outputs held 20 ps past the
reference), and every lane instance shares them. ``make
check-lane-budgets`` measures the top's side of every lane pin against
them on the routed top (section 9), and passed in run 43.

``build/handoff/flat`` holds the flat timing of both levels together, from
the last ``make signoff``: for each mode at SS and FF the summary, the ten
worst setup and hold paths, and the worst paths by class
(``paths_MODE_CORNER.txt``, section 11), with their hashes.


13 The 8K120 grade
------------------

The 8K120 grade is the same design at two samples a lane cycle. It takes
one block every 48 cycles, enough for 8K at 120 frames a second, and has its
own hardened lane and its own outline. The make variable ``GRADE`` selects
it (``GRADE=8k120``, with ``8k60`` the default). The grade changes only the
items in the table below. The RTL, the constraints, the stage scripts, the
pin plans, the SRAM places and the clock plan are shared, and every
floorplan figure is found by query as in sections 2 to 5.

=========================  ==============================  ====================================
Item                       8K60 (release 1.1)              8K120
=========================  ==============================  ====================================
Sizing package             rtl/common/rfc_params_pkg.sv    rtl/grades/8k120/rfc_params_pkg.sv
File lists                 rtl/rfc_lane.f, breda_rfc.f     rtl/grades/8k120/rfc_lane.f,
                                                           breda_rfc.f
Design descriptions        designs/rfc_lane.json,          designs/rfc_lane_8k120.json,
                           design.json                     designs/breda_rfc_8k120.json
Bench cases                tests/cases                     tests/cases/spc2
Build folder               build/flow                      build/8k120/flow
Sign-off configurations    signoff/rfc_lane.toml,          signoff/rfc_lane_8k120.toml,
                           breda_rfc.toml                  breda_rfc_8k120.toml
Bump array                 28.8 um                         28.8 um
=========================  ==============================  ====================================

The module, instance and macro names do not change, so both grades cannot be
loaded into one session. The 8K60 netlists of both levels are proved equal
to release 1.1's RTL by ``make equiv-release`` (run 46).

13.1 Outline
~~~~~~~~~~~~

The lane's height is set by the spine and stays 109.08 um. The floorplan
stage computes the width from the netlist at 56% utilization, as section
2.2 gives, so the lane grows only at its outer (SRAM) edge. The figures of
the 8K120 lane are given in the table below, from the synthesis and
floorplan reports of run 47.

=============================================  ==================
Figure                                         Value
=============================================  ==================
Cells at synthesis, SRAMs left out             24,347
Registers                                      7,410
Cell area at synthesis                         4,009.7 um2
Scan swap, 7,410 flops of 0.0729 um2           540.2 um2
Cell area after the scan swap                  4,549.9 um2
SRAMs, 16.72 x 42.0 and 8.36 x 33.6            983.1 um2
Taps, 2,264 of 0.108 x 0.27                    66.0 um2
Sum                                            5,599.1 um2
Core width, 5,599.1 / (0.56 x 108.0)           92.578, 92.610 on
                                               the 0.054 um site
Lane die, core width + 2 x 1.08                94.77 x 109.08 um
Lane die area                                  10,338 um2
=============================================  ==================

The plan expected about 94.4 um. It took the cell area as the synthesis
report's total less the SRAMs' drawn area (3,989.8 um2), but that total
counts the SRAMs by their Liberty area, which is 20.0 um2 smaller than
their outlines. The floorplan stage counts every cell by its LEF size.

The top's die is two lanes and the 85.16 um spine of section 2.3, 2 x
94.77 + 85.16 = 274.70 um, or 274.752 um on the site, by the same 232.47
um: 63,872 um2. The channels between the lanes stay 9.768 um, and the lanes
stand flush with the die's west and east edges, so the sample stream's pins
and the strips keep their places relative to the spine. The top's own
logic is 20,992 cells at synthesis against the plan's 21,000, with the
same 5,903 registers as the 8K60 top. The SPC = 2 lane is 21% larger than
the SPC = 1 lane (24,347 against 20,132 cells at synthesis) and within 3%
of the plan's 25,000. The growth lies where two samples a unit widen the
datapath: the lossy path (+1,545 cells), the two packers (+1,330), the
packer FIFO (+772, its registers from 1,213 to 2,005), the candidate SRAM's
wrapper (+378) and the lossless path (+276). The edge estimator and the
sample buffer take the input at its own rate and do not change.

The tables of ``make cell-table`` for this grade are kept in
``doc/cell_table_8k120.rst``, written from the stage databases of run 47.
Layout adds 2,973 cells to the lane (12.2%), 999 of them for hold, and
11,476 to the top (55%), 2,219 of them for hold.

13.2 Placement and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were placed on their own outlines with scan flops swapped in,
the chains stitched, clock gates inferred, 5% OCV and 30 ps of setup
uncertainty, the top with the 8K120 lane's abstract. The setup slack at SS
on the stitched placement (``make placed-timing``, ideal clocks and
placement estimates) is given in the table below, with the later stages of
the same run. The top was placed again in run 55 with the credit logic at
the lane pins (section 6.3), and its functional figures of that run are
given beside those of run 47. The lane did not change.

==============================  ============  ============  ============  ============  ============
Figure                          Lane, func    Lane, shift   Top, func     Top, shift    Top, func
                                (run 47)      (run 47)      (run 47)      (run 47)      (run 55)
==============================  ============  ============  ============  ============  ============
Placed setup WNS, TNS at SS     0.0, 0.0      0.0, 0.0      0.0, 0.0      0.0, 0.0      0.0, 0.0
Placed worst setup slack        +39.3 ps      +6,069.2 ps   +35.7 ps      +828.5 ps     +36.2 ps
Before the setup repair         +9.9 ps                     -130.3 ps                   +1.3 ps
Setup after the tree, SS        +33.3 ps                    +2.9 ps                     +1.4 ps
Setup at global route, SS       +30.6 ps                    +41.0 ps                    +8.1 ps
Hold at global route, FF        +5.3 ps                     +3.2 ps                     +10.5 ps
Global route overflow           0                           0                           0
==============================  ============  ============  ============  ============  ============

The lane's worst placed path is in the lossy path, from ``s2_valid`` into
the candidate registers of stage 2, and after the tree the lossy
reconstruction loop itself (``history`` to ``history``) is worst, at
+30.6 ps at global route. The frozen RTL therefore meets at two samples a
lane cycle, and no retiming was needed. The top's worst placed path runs
from the register port's input ``reg_addr`` to its read data registers,
with 500 ps of the period outside the block, as in release 1.1. Before the
stitch stage's setup repair, the top now meets with +1.3 ps, on lane 3's
credit path from ``in_ready`` to ``lane_in_data`` beside its pins (run
55). Run 47 read -130.3 ps there, on a strip's credit path whose word
count gates stayed among the word buffer's registers in the spine, about
80 um from the lane's pins.

The top's global route ends with no overflow. After the repair on the
global routes, the incremental route leaves 11 gcell edges one track over
the capacity that it keeps back for the detailed router, none over its
real tracks, around the register port's pins above the west map. The
8K60 top shows the same. Both levels were routed to the end in the same
run, with no router violation. Routed again from M2 (run 54), the top's
sign-off slack reads +42.1 ps setup at SS and +9.6 ps hold at FF, and its
DRC passes on the windows that the sign-off command samples. With the
clock gates and credit logic of run 55, and the port budgets' reference
pin picked after the parasitics (run 59), the release run of both grades
(run 60) signed the 8K120 lane off at +36.8 ps setup at SS and +6.8 ps hold
at FF, and the top at +29.8 ps and +8.3 ps, on the register port's
``reg_addr`` into its read data, with no router marker.

13.3 Static drop
~~~~~~~~~~~~~~~~

The top's static drop was measured by the sign-off command's drop check
on the routed top of run 47, with each lane at the 20.76 mW of the 8K120
lane's own sign-off run and the top's activity from the grade's workload,
one block every 48 cycles (run 48). The results are given in the table
below.

=============================  ===============  ===============  ===============
Figure                         Release 1.1      8K120, 28.8 um   8K120, 21.6 um
=============================  ===============  ===============  ===============
Lane power, workload, TT       19.0 mW          20.76 mW         20.76 mW
Whole power, TT                112.0 mW         119.85 mW        119.85 mW
Top drop, VDD and VSS          1.640%, 1.437%   1.773%, 1.529%   1.352%, 1.006%
Lane drop, VDD and VSS         0.195%, 0.200%   0.371%, 0.200%   0.371%, 0.200%
=============================  ===============  ===============  ===============

The top stays under the 1.9% at which the grade would take its own bump
array or lane-pin via stacks, so it keeps release 1.1's 28.8 um array and
two-bar stacks. The lanes drew 9% more power than at one sample a cycle,
well below the 25 to 30 mW that the plan had feared. A 21.6 um array (three
M9 strap pitches, 121 bumps) reads 0.42 points less at the top and stands
ready should the lane's power grow. The lane and the top together drop
2.144% against the 3% per rail.

13.4 What was not run
~~~~~~~~~~~~~~~~~~~~~

Both levels of the grade were signed off in run 60, with their record in
``runs/signoff.csv`` and the outline's die-area goals met (lane 10,337.5
um2 against 10,350, top 63,871.6 um2 against 63,950). CI runs only a
reduced set at this grade. The SRAM views are typical only, so every slack
through an SRAM, the power and the drop are estimates.


14 ECO 1: the AXI error count
-----------------------------

This section describes release 2.1 as built from its tag,
``release-2.1``. From release 3.0 on, AXI_ERRORS is in the RTL, and the
ECO stages, patches, start digests and ECO levels named below are no longer
in main.

Release 2.1 adds one register, AXI_ERRORS (BREDA-RFC Interface, section
4.2), to the routed top of each grade as a functional ECO. The lanes, the
release's RTL, testbench, constraints and flow scripts are unchanged, so
``make`` rebuilds release 2.0's databases, and the ECO is a sequence of
stage scripts on the routed top (``flow/eco1``). The RTL and testbench
changes are patches in ``eco/``, applied to copies in the build folder.
The ECO levels are ``breda_rfc_eco1`` (8K60) and ``breda_rfc_8k120_eco1``
(8K120), with the base tops' limits and their own configurations.

14.1 Start
~~~~~~~~~~

The start is release 2.0's routed top of the grade as ``make`` rebuilds
it. The GDS writer stores its time, so the start is proved by the SHA-256
of the routed DEF instead, committed in ``eco/start_GRADE.sha256`` and
written by ``make eco-start-digest`` from release 2.0's build. ``make
check-eco-start`` compares it before the first ECO stage runs, and ``make
check-eco-start-bad`` runs it on a copy of the DEF with one cell moved,
which it must fail. The start stage removes the fill, which comes back in
the final stage, and lists the start's cells and, for every signal net,
its pins with their cells' places.

14.2 Edit
~~~~~~~~~

The patched RTL is synthesized as the top is, and that netlist is the ECO
level's reference for equivalence. The fan-in cones of the 32 counter
registers are copied from it, up to registers and ports, by
``flow/eco1/cones.py``. The cones' inputs join the released nets that carry
the same signals: register outputs at their buffered copy nearest to the
new cells, and each port signal (``reg_addr[7:2]``, ``reg_req``,
``reg_write``) through one input buffer of its own, placed at the driver
of the copy that no hold buffer delays and that has the most setup slack.
Each released ``reg_addr`` net thus gains one short load.

The read multiplexer is not copied. Each read data register's D input
gains the term ``S & c``, where ``c`` is the counter bit and ``S`` one
shared, buffered decode of a read request to index 0x10 taken in this
cycle, where the released multiplexer reads 0. ``S`` is decoded from the
ports and the registers that make the register port's accept (``reg_req``,
``reg_ack``, the reset control's ``unit_stage_n[2]``, ``warm_sync``,
``por_stage_n`` and ``reset_hold``), not from accept itself, which comes
late on the reg_addr paths. Each gate of a read data tree is read as an
OR of AND groups or an AND of OR groups, perhaps inverted, and the term
is merged into the nearest gate that a wider cell of the same form can
replace: an extra group, or one more input in every group. A gate with
other loads is cloned for the one pin. Where no such cell exists the term
is pushed into the gate's inputs, and a gate may be added only on a
register's own feedback input. The choice is made on the released timing
at SS, before any cell is added: of the ways that leave an estimated
35 ps of setup slack, the one with the fewest new cells is taken. The
estimate charges 20 ps for a wider cell, 15 ps for a buffer made a gate,
40 ps for a fractional-drive cell and 20 ps for an added gate, figures set
from the first routed runs.

14.3 Place, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every start cell is locked while the new cells are legalized, so that only
new cells move. A gate that replaced a released one keeps its place. The
counter and its cones go in a box of 15 x 23 um in the west strip south of
the read data registers (x 81.5 to 96.5 um, y 186 to 209 um), beside the
BLOCKS_* counters and away from the register port's pins, whose routing is
the most crowded of the top. The read data terms stand beside the gates
that they feed, and the input buffers beside the port buffers.

The counter registers get a leaf clock buffer of their own, a copy of the
leaf that drives the BLOCKS_LOSSY counter (BUFx6f), on that leaf's parent
net and at the registers' centre. The counters' own leaves keep their
loads, and the parent gains one sink.

The registers join the chain that passes the counters (chain 19), after
the counter register nearest to them, in a path by nearest neighbour. The
first 8, 16 and 24 flops of chains 17, 18 and 19 then join the ends of
chains 16, 17 and 18, so that every chain grows by 8 and only the links
at the cuts change. The chains hold 1,483, 1,483, 1,483 and 1,482 flops at
both grades, and no scan port changes.

14.4 Route and repair
~~~~~~~~~~~~~~~~~~~~~

Only the nets that are new, or whose pins or their cells changed against
the start, lose their wires. They are routed again by an incremental
global route and a detailed route, and every other net keeps the released
routes. The repair then runs on the extracted routes with every start cell
and every clock net kept as it is: it sizes and buffers only what the ECO
added, aims setup at 25 ps, and mends only the hold ends that miss. The
nets that it changed are routed again the same way. The final stage checks
antennas, fills the rows again and writes the views.

14.5 Results
~~~~~~~~~~~~

Both ECO levels were signed off in run 62, ``make signoff`` on a fresh
clone, with every own check passing. The figures are given in the table
below, against release 2.0's top of the same run. The edit's figures are
sign-off's ``frozen`` figures.

======================================  ===========  ===========  ===========  ===========
Figure                                  8K60 top     8K60 ECO     8K120 top    8K120 ECO
======================================  ===========  ===========  ===========  ===========
Setup at SS, func                       +14.8 ps     +13.0 ps     +29.8 ps     +20.5 ps
Hold at FF                              +9.9 ps      +10.2 ps     +8.3 ps      +8.3 ps
Clock skew at the top's registers       37.5 ps      37.5 ps      36.7 ps      47.7 ps
Cells at synthesis / placed             21,027 /     21,187 /     20,992 /     21,254 /
                                        33,412       33,674       32,627       32,884
Cells added / removed / moved           n/a          291, 29, 0   n/a          289, 32, 0
Nets routed again                       n/a          449          n/a          467
Power, workload, TT                     111.92 mW    111.98 mW    119.85 mW    119.91 mW
Static drop, VDD                        1.640%       1.640%       1.773%       1.773%
Mutants, all / control                  100% / 85%   100% / 90%   100% / 90%   100% / 85%
======================================  ===========  ===========  ===========  ===========

At 8K60 the worst path is still release 2.0's, ``reg_addr[7]`` into
``reg_rdata[10]`` through the same cells. It lost 1.8 ps because the port
buffer of ``reg_addr[7]`` now also drives the ECO's input buffer (1.92 fF
against 1.40 fF). At 8K120 the worst path is ``reg_addr[3]`` into
``reg_rdata[2]`` through the read select, where the AO32 of that bit became
an AO322 and took 43.4 ps, and it lost 9.3 ps. The 8K120 ECO's skew rose
because the new leaf's registers are timed among the top's own.

The edit is given in the table below, by grade.

===========================================  ======  ======
Edit                                         8K60    8K120
===========================================  ======  ======
Read data gates replaced in place            29      32
Gates copied for one pin                     14      7
Gates added on register feedback             2       1
Fractional-drive cells (OAI221xp5)           4       1
Copied cone gates                            146     147
===========================================  ======  ======

14.6 Weaknesses and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The box for the new cells is given in the 8K60 grade's coordinates. At
  8K120 it lies over lane 0's outline, so the legalizer moved 150 of the
  cells by up to 13.4 um into the strip east of the lane, where they stand
  against its edge (``doc/layout_8k120_eco1.png`` of release 2.1).
- Five read data gates took fractional-drive OAI221 cells, which the flow's
  repair does not use, where the bit had slack enough.
- The merge costs are estimates from the first routed rounds, and the
  routed slack of a bit lay up to 24 ps from the estimate (run 61).
- The testbench cannot reach the counter's wrap at 2^32, and the hand-made
  mutants of the register port were run at the 8K60 grade only.
