.. ============================================================================
.. 62_release_2_1.rst : release 2.1, all six levels in one run
.. ============================================================================

Run 62: Release 2.1, all six levels in one run
==============================================

``make signoff SIGNOFF_JOBS=4 ECO_SIGNOFF_JOBS=3 THREADS=4`` ran on a
fresh clone of commit ba81f69 with an empty build folder, beside the
locked files. Each grade built its lane, its top and its ECO top from the
sources, signed off the lane, and then signed off the top and the ECO top
side by side, four and three cores, with the own checks of each. The
whole target took 123 minutes (``real 123m12.1s``), and all six levels
were signed off::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS breda_rfc_eco1: 30 passed; not applicable: antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
    SIGNOFF PASS breda_rfc_8k120_eco1: 30 passed; not applicable: antenna,
        rebuilt, faults, record
    LEVEL rfc_lane: sign-off 0 (0 passes), 31 minutes
    LEVEL breda_rfc: sign-off 0, own checks 0 (0 passes), 52 minutes
    LEVEL breda_rfc_eco1: flow 0, sign-off 0, own checks 0 (0 passes), 72 minutes
    LEVEL rfc_lane_8k120: sign-off 0 (0 passes), 35 minutes
    LEVEL breda_rfc_8k120: sign-off 0, own checks 0 (0 passes), 56 minutes
    LEVEL breda_rfc_8k120_eco1: flow 0, sign-off 0, own checks 0 (0 passes), 79 minutes
    sign-off of both grades: 8K60 exit 0, 8K120 exit 0 (0 passes), 123 minutes

Each ECO level's start check passed on the rebuilt release 2.0 top before
its first stage::

    CHECK eco_start PASS breda_rfc routed DEF 16169fac...e5917ae
    CHECK eco_start PASS breda_rfc_8k120 routed DEF 19ddb12c...fa3a99435

The ECO levels' ``frozen`` check passed with the replaced gates, the new
leaf and the counter registers as its exceptions, and their goals held::

    PASS  frozen       7 of 7 items passed, 193 s
            note: placement: frozen.except allows 29 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s

The run added the rows of both ECO levels to ``runs/signoff.csv``. The
rows of the four base levels are unchanged, since their figures equal run
60's.

A first attempt on commit 3157690 was stopped after 50 minutes, once both
lanes had passed: a clean checkout made only the patched RTL copy, which
the patched synthesis needs, so the ECO levels' bench, coverage, mutants,
gate-level runs, power and drop found no testbench (``there is no file
build/eco1/tb/rfc_bench_pkg.sv``). ``make signoff-eco`` now makes both
copies (commit 083220a).

1 Figures
---------

The figures of the two tops and their ECO tops are given in the table
below. The lanes' figures equal run 60's.

================================  ============  ============  ===============  ===============
Figure                            breda_rfc     breda_rfc     breda_rfc        breda_rfc
                                                _eco1         _8k120           _8k120_eco1
================================  ============  ============  ===============  ===============
Setup at SS, func                 +14.8 ps      +13.0 ps      +29.8 ps         +20.5 ps
Hold at FF                        +9.9 ps       +10.2 ps      +8.3 ps          +8.3 ps
Static drop, VDD                  1.640%        1.640%        1.773%           1.773%
Power, workload, TT               111.92 mW     111.98 mW     119.85 mW        119.91 mW
Cells at synthesis / placed       21,027 /      21,187 /      20,992 /         21,254 /
                                  33,412        33,674        32,627           32,884
Cells added / removed / moved     n/a           291 / 29 / 0  n/a              289 / 32 / 0
Nets routed again                 n/a           449           n/a              467
Mutants, all / control            100% / 85%    100% / 90%    100% / 90%       100% / 85%
Bench, cycles a block / latency   96 / 398      96 / 398      48 / 206         48 / 206
Die area                          57,318.7 um2  57,318.7 um2  63,871.6 um2     63,871.6 um2
================================  ============  ============  ===============  ===============

The own checks of both ECO tops passed. Their figures are given in the
table below, beside the base tops' of the same run.

