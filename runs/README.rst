.. ============================================================================
.. README.rst : layout runs and their results
.. ============================================================================

Runs
====

Each layout run of either level is listed in the table below, with the
stage it reached and its figures at that stage. Slack is setup slack at SS
(0.63 V, 100 C) with 5% OCV, 30 ps of uncertainty and ideal clocks, in the
functional mode. Hold is not timed before the clock tree, and overflow and
DRC count are not known before routing. Cell area counts standard cells
without taps. The SRAM views are typical only, so every slack here is an
estimate. From the clock tree on, clocks are propagated, hold is the worst
hold slack at FF, and cell counts leave out fillers and decaps too. A final
row comes from the flow's own extraction, or from sign-off's slack check
where the stage says so. A ``slack only`` row comes from sign-off's
parasitics and slack checks alone. Levels named with ``_8k120`` are the
8K120 grade (two samples a lane cycle), the others the 8K60 grade.

====  ====================  ===========  ======  =======  ======  ========  =====  =========  ==================
Run   Level                 Stage        WNS     TNS      Hold    Overflow  DRC    Cells      Cell area (um2)
====  ====================  ===========  ======  =======  ======  ========  =====  =========  ==================
01    rfc_lane              6_stitch     0.0     0.0      n/a     n/a       n/a    34,509     5,576
02    breda_rfc             5_place      -48.6   -522.0   n/a     n/a       n/a    24,296     3,705
02    breda_rfc             6_stitch     0.0     0.0      n/a     n/a       n/a    23,835     3,676
10    rfc_lane              7_cts        0.0     0.0      +5.8    n/a       n/a    29,637     5,123
10    rfc_lane              7_cts        0.0     0.0      +6.2    n/a       n/a    26,971     4,870
10    rfc_lane              final        0.0     0.0      +6.9    0         0      22,774     3,985
11    rfc_lane              7_cts        0.0     0.0      +5.5    n/a       n/a    28,045     5,036
11    rfc_lane              final        0.0     0.0      +5.3    0         0      21,785     3,903
12    rfc_lane              sign-off     0.0     0.0      +4.4    0         0      26,848     4,843
12    rfc_lane              sign-off     0.0     0.0      +6.9    0         0      21,948     3,915
13    rfc_lane              sign-off     0.0     0.0      +6.9    0         0      21,928     3,914
14    rfc_lane              sign-off     0.0     0.0      +6.9    0         0      21,928     3,914
30    breda_rfc             final        0.0     0.0      +0.0    0         0      30,012     4,209
31    breda_rfc             8_grt        0.0     0.0      +9.3    0         n/a    30,722     4,269
32    breda_rfc             final        0.0     0.0      +2.3    0         0      31,852     4,358
33    breda_rfc             final        0.0     0.0      +9.3    0         0      32,949     4,451
33    breda_rfc             sign-off     0.0     0.0      +9.4    0         0      32,949     4,451
34    breda_rfc             final        0.0     0.0      +9.8    0         0      32,725     4,412
34    breda_rfc             sign-off     0.0     0.0      +9.6    0         0      32,725     4,412
35    breda_rfc             sign-off     0.0     0.0      +9.1    0         0      32,532     4,404
36    breda_rfc             final        0.0     0.0      +9.5    0         0      32,532     4,404
37    rfc_lane              sign-off     0.0     0.0      +6.9    0         0      21,928     3,914
37    breda_rfc             sign-off     0.0     0.0      +9.1    0         0      32,532     4,404
38    rfc_lane              sign-off     0.0     0.0      +6.9    0         0      21,928     3,914
38    breda_rfc             sign-off     0.0     0.0      +9.1    0         0      32,532     4,404
40    breda_rfc             final        0.0     0.0      +10.6   0         0      33,003     4,451
40    breda_rfc             sign-off     0.0     0.0      +10.2   0         0      33,003     4,451
42    rfc_lane              sign-off     0.0     0.0      +6.9    0         0      21,928     3,914
42    breda_rfc             sign-off     0.0     0.0      +10.2   0         0      33,003     4,451
43    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      22,766     3,983
43    breda_rfc             sign-off     0.0     0.0      +9.5    0         0      33,834     4,668
44    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      22,766     3,983
44    breda_rfc             sign-off     0.0     0.0      +9.5    0         0      33,834     4,668
46    rfc_lane              1_synth      n/a     n/a      n/a     n/a       n/a    20,132     3,262
46    breda_rfc             1_synth      n/a     n/a      n/a     n/a       n/a    21,027     3,106
47    rfc_lane_8k120        6_stitch     0.0     0.0      n/a     n/a       n/a    25,612     4,675
47    rfc_lane_8k120        8_grt        0.0     0.0      +5.3    0         n/a    27,198     4,869
47    rfc_lane_8k120        final        0.0     0.0      +8.0    0         0      27,320     4,878
47    breda_rfc_8k120       5_place      -130.3  -130.3   n/a     n/a       n/a    25,811     3,977
47    breda_rfc_8k120       6_stitch     0.0     0.0      n/a     n/a       n/a    24,845     3,931
47    breda_rfc_8k120       8_grt        0.0     0.0      +3.2    0         n/a    31,571     4,490
47    breda_rfc_8k120       final        0.0     0.0      +10.2   0         0      32,468     4,558
48    rfc_lane_8k120        sign-off     0.0     0.0      +6.8    0         0      27,320     4,878
48    breda_rfc_8k120       slack only   0.0     0.0      +10.1   0         n/a    32,468     4,558
50    breda_rfc             final        0.0     0.0      +6.5    0         0      33,618     4,637
50    breda_rfc             slack only   0.0     0.0      +4.7    0         n/a    33,618     4,637
54    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      22,766     3,983
54    breda_rfc             sign-off     0.0     0.0      +6.7    0         0      33,649     4,640
54    breda_rfc_8k120       slack only   0.0     0.0      +9.6    0         0      32,496     4,561
55    breda_rfc             5_place      -31.7   -380.9   n/a     n/a       n/a    27,535     4,142
55    breda_rfc             final        0.0     0.0      +6.4    0         0      33,119     4,604
55    breda_rfc_8k120       5_place      0.0     0.0      n/a     n/a       n/a    25,897     3,985
55    breda_rfc_8k120       final        0.0     0.0      +9.9    0         0      32,817     4,585
58    rfc_lane              final        0.0     0.0      +8.1    0         0      21,928     3,914
58    rfc_lane              final        0.0     0.0      +8.1    0         0      22,766     3,983
58    rfc_lane              final        0.0     0.0      +8.1    0         0      22,766     3,983
60    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      22,766     3,983
60    breda_rfc             sign-off     0.0     0.0      +9.9    0         0      33,412     4,617
60    rfc_lane_8k120        sign-off     0.0     0.0      +6.8    0         0      27,320     4,878
60    breda_rfc_8k120       sign-off     0.0     0.0      +8.3    0         0      32,627     4,572
61    breda_rfc_eco1        final        0.0     0.0      +10.6   0         0      33,674     4,651
61    breda_rfc_8k120_eco1  final        0.0     0.0      +9.7    0         0      32,884     4,606
62    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      22,766     3,983
62    breda_rfc             sign-off     0.0     0.0      +9.9    0         0      33,412     4,617
62    breda_rfc_eco1        sign-off     0.0     0.0      +10.2   0         0      33,674     4,651
62    rfc_lane_8k120        sign-off     0.0     0.0      +6.8    0         0      27,320     4,878
62    breda_rfc_8k120       sign-off     0.0     0.0      +8.3    0         0      32,627     4,572
62    breda_rfc_8k120_eco1  sign-off     0.0     0.0      +8.3    0         0      32,884     4,606
63    rfc_lane              final        0.0     0.0      +8.1    0         0      23,118     4,024
63    breda_rfc             final        0.0     0.0      +6.9    0         0      35,361     4,818
63    rfc_lane_8k120        final        0.0     0.0      +8.1    0         0      27,704     4,910
63    breda_rfc_8k120       final        0.0     0.0      +8.9    0         0      33,853     4,712
64    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      23,118     4,024
64    breda_rfc             sign-off     0.0     0.0      +6.5    0         0      35,361     4,818
64    rfc_lane_8k120        sign-off     0.0     0.0      +7.0    0         0      27,704     4,910
64    breda_rfc_8k120       sign-off     0.0     0.0      +7.1    0         0      33,853     4,712
65    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      23,118     4,024
65    breda_rfc             sign-off     0.0     0.0      +6.5    0         0      35,361     4,818
65    rfc_lane_8k120        sign-off     0.0     0.0      +7.0    0         0      27,704     4,910
65    breda_rfc_8k120       sign-off     0.0     0.0      +7.1    0         0      33,853     4,712
66    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      23,118     4,024
66    breda_rfc             sign-off     0.0     0.0      +9.9    0         0      34,610     4,764
66    rfc_lane_8k120        sign-off     0.0     0.0      +7.0    0         0      27,704     4,910
66    breda_rfc_8k120       sign-off     0.0     0.0      +8.3    0         0      34,104     4,724
67    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      23,118     4,024
67    breda_rfc             sign-off     0.0     0.0      +9.8    0         0      34,389     4,751
67    rfc_lane_8k120        sign-off     0.0     0.0      +7.0    0         0      27,704     4,910
67    breda_rfc_8k120       sign-off     0.0     0.0      +8.9    0         0      34,123     4,724
68    rfc_lane              sign-off     0.0     0.0      +6.6    0         0      23,118     4,024
68    breda_rfc             sign-off     0.0     0.0      +4.3    0         0      33,956     4,740
68    rfc_lane_8k120        sign-off     0.0     0.0      +7.0    0         0      27,704     4,910
68    breda_rfc_8k120       sign-off     0.0     0.0      +8.6    0         0      33,339     4,665
====  ====================  ===========  ======  =======  ======  ========  =====  =========  ==================

