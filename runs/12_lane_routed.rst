.. ============================================================================
.. 12_lane_routed.rst : routed lane, port buffers and sign-off timing
.. ============================================================================

Run 12: Routed lane and sign-off timing
=======================================

The lane was taken through the new stages (clock tree, global route,
detailed route, ECO, fill, GDS and abstract) and read by sign-off's slack,
electrical and clock checks after each change that mattered. Global routing
ended without overflow, and the detailed router without a violation, in
every layout below.

The first layout, on the RTL at two samples a lane cycle, met timing but
failed the electrical check::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 171 ports meet logic with no buffer or pad
            between: cfg_thresh[0], cfg_thresh[10], cfg_thresh[11], ...

The placement stage now buffers every port that switches, and the scan
stitch gives each scan port a buffer of its own, since the stitch moves
those ports after placement. The electrical check passed from then on. The
later layouts, on the RTL at one sample a lane cycle, changed the hold
repair and the SRAM clock lead (run 11) and the hold margin on extracted
wires. With a margin of 5 ps, sign-off read 4.2 ps of hold at FF, on a shift
path between two flops behind neighbouring clock gates. Flat timing has read
hold inside a block a few ps worse than the block alone, so the margin on
extracted wires became 8 ps, which took 163 more hold buffers.

The sign-off figures of each layout are given in the table below (slack in
ps, latency and skew in ps at SS, slew in ps at TT).

=========================  =======  =======  =======  =======  =======
Figure                     so_1     so_2     so_3     so_4     so_5
=========================  =======  =======  =======  =======  =======
Samples a lane cycle       2        1        1        1        1
Port buffers               no       yes      yes      yes      yes
Hold repair on routes      all      all      missed   missed   missed
SRAM lead at SS            25       25       25       40       40
Hold margin, routes        5        5        5        5        8
Cells                      26,848   22,774   22,427   21,785   21,948
Hold buffers               766      997      650      130      293
Electrical                 fail     pass     pass     pass     pass
Setup slack, SS            +34.7    +36.9    +38.4    +42.0    +42.0
Hold slack, FF             +4.4     +7.2     +5.1     +4.2     +6.9
Mean latency               228.2    225.7    224.4    229.9    229.9
Clock skew                 27.3     23.1     22.1     27.1     27.1
Port registers from mean   14.1     13.1     12.5     14.2     14.2
Clock slew at TT           31.0     29.5     29.5     34.2     34.2
=========================  =======  =======  =======  =======  =======

The whole flow from synthesis to the abstract takes under three minutes at
four threads. The lane's abstract is written from the final database, one
corner a session, from the SDC without the port drivers. Its published
latency (a sharp edge at the clock pin, extracted wires) is 191.4 ps at SS,
143.5 ps at TT and 116.6 ps at FF.

Not run: sign-off's placement, grid, routing, DRC, LVS, equivalence, power
and IR checks, and flat timing with the top. The static drop inside the
lane is not measured.
