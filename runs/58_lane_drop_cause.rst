.. ============================================================================
.. 58_lane_drop_cause.rst : cause of the lane's lower VDD drop
.. ============================================================================

Run 58: Cause of the lane's lower VDD drop
==========================================

The lane's VDD drop fell from 0.26% in run 42 to 0.195% in run 43, while
the SRAM via landings of run 43 took one V4 cut where the via generator
had drawn two. This run found where the fall came from. The lane was
built again at the commits of both runs (2866bc2 and 6f65b24), and once
more at 6f65b24 with the generator's two-cut landings restored, each in a
build folder of its own. Each build was judged by ``signoff run
signoff/rfc_lane.toml --only parasitics,power,ir``, whose drop check
reads::

    2866bc2            Worstcase IR drop: 1.80e-03 V   Percentage drop  : 0.26 %
    6f65b24            Worstcase IR drop: 1.36e-03 V   Percentage drop  : 0.19 %
    6f65b24, 2 cuts    Worstcase IR drop: 1.36e-03 V   Percentage drop  : 0.19 %

1 Cause
-------

In both builds the worst VDD node lies at the west end of rows 154 and
155 (y = 42.39 um), where the rows start beside the candidate SRAM at
x = 19.818 um, 1.57 um short of the first M2-M5 via stack at
x = 21.384 um. The worst nodes are the supply pins of the clock buffers
that the tree places at that row end (x = 20.2 to 20.4 um). They draw
their current along the M1 and M2 rails to the stack, so the drop there
follows the tree. Run 42's
tree put a BUFx12f and a BUFx10 there (30.3 uW), and run 43's a BUFx4 and
a BUFx12f (22.8 uW). The drop fell as the current did, by a ratio of 0.76
(1.363 against 1.796 mV) against 0.75 for the current into the stack
(28.7 against 38.0 uA).

The trees differ because the port budgets of run 43 apply from the scan
stitch on (BREDA-RFC Implementation, section 6.2). Placement is the same
at both commits. The single cut did not lower VDD. It raised the drop at
the SRAM pins, most at the sample SRAM (by 0.196 mV on VDD and 0.114 mV
on VSS), which became the worst VSS node. With two cuts restored, VDD is
unchanged and the SRAM figures return to those of run 42's build.

2 Figures
---------

The figures of the three builds are given in the table below, in mV.

========================================  ===============  ===============  ===============
Figure                                    2866bc2          6f65b24          6f65b24, 2 cuts
========================================  ===============  ===============  ===============
VDD drop, worst node                      1.796 (0.257%)   1.363 (0.195%)   1.363 (0.195%)
VSS drop, worst node                      1.304 (0.186%)   1.398 (0.200%)   1.306 (0.187%)
Current into the stack at x = 21.384 um   38.0 uA          28.7 uA          28.7 uA
Sample SRAM, VDD / VSS                    0.897 / 1.284    1.093 / 1.398    0.897 / 1.284
Candidate SRAM, VDD / VSS                 0.844 / 0.819    0.872 / 0.848    0.844 / 0.819
Lane power, workload, TT                  18.99 mW         18.98 mW         18.98 mW
Hold buffers                              273              1,188            1,188
========================================  ===============  ===============  ===============

3 Weaknesses and what was not run
---------------------------------

The lane's VDD figure depends on which clock buffer lands at that row
end, by about 0.06 points between builds. The row end beside the SRAM has
no via stack of its own, and one was not tried. The two-cut build was
judged for drop alone. Its landings are those that the top's DRC flagged
under rule M4.W.3 (BREDA-RFC Implementation, section 4), so it is no
candidate for release. Timing, DRC and the rest of sign-off were not run
on the three builds, and the committed layout did not change.