The records below give what each run decided.

``01_lane_outline.rst``
    The lane's outline from its first synthesis.

``02_top_setup_repair.rst``
    Setup repair after stitching, and the long paths at the top's ports.

``10_lane_clock_gates.rst``
    Clock gates inferred in lane synthesis, at most 64 registers a gate.

``11_lane_clock_tree.rst``
    The lane's tree, its early SRAM and input registers, scan chains by
    clock group, and hold repair only where it misses.

``12_lane_routed.rst``
    The routed lane, port buffers, and sign-off's timing of each layout.

``13_lane_grid_drop.rst``
    An estimate of the lane's static drop, and M5 straps twice as dense.

``30_top_clock_tree.rst``
    The top's trunk and branch points by design, the balance of clock
    groups at both corners, and the clock gates moved to their registers.

``31_top_hold_repair.rst``
    Hold buffers at the top, scan chains by clock group, and the repair
    margins of each stage.

``32_top_power_grid.rst``
    The top's M5 mesh, stacked vias with three cuts, M8 and M9 straps, and
    a bump pitch of 28.8 um from the router's drop estimates.

``33_top_routed.rst``
    The routed top on the lane's routed views, flat timing and sign-off's
    timing, and the ports without a buffer.

``34_top_port_buffers.rst``
    A buffer at every bare port, and the top rebuilt on a copy of one lane
    abstract.

