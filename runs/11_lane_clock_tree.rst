.. ============================================================================
.. 11_lane_clock_tree.rst : lane clock tree, early sinks and hold buffers
.. ============================================================================

Run 11: Lane clock tree
=======================

The first tree was built with the buffers that the tree builder picked from
the libraries (RVT, BUFx2 to BUFx24) and the kit's clock wire estimate. Its
mean latency at SS was 276 ps with clock gates and 289 ps without, against
the plan's 220 ps. A list of LVT buffers (BUFx4 to BUFx24, as the flops)
and clock wires estimated as M5 brought it to 234 ps. That tree then showed
three hold problems, each of which was traced to its cause before a setting
changed. The first two were found on the RTL at two samples a lane cycle,
the rest on the RTL at one.

Scan shift paths
----------------

Hold repair after the tree inserted 2,889 hold buffers (4.2% of cell area),
2,501 of them ending at SI pins. The chains had been stitched by location
before the tree, so neighbours on a chain often hung on different leaf
buffers and their clocks differed by up to the tree's spread. The tree stage
now stitches the chains again in order of clock groups (the leaf net, or
the net ahead of a clock gate), with the groups and the flops in each group
in a serpentine. Hold buffers fell to 586 (0.9%), and those at SI pins from
2,501 to 192.

Input ports
-----------

The top guarantees 50 ps of hold at every lane input, counted from the mean
register arrival. After the tree, 199 hold buffers still went onto paths
from input ports. The worst such path read::

    Startpoint: cfg_thresh[8] (input port clocked by clk)
    Endpoint: u_ports.thresholds[8]$_DFF_P_
      212.54 ^ u_buffer.g_entry[1].even_word_q[29]$_DFF_P_/CLK  (reference, early)
      269.98 ^ u_ports.thresholds[8]$_DFF_P_/CLK               (capture, late)
      -5.42 slack (VIOLATED), corner slow

The derates alone part the reference pin's early arrival from the capture
register's late arrival by about 24 ps at SS, and the port registers sat up
to 20 ps after the mean. Three fixes were tried. Moving the late input
registers one level up the tree loaded the parent buffers, whose delay rose
to 87 ps, and the same path fell to -30 ps. Giving each group its own buffer,
fed from a chosen tree net, added wire to leaf nets and delayed their other
registers by up to 25 ps. The fix that stands asks the tree builder for a
latency target of 10 ps ahead of the mean at every register that captures
an input port (but those that also launch an output port), which it builds
as skew. The input registers then arrived 9 ps ahead of the mean, and no
hold buffer went onto a path from an input port.

SRAM clock pins
---------------

Taking the SRAM clock pins off the net and hanging each on the tree through
a buffer of its own, fed from the tree net nearest in latency, left them 18
and 32 ps ahead of the register mean. The nets in reach stood 30 to 40 ps
apart in latency, and buffer and wire added 53 to 74 ps. The same latency
targets as for the input registers, set at -25 ps on the SRAM pins with the
pins left on the clock net, placed the pins 17 to 25 ps ahead at SS, but only
6 ps ahead at FF, where the SRAMs' typical-only 50 ps hold binds, so the
SRAM inputs still took most of the hold buffers. A target of 40 ps at SS
leaves the pins 35 ps ahead at SS, 24 ps at TT (the corner of the SRAM views)
and 18 ps at FF, and is the setting now.

Hold repair on routes
---------------------

Hold repair at the global route and on the extracted routes padded every
end that met hold narrowly. In one case it found 15 ends below the 5 ps
margin and inserted 467 buffers. Both stages now repair only the ends that
miss the margin.

Results
-------

The figures on the RTL at one sample a lane cycle are given in the table
below, from the flow's own extraction at the final stage.

===========================  =============  =============  =============
Figure                       SRAM 25 ps,    SRAM 25 ps,    SRAM 40 ps,
                             full repair    missed only    missed only
===========================  =============  =============  =============
Hold buffers                 997            650            130
Hold buffer area             2.0%           1.3%           0.25%
Cells                        22,774         22,427         21,785
Cell area (um2)              3,985.3        3,955.8        3,903.2
Setup slack, SS (ps)         +24.3          +26.3          +33.7
Hold slack, FF (ps)          +6.9           +5.3           +5.3
SRAM pins ahead, SS / FF     17.5 / 6.0     17.5 / 6.0     35.1 / 17.9
===========================  =============  =============  =============

Not run at this stage: sign-off's slack and clock checks were run on the
routed lane (run 12), not on each variant here.
