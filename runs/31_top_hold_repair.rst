.. ============================================================================
.. 31_top_hold_repair.rst : top hold buffers, scan order and repair margins
.. ============================================================================

Run 31: Hold buffers at the top
===============================

The first routed top carried 4,473 hold cells. Sorted by the pin that each
chain of hold cells ends on, they were:

=======================  ======
End of the hold chain    Chains
=======================  ======
Scan input (SI)          1,216
Logic                    755
Lane input               330
SRAM input               200
Register data (D)        85
=======================  ======

The scan chains had been stitched by place before the tree, so neighbours
on a chain often sat on different clock buffers, and shift paths of a
single wire met a skew of tens of ps. The clock stage now stitches the
top's own four chains again once the tree stands, in order of the
registers' clock groups, and the SI chains fell to 160.

The repair also padded every end that met hold narrowly: at global route, 15
ends that missed hold by at most 0.07 ps drew 1,652 buffers with a margin of
5 ps. Hold is now repaired with 2 ps in hand after the tree and on the
extracted routes in the ECO stage, and at global route only where it misses.
The figures before and after are given in the table below. The first three
columns ran on the copy of the placed lane's view described in run 30, the
last on the lane's routed views.

=========================  ===========  ============  ==========  ==========
Figure                     First route  Chains again  Margins     Run 33
=========================  ===========  ============  ==========  ==========
Stage measured             final        global route  final       final
Hold cells at the top      4,473        2,604         1,492       2,241
Their share of the top     n/a          n/a           3.1%        4.1%
Hold at FF (ps)            +8.1         +9.3          +0.0        +9.3
Hold buffers, flat share   n/a          n/a           n/a         1.92%
=========================  ===========  ============  ==========  ==========

Most of the rest are needed. Every input port has a minimum delay of 0
from the mean clock arrival, so a flop fed straight from a port misses hold
at FF by up to 29 ps, and the spine SRAMs' typical-only hold of 50 ps,
derated by 10%, leaves their inputs short even with their clock pins
25 ps early.

Not run: a check that the chains still shift, which is left to the scan
shift simulation.