``14_lane_signoff.rst``
    Whole sign-off runs of the lane, the last one passing every check.

``35_top_signoff.rst``
    Whole sign-off run of the top, its three failing checks and their fixes.

``36_top_grid_vias.rst``
    The top grid's stacks on the lanes' pins, and the lane SRAMs' vias that
    the top's DRC reads without their pins.

``37_signoff_clean.rst``
    Whole sign-off of both levels from a clean checkout, and the assertion
    guards that gate-level simulation of the top needed.

``38_signoff_final.rst``
    Whole sign-off of the frozen RTL, the figures of the README.

``39_flat_paths.rst``
    The worst flat paths of both modes by class on run 38's layout, and
    the flat check's figure at SS, which is its hold slack.

``40_top_row_copy.rst``
    The distributor's own copy of the row count, and the port nets that
    setup repair may no longer change.

``41_top_drc_tool_row.rst``
    The top's DRC tool row judged again, and a GDS with the lane SRAMs'
    pins drawn, which was not taken.

``42_signoff_closure.rst``
    Whole sign-off of both levels for release 1.0, the figures of the
    README, and the release runs.

``43_release_1_1.rst``
    Whole sign-off of both levels for release 1.1, both signed off in one
    run: the SRAM via landings, the lane budgets that the top holds to, and
    the release runs.

``44_release_rebuild.rst``
    Release 1.1 rebuilt by ``make signoff`` on a new machine, with every
    figure of run 43, and the release runs of both levels.

``45_8k120_bench.rst``
    The 8K120 grade's bench, coverage and mutants at two samples a cycle,
    and the write response latency that each OUTSTANDING value sustains.

