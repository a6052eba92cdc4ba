.. ============================================================================
.. 10_lane_clock_gates.rst : clock gates inferred in lane synthesis
.. ============================================================================

Run 10: Clock gates in lane synthesis
=====================================

Most lane registers that hold their value were built with a multiplexer
(AO32) in front of the flop. Synthesis can turn those enables into ICGx1
clock gates instead, with the gate's test enable tied to ``scan_en`` by the
scan swap. The lane was synthesized and laid out to the clock tree with and
without gates, first on the RTL at two samples a lane cycle and again on
the RTL at one sample a lane cycle, which is the one built now. Nothing else
changed between the variants.

With gating left to the tool's own grouping, synthesis reported::

    Note: [SEQ-011] module rfc_lane: 499 clock gates for 2844 bits, of which 0
    keep a multiplexer

Nearly all of these gates drove six registers each, because enables of
wide words were split into small groups. The tree builder then gave most
of them a buffer of their own (1,274 clock buffers against 439 without
gates). Capping a gate at 64 registers left 86 gates for 2,852 bits and 544
clock buffers. The figures at two samples a lane cycle (7,410 registers)
are given in the table below. Slack is setup slack at SS after the clock
tree, with placement parasitics.

==========================  ==========  ==========  ==========
Figure                      No gates    Tool's      At most 64
                                        grouping    a gate
==========================  ==========  ==========  ==========
Cells, synthesis            27,678      25,153      24,679
Area, synthesis (um2)       5,302.1     5,095.8     5,013.5
AO32 cells, synthesis       4,193       2,615       2,547
ICG cells, synthesis        65          564         151
Cells, placed               28,785      26,131      25,794
Setup slack, placed (ps)    +30.9       +41.8       +39.9
Cells after the tree        29,637      27,995      26,971
Area after the tree (um2)   5,122.8     5,074.8     4,869.5
Setup slack after the tree  +29.1       +27.9       +35.3
Clock buffers               439         1,274       544
Hold buffers                317         431         538
Mean latency, SS (ps)       258.9       261.8       261.2
==========================  ==========  ==========  ==========

The RTL then moved to one sample a lane cycle (6,087 registers, 62 gates
for 1,623 bits). Both variants were taken through routing. The figures
are given in the table below, from the flow's own extraction at the final
stage.

==========================  ==========  ==========
Figure                      No gates    At most 64
                                        a gate
==========================  ==========  ==========
Cells, synthesis            21,350      20,134
Area, synthesis (um2)       4,363.7     4,225.2
Setup slack, placed (ps)    +50.6       +29.0
Cells, final                23,457      22,774
Cell area, final (um2)      4,066.6     3,985.3
Setup slack, SS (ps)        +26.1       +24.3
Hold slack, FF (ps)         +9.3        +6.9
Hold buffers                570         997
Mean latency, SS (ps)       208.3       239.7
==========================  ==========  ==========

The gates were kept at 64 registers each. They save about 3% of cells and
2% of cell area, and they stop the clock of a gated word whenever its enable
is low, which the layout figures above do not show. The cost is about 30 ps
of latency, since every free branch is delayed to match the gate's own
delay, and more hold buffers. The tree still meets its slew and skew
limits. The hold buffers were later cut again by repairing hold only where
it misses (run 11). Power was not measured in either variant, and an
equivalence check of the gated netlist needs the hints that synthesis now
writes.
