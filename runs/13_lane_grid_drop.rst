.. ============================================================================
.. 13_lane_grid_drop.rst : lane static drop estimate and M5 straps
.. ============================================================================

Run 13: Lane grid and static drop
=================================

The lane's share of the static drop is 1.0%. Sign-off's drop check needs
the workload's activity and was not run, so the router's own drop analysis
gave an estimate on the routed lane at TT: 10% activity at the inputs,
extracted wires, 2 mW for each SRAM, and the supply fed at the lane's M6
pins. With the first grid (M5 straps 0.12 um wide every 5.376 um) it read::

    Total power      : 5.02e-02 W
    Worstcase IR drop: 2.07e-02 V
    Percentage drop  : 2.95 %

The drop was not spread evenly. In 5 um tiles it stayed under 10 mV over
most of the lane and reached 21 mV in the north-west corner above the
sample SRAM, where the cells draw 3.6 to 3.7 mW in each 10 x 10 um tile
against under 1.6 mW elsewhere. Most of that power is in combinational
cells (adders, XOR and AO gates). The straps there are the same as
elsewhere, so the grid is complete and the corner is simply dense.

The current reaches the straps through the 18 nm rails, so the spacing of
the M5 straps decides most of the drop. The variants in the table below were
laid out and routed in full. Timing is the flow's own extraction at the
final stage.

===========================  ==========  ==========  ==========  ==========
Grid                         M5 0.12 at  M5 0.12 at  M5 0.216    M5 0.216
                             5.376       2.688       at 2.688    at 2.688,
                                                                 M6 2.688
===========================  ==========  ==========  ==========  ==========
Worst drop, VDD (mV)         20.7        14.7        9.7         8.3
Worst drop, VDD              2.95%       2.10%       1.38%       1.18%
Setup slack, SS (ps)         +33.7       +35.2       +35.8       +33.5
Hold slack, FF (ps)          +8.1        +8.1        +8.1        n/a
Tightest global route cell   86%         88%         94%         93%
Router violations            0           0           0           0
===========================  ==========  ==========  ==========  ==========

The M5 straps now stand 0.216 um wide every 2.688 um. Denser M6 straps
would gain 0.2 points more but would take M6 tracks from the pin plan at
the east edge, so they were left as they are. The estimate still lies
above the 1.0% share. It rests on a guessed activity, which spreads glitches
over every adder, so sign-off's drop check with the workload's activity
decides. If it misses too, the dense corner can be spread at placement, or
the M6 straps doubled with the pin plan moved off them.

Sign-off's slack, electrical and clock checks passed on the new grid, with
+41.0 ps of setup at SS, +6.9 ps of hold at FF, a mean latency of 230.6 ps
at SS and 34.4 ps of clock slew at TT.

Not run: sign-off's power and drop checks. VSS was estimated too and read
within 0.3 mV of VDD in every variant.