``46_8k60_equivalence.rst``
    The 8K60 netlists of both levels proved equal to release 1.1's RTL
    after the grade split, and the wrong sizing found different.

``47_8k120_trial.rst``
    The 8K120 grade from synthesis to routing at both levels: the outline
    from the netlist, placed timing of both modes, and the early checks.

``48_8k120_drop.rst``
    The 8K120 lane's whole sign-off, the top's static drop at the grade's
    lane power with two bump arrays, and the own checks on that layout.

``50_lane_input_registers.rst``
    The registers that drive lane inputs placed at their pins, and the lane
    budget margins before and after at the 8K60 grade.

``51_ci_two_grades.rst``
    The 8K120 grade's reduced set in CI beside the 8K60 jobs, and the time
    of ``make ci`` on fresh clones.

``52_8k120_survivors.rst``
    The 8K120 lane survivor ``lossy_path.sv:122`` caught by two lossy
    blocks of the mixed case in the stalls run, and the mutant proofs at
    both grades.

``53_axi_response_latency.rst``
    Write response latency that each OUTSTANDING value sustains at both
    grades, rebuilt by ``make axi-latency`` on a patched copy of the
    testbench.

``54_8k60_rebuild.rst``
    The 8K60 grade's whole sign-off after the placement change, the top's
    DRC marker from M1 jogs at pins, the top routed from M2 at both
    grades, and the 8K60 grade signed off again in one run.

``55_top_gates_and_credit.rst``
    The top's clock gates placed toward their enables with their delay
    cells beside them, and the credit logic at the lane pins, copied where
    it also serves the spine, at both grades.

``56_hold_buffer_classes.rst``
    The lane's hold buffers of both grades counted by the endpoints they
    serve, with hold at FF with and without them, and the cause of each
    class.

``57_strip_fifth_entry.rst``
    Why the top-level testbench cannot fill the strip's fifth word entry,
    the coverage of both grades, and the spine unit bench that fills it.

``58_lane_drop_cause.rst``
    The lane's VDD drop from 0.26% to 0.195% traced to the clock buffers at
    one row end, on rebuilds of runs 42 and 43 and a build with two cuts.

``59_record_and_release.rst``
    The record and release flags refused in one run, and the sign-off of
    both grades at commit 027e684, whose 8K120 top missed setup by 23.9 ps
    because the flow picked the port budgets' reference pin before any
    parasitics.

``60_release_2_0.rst``
    Release 2.0: both grades rebuilt and signed off at all four levels in
    one run on a fresh clone, the release runs, the equivalence with
    release 1.1 and the hand-off views.

``61_eco1_build.rst``
    ECO 1 on the routed tops of both grades: the start digests and the start
    check failing on a moved cell, nine rounds of the edit from -22.6 to
    +15.5 ps at 8K60, and the sign-off rounds that named nets apart from
    cells and locked the start cells through the repair.

``62_release_2_1.rst``
    Release 2.1: all six levels rebuilt and signed off in one run on a
    fresh clone, the ECO tops' figures and own checks, the read path before
    and after, the hand-off and CI.

``63_spare_placement.rst``
    The spare grid and anchors: the first top failures (distance in the
    central channel, units measured from their mean), the unit centre, the
    grids tried over the top and the sweep cover, the floorplan check of
    the routed layouts, and the lanes' setup against release 2.0.

``64_release_3_0.rst``
    Release 3.0: all four levels from one make signoff on a fresh clone,
    the own checks, the register port paths, the release runs and the
    register-port mutants.

``65_release_rebuild.rst``
    Release 3.0 signed off again on a fresh clone with the reset-condition
    proofs mended: all four levels and every own check pass, and the routed
    DEFs and recorded figures equal run 64's.

``66_warm_reset_layout.rst``
    The warm-reset repair: the bench's new tests on the RTL before and
    after it, the first sign-off of the relaid tops, and the 8K120 top's
    spare failure at the AXI_ERRORS counter with its fix.

``67_warm_reset_signoff.rst``
    The warm-reset repair signed off at all four levels from one make
    signoff on a fresh clone, the own checks, the register port paths and
    mutants, the bad inputs, the hand-off and CI.

``68_warm_reset_repeat.rst``
    The repair of a short warm reset that follows an earlier reset: the
    bench's reset_repeat test before and after it, all four levels signed
    off from one make signoff on a fresh clone, the release runs, the
    register-port mutants, the bad inputs, the hand-off and CI.
