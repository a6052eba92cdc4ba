.. ============================================================================
.. 34_top_port_buffers.rst : port buffers, and the top on one lane abstract
.. ============================================================================

Run 34: Port buffers and a fixed lane abstract
==============================================

Sign-off of run 33 found 11 ports that meet logic with no buffer between.
The tree stage now gives each port that meets a logic cell a buffer of its
own at the port (BUFx2, 255 ports), marked dont_touch so that repair keeps
it. The buffers are added after the top's scan chains are stitched again,
since the chains end on the scan ports' own nets. A first version put the
output buffers on a new net under the port's name, and flat timing then
found 214 loaded nets without parasitics, because the netlist and the SPEF
named those nets apart; the port now keeps its own net and the driver moves
behind the buffer.

The lane published new views four times while the top was being built, so
run 33's sign-off mixed two of them. Run 34 was built, timed and signed
off on a copy of one lane abstract (views, GDS, netlist and database of
one run), with a copy of the sign-off configuration that names the copy in
its ``[[macro]]`` table.

The ECO stage now repairs setup to 10 ps in hand, as the tree stage
does; before, it only mended ends that missed. The figures of the final
layout are given in the table below, in ps unless stated.

==========================================  ==============  ============
Figure                                      Source          Run 34
==========================================  ==============  ============
Setup slack at SS, func                     sign-off        +4.1
Hold slack at FF, func                      sign-off        +9.6
Hold slack at SS and TT, func               sign-off        +25.0, +16.8
Mean clock arrival at SS                    sign-off        365.5
Skew of the top's registers                 sign-off        38.3
Port skew                                   sign-off        22.4
Clock slew                                  sign-off        24.2
Electrical (13 items), clocks (10 items)    sign-off        pass
Setup and hold at SS, flat (func)           own scripts     +7.7, +20.9
Setup and hold at FF, flat (func)           own scripts     +168.0, +8.1
Hold at SS and FF, flat (shift)             own scripts     +20.9, +8.1
Insertion delay, flat                       own scripts     410.2
Skew, flat                                  own scripts     71.8
Hold buffers, flat share                    own scripts     1.25%
SLVT share, flat                            own scripts     8.99%
Lane utilization                            own scripts     58.20%
Channel between lanes                       own scripts     9.768 um
Router markers after route and ECO                          0 and 0
==========================================  ==============  ============

The worst setup path at SS runs from the register port's ``row_blocks``
to the distributor's ``index_low``. The ECO stage's setup repair brought it
to +11.4 ps on its own extraction, and the hold repair and the reroute
that followed left +6.9 ps there and +4.1 ps at sign-off. The same netlist
built with the port buffers ahead of the tree had +43.9 ps at sign-off
(hold +10.3 ps, electrical and clocks passing), so this margin moves by
tens of ps between builds.

Not run: power, drop, DRC, LVS and the other checks of a whole sign-off,
and a rebuild on the lane's latest views, which changed again after the
copy was taken.
