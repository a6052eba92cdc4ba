.. ============================================================================
.. 33_top_routed.rst : routed top on the lane's routed views, first sign-off
.. ============================================================================

Run 33: Routed top and its first sign-off timing
================================================

The top was built from synthesis to GDS on the lane's routed views, with
the clock tree of run 30, the hold repair of run 31 and the grid of run 32.
Global route ended with no edge over its tracks, and the detailed route and
the ECO reroute left no marker. The ECO stage balanced the clock groups
again on extraction and added 137 hold buffers for the 2 ps margin.

Flat timing across both levels (the project's scripts on both routed
netlists, the lane's parasitics extracted from its final database) passed
in both modes at both corners. Sign-off's timing of the top
(``--only slack,electrical,clocks``) passed slack and clocks and failed one
electrical item::

    fail port_buffers: 11 ports meet logic with no buffer or pad between:
    axi_bvalid, axi_wready, reg_addr[2], reg_addr[3], reg_addr[4] and 6 more

The ports had lost their buffers to setup repair. Run 34 gives every such
port a buffer of its own at the start of the tree stage.

The figures are given in the table below, in ps unless stated.

==========================================  ==============  ============
Figure                                      Source          Run 33
==========================================  ==============  ============
Setup slack at SS, func                     sign-off        +43.1
Hold slack at FF, func                      sign-off        +9.4
Hold slack at TT, func                      sign-off        +15.5
Mean clock arrival at SS                    sign-off        376.8
Skew of the top's registers                 sign-off        33.9
Port skew                                   sign-off        15.2
Clock slew                                  sign-off        23.3
Setup and hold at SS, flat                  own scripts     +26.3, +19.2
Setup and hold at FF, flat                  own scripts     +189.6, +5.3
Insertion delay, flat                       own scripts     415.4
Skew, flat                                  own scripts     57.4
Hold buffers, flat share                    own scripts     1.92%
SLVT share, flat                            own scripts     9.64%
==========================================  ==============  ============

The lane published new views while sign-off ran, so its slack and clock
figures mix two abstracts of the same lane. Run 34 repeats the run on a
copy of one abstract. Not run: power, drop, DRC, LVS and the other checks
of a whole sign-off.