================================  ==========  ==========  ==========  ==========  ============
Check                             8K60 top    8K60 ECO    8K120 top   8K120 ECO   Limit
================================  ==========  ==========  ==========  ==========  ============
Flat insertion                    419.0 ps    419.1 ps    449.7 ps    463.0 ps    595 ps
Flat skew                         75.1 ps     75.2 ps     75.8 ps     89.1 ps     100 ps
Hold buffer share                 2.47%       2.47%       2.03%       2.02%       8%
SLVT share                        9.48%       9.50%       11.70%      11.72%      32%
Drop, lane plus top               1.835%      1.835%      2.144%      2.144%      3%
Flat setup or hold, worse, SS     +14.9 ps    +13.0 ps    +23.4 ps    +20.5 ps    0
Flat hold at FF                   +6.9 ps     +6.9 ps     +6.9 ps     +6.9 ps     0
Lane budgets, SS / FF             +18.0 /     +17.9 /     +13.0 /     +13.0 /     0
                                  +21.3 ps    +21.4 ps    +16.9 ps    +17.4 ps
Reset runs, scan flush            0, 0        0, 0        0, 0        0, 0        0
Top chains                        1,475 x 3,  1,483 x 3,  1,475 x 3,  1,483 x 3,  spread 1
                                  1,474       1,482       1,474       1,482
================================  ==========  ==========  ==========  ==========  ============

The floorplan and scan check on each ECO database passed (``chains pass
4 chains of 1483 1483 1483 1482 flops``), and its self-test failed each
check on its broken copy. The bumps of each ECO DEF equal its
configuration's supply, and the mutant proofs and their four conditions
held on the patched RTL.

2 The read path before and after
--------------------------------

At 8K60 the worst path is release 2.0's, ``reg_addr[7]`` into
``reg_rdata[10]``, through the same cells::

    reg_addr[7] (in)                               0.9017
    port_buffer_194/Y (BUFx2_ASAP7_75t_L)  1.9227  0.9269
    rebuffer3396/Y (BUFx3_ASAP7_75t_SL)            1.0573
    _27538_/Y (OAI22x1_ASAP7_75t_L)                1.1947
    hold16126/Y (BUFx2_ASAP7_75t_R)                1.2254
                                                   0.0130   slack (MET)

It fell from +14.8 to +13.0 ps, because the port buffer of ``reg_addr[7]``
now also drives the ECO's input buffer (1.92 fF against 1.40 fF). At 8K120
the worst path is ``reg_addr[3]`` into ``reg_rdata[2]`` through the read
select, where that bit's AO32 became an AO322x2 (43.4 ps), and it fell from
+29.8 to +20.5 ps. The 8K120 ECO's flat skew rose by 13.3 ps, as far as its
insertion, because the new leaf hangs on a later branch of the tree than
the average of the top's registers.

3 After the run
---------------

The release runs of both ECO levels ran on the same build, each in its own
folder with four cores, side by side, in 50 and 51 minutes::

    SIGNOFF PASS breda_rfc_eco1: 31 passed; not applicable: antenna,
        rebuilt, faults
    SIGNOFF PASS breda_rfc_8k120_eco1: 31 passed; not applicable: antenna,
        rebuilt, faults

``make handoff`` and ``make GRADE=8k120 handoff`` took 1m51s and 1m34s, and
``sha256sum -c`` passed in all ten folders. The ECO tops' LEF equals release
2.0's, and their Liberty views have the same pins. The GDS hashes begin
``591e484abb7cb3ed`` (8K60 ECO top) and ``b299b8096dc68241`` (8K120 ECO
top). ``make picture-eco`` drew ``doc/layout_eco1.png`` and
``doc/layout_8k120_eco1.png`` from the run's DEFs.

``make ci`` passed on a fresh clone of ba81f69 with an empty HOME in
19m43s, at six and two cores beside the release runs, with the patched
bench of the 8K60 ECO top among its jobs.

``make flow THREADS=2`` on clones of the tags release-2.0 and release-1.1
built both levels of the 8K60 grade to GDS in 8m42s and 8m15s. Release
2.0's routed top DEF hashes to ``16169fac...``, its committed digest.

Not run: the hand-made register port mutants at 8K120, and a release run
of the four base levels, which run 60 made.
