.. ============================================================================
.. 32_top_power_grid.rst : top grid strength, stacked vias and bump pitch
.. ============================================================================

Run 32: Top power grid and bumps
================================

The router's drop analysis was run by hand on the routed top (at SS, 10%
input activity, M8 and M9 given the extraction rules' resistance), once
fed over every top strap and once from the bumps alone. With the first
grid (M5 straps 0.12 um every 5.376 um, M8 and M9 straps 1.6 um every
10.8 um) and the top's own 46 mW, it reported::

    Worstcase IR drop: 3.36e-02 V     (fed over every strap)
    Worstcase IR drop: 4.52e-02 V     (bumps 43.2 um apart)

The worst cells stood in one row of the centre channel, midway between two
M5 straps, and the drop stayed at 14 mV or more over the whole channel
even with every strap fed. Setting M5 alone to no resistance took the
worst from 33.6 to 19.6 mV, M1 or M2 alone to about 27.5 mV. The spine's
thin rails and narrow M5 straps held most of the drop, so the M5 mesh was
made twice as dense and nearly twice as wide, and M8 and M9 were widened
to 2.0 um every 7.2 um to spread the bump current.

The denser mesh put a stack of vias from M5 to M8 under three quarters of
M6's length along the M8 straps, and the landing pads walled in 48 pins
and left 6 shorts on M6 beside the spine SRAMs in the ECO reroute. The
stacks from M5 to M8 and from the lanes' M6 pins to M9 now keep to three
cuts across the wide strap, after which every stage routed with no marker.

The lanes' views carry no power, so each lane was given 30 mW for the
estimate (about 170 mW in all, 2.4 W/mm2). The figures are given in the
table below. The lane shrank between the runs, so the die was 304.3 um
wide for the first five rows, 274.8 um for the next three and 246.6 um
(run 33) for the last two.

=============================================  ============  ======  =======
Grid (M5; M8 and M9), stacks                   Bump pitch    Lanes   Drop
=============================================  ============  ======  =======
0.12/5.376; 1.6/10.8                           every strap   none    33.6 mV
0.12/5.376; 1.6/10.8                           43.2 um       none    45.2 mV
0.216/2.688; 1.6/10.8                          43.2 um       none    15.5 mV
0.216/2.688; 2.0/7.2                           43.2 um       none    9.3 mV
0.216/2.688; 2.0/7.2                           43.2 um       30 mW   22.1 mV
0.216/2.688; 2.0/7.2, three-cut stacks         43.2 um       30 mW   35.2 mV
0.216/2.688; 2.0/7.2, three-cut stacks         36.0 um       30 mW   12.3 mV
0.216/2.688; 2.0/7.2, three-cut stacks         every strap   30 mW   6.3 mV
0.216/2.688; 2.0/7.2, three-cut stacks         28.8 um       none    7.5 mV
0.216/2.688; 2.0/7.2, three-cut stacks         28.8 um       30 mW   9.3 mV
=============================================  ============  ======  =======

A pitch of 28.8 um (four M9 strap pitches) keeps the estimate at 9.3 mV,
1.5% of 0.63 V against the top's 2.0%, and 36 um would leave no margin.
The bumps are written into the sign-off configuration by
``flow/top/bumps.py``, and ``make check-bumps`` fails when they no longer
match the routed DEF (seen once on a changed source list, and passing on
the current one).

The timing cost was within the run-to-run spread: setup at SS stayed
between +35 and +46 ps at the final stage.

Not run: sign-off's own drop, which needs the workload's power at both
levels. The figures above are the router's estimates with an assumed lane
power and the top's default activity.
