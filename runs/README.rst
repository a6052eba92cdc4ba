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
where the stage says so.

====  =========  ===========  =====  =======  ======  ========  =====  =========  ==================
Run   Level      Stage        WNS    TNS      Hold    Overflow  DRC    Cells      Cell area (um2)
====  =========  ===========  =====  =======  ======  ========  =====  =========  ==================
01    rfc_lane   6_stitch     0.0    0.0      n/a     n/a       n/a    34,509     5,576
02    breda_rfc  5_place      -48.6  -522.0   n/a     n/a       n/a    24,296     3,705
02    breda_rfc  6_stitch     0.0    0.0      n/a     n/a       n/a    23,835     3,676
10    rfc_lane   7_cts        0.0    0.0      +5.8    n/a       n/a    29,637     5,123
10    rfc_lane   7_cts        0.0    0.0      +6.2    n/a       n/a    26,971     4,870
10    rfc_lane   final        0.0    0.0      +6.9    0         0      22,774     3,985
11    rfc_lane   7_cts        0.0    0.0      +5.5    n/a       n/a    28,045     5,036
11    rfc_lane   final        0.0    0.0      +5.3    0         0      21,785     3,903
12    rfc_lane   sign-off     0.0    0.0      +4.4    0         0      26,848     4,843
12    rfc_lane   sign-off     0.0    0.0      +6.9    0         0      21,948     3,915
13    rfc_lane   sign-off     0.0    0.0      +6.9    0         0      21,928     3,914
14    rfc_lane   sign-off     0.0    0.0      +6.9    0         0      21,928     3,914
30    breda_rfc  final        0.0    0.0      +0.0    0         0      30,012     4,209
31    breda_rfc  8_grt        0.0    0.0      +9.3    0         n/a    30,722     4,269
32    breda_rfc  final        0.0    0.0      +2.3    0         0      31,852     4,358
33    breda_rfc  final        0.0    0.0      +9.3    0         0      32,949     4,451
33    breda_rfc  sign-off     0.0    0.0      +9.4    0         0      32,949     4,451
34    breda_rfc  final        0.0    0.0      +9.8    0         0      32,725     4,412
34    breda_rfc  sign-off     0.0    0.0      +9.6    0         0      32,725     4,412
35    breda_rfc  sign-off     0.0    0.0      +9.1    0         0      32,532     4,404
36    breda_rfc  final        0.0    0.0      +9.5    0         0      32,532     4,404
37    rfc_lane   sign-off     0.0    0.0      +6.9    0         0      21,928     3,914
37    breda_rfc  sign-off     0.0    0.0      +9.1    0         0      32,532     4,404
38    rfc_lane   sign-off     0.0    0.0      +6.9    0         0      21,928     3,914
38    breda_rfc  sign-off     0.0    0.0      +9.1    0         0      32,532     4,404
40    breda_rfc  final        0.0    0.0      +10.6   0         0      33,003     4,451
40    breda_rfc  sign-off     0.0    0.0      +10.2   0         0      33,003     4,451
42    rfc_lane   sign-off     0.0    0.0      +6.9    0         0      21,928     3,914
42    breda_rfc  sign-off     0.0    0.0      +10.2   0         0      33,003     4,451
43    rfc_lane   sign-off     0.0    0.0      +6.6    0         0      22,766     3,983
43    breda_rfc  sign-off     0.0    0.0      +9.5    0         0      33,834     4,668
44    rfc_lane   sign-off     0.0    0.0      +6.6    0         0      22,766     3,983
44    breda_rfc  sign-off     0.0    0.0      +9.5    0         0      33,834     4,668
====  =========  ===========  =====  =======  ======  ========  =====  =========  ==================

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
