.. ============================================================================
.. 45_8k120_bench.rst : bench, coverage and mutants of the 8K120 grade
.. ============================================================================

Run 45: Bench, coverage and mutants of the 8K120 grade
======================================================

The 8K120 grade is the design at two samples a cycle, with its own design
descriptions whose twelve bench runs read their cases from
``tests/cases/spc2``. That folder held only ``workload`` and ``mixed``, so
the runs of stress, mixed, pictures, registers, slots4k and ecc had no case
to load. The generator now writes all six cases at two samples a cycle
(commit 794797d). The four new cases keep the samples, tags and addresses
of the 8K60 cases, except in the front-loaded and maximum-residual blocks,
whose pattern follows the unit width (stress blocks 2 to 6, slots4k block
4). The unused sample bits are drawn again. The 8K60 cases and ``tests/cases/spc4``
were written again byte for byte, and the model tests (52) pass.

1 Bench
-------

Both levels ran on the RTL at commit 794797d::

    signoff run signoff/breda_rfc_8k120.toml --only lock,design,bench \
        --out build/8k120/signoff_bench_top -j 4
    signoff run signoff/rfc_lane_8k120.toml --only lock,design,bench \
        --out build/8k120/signoff_bench_lane -j 4

Every run passed at both levels, and no pending row was needed::

    PASS  bench        15 of 15 items passed, 89 s
    figures: bench_cycles_per_block=48 bench_latency_cycles=206
    SIGNOFF PARTIAL breda_rfc_8k120 (not signed off): 3 passed; ...
    PASS  bench        15 of 15 items passed, 113 s
    figures: bench_cycles_per_block=48 bench_latency_cycles=206
    SIGNOFF PARTIAL rfc_lane_8k120 (not signed off): 3 passed; ...

The workload run printed::

    blocks 84: interval 48.000 cycles in, 48.003 out (bound 48), latency
        mean 205.7 worst 206 (bound 216)

The stress run gave 48.000 cycles in, 47.978 out and a worst latency of 206
cycles. The twelve runs took 9.8 s of simulation at the top and 9.1 s in
the lane's report. The figures are given in the table below against the
8K60 grade's release.

=============================  ==================  ==================
Figure                         8K60 (run 43)       8K120 (this run)
=============================  ==================  ==================
Cycles a block, workload       96                  48.0
Worst latency, workload        398 (bound 408)     206 (bound 216)
Bench runs passed              12 of 12            12 of 12
=============================  ==================  ==================

2 Coverage and mutants
----------------------

Coverage and mutants ran once on each level, with their own folders
(``--only coverage,mutants``, ``-j 4``), and both checks passed at both
levels. The top took 12 minutes and the lane 8. The figures are given in
the table below.

=====================  =========================  =========================
Figure                 breda_rfc_8k120            rfc_lane_8k120
=====================  =========================  =========================
Lines                  97.0% (1,845 of 1,902)     96.0% (972 of 1,012)
Branches               96.6% (793 of 821)         95.8% (392 of 409)
Mutants, all           100% (30 of 30)            93.3% (28 of 30)
Mutants, control       90% (18 of 20)             90% (18 of 20)
=====================  =========================  =========================

Three of the branch points that no run reaches are closed by the grade
itself: the top block taps of a unit that starts in the last column, in
both paths (lossless_path.sv:95 and lossy_path.sv:154), and a unit that
spans two sample words (pass_reader.sv:141). At two samples a cycle a unit
never starts in the last column or across a word.

The survivors are given in the table below. Five are those of the 8K60
grade, and the mutant proofs of three of them were run again at two samples
a cycle on a copy of the proof script that reads the grade's sizing
package. All three were proved, as was condition C3 on the lane coder.

=============================  =========================  =================================================
Place                          Change                     Why it survives
=============================  =========================  =================================================
top, block_writer.sv:66        ``por_rst_n`` held high    equal to the RTL under C1, proved at SPC 2 in 49 s
                               in ``rst_n && por_rst_n``
