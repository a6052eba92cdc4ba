.. ============================================================================
.. 53_axi_response_latency.rst : sustained write response latency
.. ============================================================================

Run 53: Write response latency that each OUTSTANDING value sustains
===================================================================

The integration notes (section 11) derive, for every OUTSTANDING value, the
largest write response latency R at which the input keeps one block every
96 cycles (8K60) or 48 cycles (8K120). The frozen testbench cannot check
them. Its quiet runs answer every burst after 4 cycles, and its run options
(``+test``, ``+cases``, ``+seed``, ``+cycle_limit``, ``+period_ns``) set
neither that delay nor AXI_CTRL, which the workload and stress runs leave
at its reset value (OUTSTANDING = 8). The figures of run 45 came from an
uncommitted copy of the testbench. ``make axi-latency`` now rebuilds them
from committed files, outside sign-off.

1 Method
--------

The target copies ``tb/`` into ``build/axi_latency/GRADE`` and applies
``tests/axi_latency/run_options.patch`` with no fuzz, failing where a hunk
does not apply. The patch adds two run options, ``+response_delay`` and
``+axi_ctrl``, whose defaults are the frozen values, so that without them
the copy runs as the sign-off testbench. The bench is built once with the
simulator as a program (``SIM_PROGRAM`` in ``tools/tools.mk``), from the
grade's ``TOP_FILES``, the SRAM models, the kit's clock gate model and the
bench files of the grade's design description. A grade takes about 180
runs, so the simulator's Verilator-compatible build is used rather than
its compile-and-run mode, which would compile the design for every run.
The sign-off command and ``tests/spc/run_spc.sh`` also run this bench in
Verilator. Four runs go at a time, each on one thread, and the build takes
four jobs.

``tests/axi_latency/sustained_latency.py`` first runs the workload at the
bench's own settings, which must pass and which give the interval bound.
It then bisects the response delay from 0 to the bound times OUTSTANDING,
with AXI_CTRL at 0x300 plus OUTSTANDING in bits 7:4, on the workload for
OUTSTANDING 1 to 15 and on stress for 8 and 15. R is the delay plus one,
counted from the edge that takes WLAST to the edge that takes the
response. The pass criterion is that of run 45: the input interval at most
0.001 cycles over the bound and the output interval at most 0.05 over.

Every block over the latency bound (216 or 408 cycles) is an error of the
testbench, which stops at its 20th error. A run with 20 such blocks
therefore never prints its intervals, and counts as a miss. Any other error, a run that ends without
a verdict, a time-out, or a delay at the top of the range that still holds
fails the target.

2 Results
---------

Both grades ran at commit 80028de::

    make GRADE=8k120 axi-latency
    make GRADE=8k60 axi-latency

The 8K120 grade took 97 s (179 runs) and the 8K60 grade 143 s (195 runs).
The tables are written to ``build/axi_latency/GRADE/table.txt``::

    run       OUTSTANDING  R held  R missed  worst latency  first miss
    workload            8     151       152            254  stopped after 20 latency errors
    workload           11     221       222            228  in 48.000 out 48.083 worst 229
    stress              8     155       156            215  in 48.000 out 48.897 worst 252

The largest R held on the workload is given in the table below against the
derived figure of the integration notes, R = (T·N - 64) / 2.2. A run that
is marked with an asterisk first missed by stopping on its latency errors,
so its figure is the largest R at which the interval could be seen to hold.

===========  =======  ========  ====  =======  ========  ====
OUTSTANDING  8K60     8K60      Diff  8K120    8K120     Diff
             derived  measured        derived  measured
===========  =======  ========  ====  =======  ========  ====
1            14       8 \*      -6    none     2 \*      n/a
2            58       30 \*     -28   14       16 \*     +2
3            101      63 \*     -38   36       36 \*     0
4            145      157 \*    +12   58       62 \*     +4
5            189      193       +4    80       82 \*     +2
6            232      228 \*    -4    101      106 \*    +5
7            276      255 \*    -21   123      131 \*    +8
8 (reset)    320      341 \*    +21   145      151 \*    +6
9            363      372 \*    +9    167      175       +8
10           407      406 \*    -1    189      196       +7
11           450      441       -9    210      221       +11
12           494      501       +7    232      250 \*    +18
13           538      565 \*    +27   254      270 \*    +16
14           581      595 \*    +14   276      291 \*    +15
15           625      637 \*    +12   298      315 \*    +17
===========  =======  ========  ====  =======  ========  ====

Stress gave 155 and 320 at 8K120 and 308 and 635 at 8K60, for OUTSTANDING
8 and 15, each ended by its output interval.

Every 8K120 figure lies at or above the derived one, so the 8K120 row of
section 11 stands. At the 8K60 grade, seven values fall below it. All but
OUTSTANDING = 11 are set by the testbench's stop, so there the derivation
is neither shown nor refuted. At 11 the output interval reads 96.128 to
96.135 cycles in runs at R from 442 to 445, while the input stays at
96.000, and the testbench stops from R = 447.

3 Against run 45
----------------

The 8K120 figures of run 45 (2, 62, 151, 250, 315, and 155 and 320 on
stress) are rebuilt exactly. At the 8K60 grade, 157, 501 and 637 are
rebuilt, and 27 and 344 at OUTSTANDING 1 and 8 become 8 and 341. The
uncommitted copy of run 45 also raised the testbench's error limit from 20
to 1,000,000 and counted burst open times in ``axi_memory.sv``. With that
limit it read the interval of runs that the frozen testbench stops, and at
8K60 OUTSTANDING = 8 it held at R = 344 with 96.042 out, where the frozen
testbench stops the runs at R = 342 to 345. The patch of this run adds the two run
options alone. Integration section 11 and run 45 were corrected to these
figures.

The bisection assumes that a run holds at every R below one that holds.
To test this, 341 more workload runs were made, at every tenth of each held
delay and at the three delays below it, at both grades. Every one held.
Above each figure this is not so with the raised limit. Run 45's copy held
at 8K60 OUTSTANDING = 11 with R = 471, while the output interval misses
from R = 442 to 445.

4 Bad input
-----------

The target was run once on a copy of ``tb/`` whose ``+cycle_limit`` line
reads ``+cycles``, which is context of the patch's first hunk::

    $ make GRADE=8k120 axi-latency AXI_LATENCY_BENCH=build/axi_latency/bad_bench/tb
    Hunk #1 FAILED at 1105.
    axi-latency FAIL: tests/axi_latency/run_options.patch does not apply

It was also run on the 8K60 design with the 8K120 cases, so that every run
fails::

    $ make GRADE=8k60 axi-latency AXI_LATENCY_CASES=tests/cases/spc2
    axi-latency FAIL: workload: BENCH FAIL cycle 29: case workload was made
        for 2 samples a cycle, the design has 1

Both ended in error (make exit 2).

5 Not run
---------

Only seed 1 was run, with the quiet knobs, one fixed delay for every burst
and no AW or W stalls. Stress was bisected at OUTSTANDING 8 and 15 only, and
no other bench run. Where a figure is marked, the interval above it is not
known, because the frozen testbench stops first. These runs are on RTL
only and are not part of sign-off.
