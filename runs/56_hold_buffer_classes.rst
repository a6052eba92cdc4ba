.. ============================================================================
.. 56_hold_buffer_classes.rst : lane hold buffers counted by class
.. ============================================================================

Run 56: Lane hold buffers by class
==================================

The lane's hold buffers grew from 273 in run 42 to 1,188 in run 43, and
were not counted by path. ``make hold-classes``
(``scripts/hold_buffer_classes.tcl``, commit 3f534c7) now classes every
hold buffer by the endpoints that it reaches, times each class at FF on
the final database with extracted wires, and times it again with every
hold buffer taken out, on placement estimates. It ran on a copy of each
grade's final lane database, read with ``HOLD_CLASSES_FROM``. The lane
databases are those of the lane flow at commit 027e684, whose layout is
unchanged since run 54's lane flow, because the lane's scripts did not
change in between.

1 Results
---------

The 8K60 lane's report reads::

    class                  buffers area_um2 endpoints    slack   placed  without missing
    lane inputs                395     30.9       209      8.2      5.5    -18.4     206
    SRAM pins                  240     18.6       147     13.0     11.8    -13.1     103
    register to register        64      4.7        66     13.0     13.2      2.0       0
    scan shift                 405     29.6       405     12.9     14.9     -2.9       2
    lane outputs                82      6.0        82     16.6     15.6      4.9       0
    total                     1188     89.8

The figures of both grades are given in the table below, in ps at FF and
um2. Without is the worst slack of the class with every hold buffer taken
out, and missing counts the endpoints that then fail hold.

=====================  ==========  ===========  ============  ============  =========  =========
Class                  Buffers     Area         With          Without       Missing    Missing
                       8K60,       8K60,        8K60, 8K120   8K60, 8K120   8K60       8K120
                       8K120       8K120
=====================  ==========  ===========  ============  ============  =========  =========
Lane inputs            395, 401    30.9, 32.0   +8.2, +8.7    -18.4, -12.9  206/209    204/205
SRAM pins              240, 133    18.6, 10.3   +13.0, +14.7  -13.1, -8.0   103/147    13/104
Register to register   64, 70      4.7, 5.1     +13.0, +14.3  +2.0, +5.0    0/66       0/71
Scan shift (SI pins)   405, 310    29.6, 22.6   +12.9, +12.0  -2.9, -4.0    2/405      3/310
Lane outputs           82, 84      6.0, 6.1     +16.6, +8.8   +4.9, -3.7    0/82       61/84
SRAM pins and          2, 1        0.1, 0.1     +15.6, +20.6  +5.1, +8.3    0/4        0/2
registers
Total                  1,188, 999  89.8, 76.3
=====================  ==========  ===========  ============  ============  =========  =========

The hold buffers take 2.26% (8K60) and 1.56% (8K120) of the lane's cell
area, against the 8% limit. Run on the ECO stage's database, the 8K60
figures agree with the final stage's within 0.1 ps.

2 Causes
--------

The lane inputs' buffers are at their cause. The top guarantees 10 ps of
hold at each input, counted from the budget reference pin's early arrival,
while the input register is clocked late, and a port path gets no
reconvergence credit. The reference pin alone spans 20.9 ps (8K60) and
22.8 ps (8K120) from early to late arrival at FF::

    lane inputs            cfg_thresh[67] -> u_ports.thresholds[67]$_DFF_P_/D
                           launch 115.2  capture 142.3  crpr 0.0
    reference pin of the port budgets: ... early:late 116.7:137.6 extracted

The SRAM pins' buffers are at their cause, the SRAMs' 50 ps hold. The
write data registers stand behind clock gates and are clocked as early as
the SRAM at FF (4.9 ps and 0.5 ps of skew), so the data path must cover
the whole hold. At 8K120 only 13 of 104 SRAM endpoints fail without
buffers, and most of that class's buffers are repair margin.

The register to register and scan shift buffers have no failing cause.
They face about 20 ps of skew from an early gated launch to a late
capture, and without buffers every endpoint still meets hold but 2 (8K60)
and 3 (8K120) scan inputs, by at most 4.0 ps. These buffers are the
repair's margins, 5 ps after the tree and 8 ps in the ECO stage. The
scan shift class holds a third of the buffers at both grades.

The lane outputs' buffers are at their cause at 8K120, where 61 of 84
outputs fail the 20 ps output hold without them. At 8K60 the outputs
meet by 4.9 ps without buffers, and the buffers are margin.

3 Weaknesses and what was not run
---------------------------------

The slack without buffers is an estimate on placement estimates, because
the joined wires are not routed, and placement estimates read the slack
with buffers up to 2.7 ps away from extraction. Only the functional mode
at FF was timed. No layout was built for this run, and the classes were
not counted on the top.