top, pass_reader.sv:158        ``pass_go`` held low as    equal to the RTL under C4, proved at SPC 2 in 13 s,
                               the units_left load        C4 is checked by assertion in every run
lane, lossy_path.sv:206        reset of ``s2_valid``      argued under C2 and C5, as at the 8K60 grade
                               lost
lane, bit_packer.sv:53         reset of ``c1_valid``      equal to the RTL under C2 and C3, proved at SPC 2
                               lost                       in 39 s
lane, edge_estimator.sv:385    ``step_take`` held low     every limit arrives before the step is taken
                               in the limit_seen clear    (assertion limit_before_last_luma)
lane, lossy_path.sv:122        bit 1 of the chroma tap    new at SPC 2, see below
                               ``history[15]`` held high
=============================  =========================  =================================================

The new survivor changes the top-left sample of the top 2x2 block only for
a chroma unit that enters stage 2 with no unit ahead of it, that is the
first unit after the coding pass has waited for samples. Holding its bit 1
high moves the top block's gradients by 2, and in no run did that change the
direction of a unit in a stored lossy stream. The stall run with seeds 1 to
6 did not catch it either. No case or run option was changed for it, so
bench and mutants were not run again.

3 Write response latency
------------------------

The bench cannot run long write responses with OUTSTANDING = 15. Its run
options are ``+test``, ``+cases``, ``+seed``, ``+cycle_limit`` and
``+period_ns`` (rfc_bench.sv, lines 135 and 1104 to 1107). The response
delay comes from the knobs (4 cycles in quiet_knobs and 0 to 40 in
busy_knobs, rfc_bench_pkg.sv, lines 201 to 202 and 227 to 228, and 4 to
20 in the reset test). In traffic, AXI_CTRL is set only to 0x5A25, 0x700F
and 0x6239 (OUTSTANDING 2, 0 and 3) beside its reset value, and a case file
cannot set it.

The RTL gives the plan's burst rules. A header is a one-beat burst, issued
only once the block's last payload burst is answered, and OUTSTANDING
counts both. The plan's constant of 16 to 31 cycles a block is too small,
because the payload's address is issued when its header is taken and its
beats follow at two cycles a beat from the lane or two beats in five
cycles from the burst SRAM. To measure the constant, ``make axi-latency``
(run 53) patches a copy of the testbench with two run options, the
response delay and AXI_CTRL, and builds it with the simulator at each
grade. This copy is not the sign-off testbench. For each OUTSTANDING
value, the largest delay at which the workload kept its input interval
(48.000 or 96.000 cycles in, at most 0.05 more out) was found by
bisection, a run that the testbench stops at its 20th error counting as a
miss. Stress at 8K120 gave 155 and 320 cycles at 8 and 15.
The results are given in the table below, with R counted from the edge
that takes WLAST to the edge that takes the response.

===========  =======  ============  ========  =======  ============  ========
OUTSTANDING  8K60     8K60          8K60      8K120    8K120         8K120
             plan     derived       copy      plan     derived       copy
===========  =======  ============  ========  =======  ============  ========
1            n/a      14            8         n/a      none          2
4            n/a      145           157       n/a      58            62
8            about    320           341       about    145           151
             360                              180
12           n/a      494           501       n/a      232           250
15           about    625           637       about    298           315
             690                              345
===========  =======  ============  ========  =======  ============  ========

The integration notes (section 11) give the derived figure for every value,
from 2.2R + 64 cycles a block, which lies at or below every measured
figure but that of the 8K60 grade at OUTSTANDING = 1. At OUTSTANDING = 8
and R = 150 the workload kept its interval at 8K120, but its worst latency
rose to 243 cycles against the bound of 216, so the latency bound holds
only below the table's figures.

4 Not run
---------

No pending row was written, since nothing failed. Gate-level simulation and
every other check of the grade's sign-off were not run. The proofs of
conditions C1, C2 and C4 were not run at two samples a cycle, and the
lossy path's proof was not tried again. The figures of section 3 come from
a modified copy of the testbench and stand as a check of the derivation,
not as a testbench run.
