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
twin (SDFHx1 is 0.0729 um2 larger than DFFHQNx1). The core height is 108.0
um (the die less 0.54 um at the north and south edges), and the die adds
1.08 um at the east and west edges. The first synthesis of the lane (run 01
in ``runs/``) gave the figures in the table below.

==============================  ===========
Figure                          Value
==============================  ===========
Cells (synthesis)               32,920
Registers                       7,796
Cell area after scan swap       5,419 um2
SRAM area                       983 um2
Lane die                        109.24 x 109.08
Utilization as placed           57.1%
==============================  ===========

The plan's first outline of about 67 x 109 um rested on about 22,000 cells
and 3,100 um2 of cells. The netlist is about half as large again, so the
lane is as wide as it is tall, and the die is about 303 x 232 um.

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

Each strip holds the top-side registers of the two lanes beside it, about
640 flops, and carries their buses north and south. The centre channel holds
drift control between the map pins and continues south between the burst
and header SRAMs, where the stagers and the AXI master sit. The die width is
two lanes and the spine, 303.70 um for the lane of section 2.2. The lanes
are flush with the die's west and east edges.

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
tracks, 10.8 um is 135 M8 and M9 tracks).

=====  =====  ======================  =====  ======  =========================
Level  Layer  Role                    Width  Pitch   Joined to
=====  =====  ======================  =====  ======  =========================
lane   M1     rails                   0.018  0.54    M2
lane   M2     rails                   0.018  0.54    M5
lane   M5     straps, over the SRAMs  0.12   5.376   M2, M6, SRAM pins (M4)
lane   M6     straps, supply pins     0.288  5.376   M5
top    M1     rails                   0.018  0.54    M2
top    M2     rails                   0.018  0.54    M5
top    M5     straps, spine           0.12   5.376   M2, M8, SRAM pins (M4)
top    M8     straps, whole die       1.6    10.8    M5, M9
top    M9     straps, supply pins     1.6    10.8    M8, lane pins (M6)
=====  =====  ======================  =====  ======  =========================

Each lane's M6 pins cross the top's M9 straps and join them through stacked
vias, whose M7 and M8 parts are landing pads only. M7 thus carries no supply
strap at the top and stays free for signals over the lanes. The static drop
is shared as 1.0% of 0.63 V (6.3 mV) inside a lane, from its M6 pins, and
2.0% (12.6 mV) at the top, from the bumps to the lane pins. Neither drop has
been measured yet.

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
unchanged at FF. The tree is not built yet, and the placement stages time
the clock as ideal.

6 Port budgets
--------------

6.1 Top
~~~~~~~

The top's budgets are the specification's and are given in the table below.
Each counts from the mean clock arrival at the registers (``at_mean_arrival``
of the sign-off helper), for inputs and outputs alike, with a minimum delay
of 0.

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
the margin. Hold delay goes on the top side: the lane's inputs are given a
minimum delay of 50 ps, which the top guarantees with its strip registers
and hold buffers, so that the lane needs no hold buffers at its ports. The
lane's budgets are given in the table below.

=================================================  ===========  ===========
Ports                                              Max delay    Min delay
=================================================  ===========  ===========
Inputs: in_*, lim_*, cfg_thresh, out_ready,        377          50
hdr_ready, rst_n, scan_in
Outputs: in_ready, out_*, hdr_*, scan_out          377          0
Shift mode, every port                             3,000        50 (inputs)
=================================================  ===========  ===========

``scan_en`` is held at 0 in the functional mode and 1 in the shift mode. The
flow leaves it free, so that shift paths get hold repair.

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
lane   4, 1,949 flops each         scan_in[3:0],     none
                                   scan_out[3:0]
top    4 own, about 1,375 flops    scan_in[19:16],   the rst_n and por_n
       each                        scan_out[19:16]   synchronizers (4 flops)
top    16 of the lanes             scan_in[15:0],    
                                   scan_out[15:0]
=====  ==========================  ================  ========================

Lane n's chains run to top ports [4n+3:4n] as the RTL wires them. The
synchronizer stages are found from the asynchronous inputs: the flops whose
D pin ``rst_n`` or ``por_n`` reaches through logic, and the flop after each.
Flops with an asynchronous reset have no scan twin and stay off the chains
too.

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
