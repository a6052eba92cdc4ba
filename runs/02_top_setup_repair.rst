.. ============================================================================
.. 02_top_setup_repair.rst : top setup repair after stitching
.. ============================================================================

Run 02: Setup repair after stitching
====================================

The top, placed with the lane's abstract from run 01, missed setup after
global placement and design repair. The ten worst endpoints all start at
the register port's address inputs and end at its read data register,
through the address decode and the read multiplexer in one cycle. The worst
is given in the table below.

=============================================  ======  ======  ======
Path                                           Stages  Before  After
=============================================  ======  ======  ======
reg_addr[4] to u_register_port.reg_rdata[9]    10      -48.6   met
=============================================  ======  ======  ======

An input of the register port has 443 ps inside the block (943 less the
specification's 500 ps budget), of which the path took 437 ps before setup
time. The stitch stage now runs setup repair once the chains are in place,
since their SI loads also slow the QN nets. After it the top met setup with
60.7 ps to spare. The figures before and after are given in the table below.

==============  ==========================  ==========================
Figure          After placement (5_place)   After stitching (6_stitch)
==============  ==========================  ==========================
WNS             -48.6 ps                    0.0 ps (worst +60.7)
TNS             -522.0 ps                   0.0 ps
Cells           24,296                      23,835
Cell area       3,705 um2                   3,676 um2
SLVT share      4.5%                        3.6%
==============  ==========================  ==========================

The lane had the same repair at its stitch stage and gained from +12.1 to
+32.1 ps.

The repair meets the paths but leaves little room for the clock tree, so
the RTL could register the register port's request before decoding it. The
protocol allows an acknowledge one or more cycles later. Not run: clock
tree, routing, hold, IR drop. Both levels passed the floorplan check.
