.. ============================================================================
.. 67_warm_reset_signoff.rst : warm-reset repair, all four levels signed off
.. ============================================================================

Run 67: Warm-reset repair, all four levels signed off
=====================================================

1 Sign-off of both grades at commit 6d7db76
-------------------------------------------

``make signoff ALL_GRADES=1 SIGNOFF_JOBS=6 THREADS=4`` ran on a fresh
clone of commit 6d7db76 with an empty build folder and the lock beside it.
Each grade built its lane and top from the sources, signed off the lane,
then the top, and ran the own checks. The target took 37 minutes and
exited 0::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
    LEVEL rfc_lane: sign-off 0 (0 passes), 10 minutes
    LEVEL breda_rfc: sign-off 0, own checks 0 (0 passes), 19 minutes
    LEVEL rfc_lane_8k120: sign-off 0 (0 passes), 12 minutes
    LEVEL breda_rfc_8k120: sign-off 0, own checks 0 (0 passes), 22 minutes
    sign-off of both grades: 8K60 exit 0, 8K120 exit 0 (0 passes), 37 minutes

``lock`` passed at every level (``0 of 4 locked files are missing or
changed``). ``record`` had no rows of this build to compare, and the run
wrote the four levels' rows to ``runs/signoff.csv``. The routed DEFs are
(SHA-256, first 8 digits) 6d490052 rfc_lane and 5514c2ea rfc_lane_8k120,
equal to release 3.0's, and e0e24c67 breda_rfc and 0ed0d10d
breda_rfc_8k120, equal to those of the working build of commit d7b5953.
In the 8K60 top's rtl check, 5,940 of 5,975 registers' next states were
proved equal to the RTL, and the other 35 rest on 64 random runs of 20,000
cycles, which showed no difference. Its equiv check proved all 5,975 equal
to the synthesized netlist.

2 Figures
---------

=================================  ============  ============  ===============  ===============
Figure                             rfc_lane      breda_rfc     rfc_lane_8k120   breda_rfc_8k120
=================================  ============  ============  ===============  ===============
Setup at SS, func                  +34.1 ps      +42.3 ps      +28.3 ps         +48.7 ps
Hold at FF                         +6.6 ps       +9.8 ps       +7.0 ps          +8.9 ps
Shift setup at SS                  +6077 ps      +804 ps       +6098 ps         +792 ps
Static drop, worst rail            0.200%        1.640%        0.371%           1.771%
Power, workload, TT                18.98 mW      112.07 mW     20.73 mW         119.93 mW
Cells at synthesis / placed        20,132 /      21,354 /      24,347 /         21,416 /
                                   23,118        34,389        27,704           34,123
Utilization (sign-off)             59.48%        86.71%        59.31%           87.59%
Coverage, lines / branches         97.0 / 96.3%  97.6 / 96.9%  96.0 / 95.8%     97.0 / 96.6%
Mutants, all / control             96.7 / 90%    100 / 90%     96.7 / 90%       100 / 90%
Bench, cycles a block / latency    96 / 398      96 / 398      48 / 206         48 / 206
=================================  ============  ============  ===============  ===============

The own checks' figures:

================================  ==========  ==========  ============
Check                             8K60        8K120       Limit
================================  ==========  ==========  ============
Lane utilization                  59.48%      59.31%      55% to 60%
Channel width                     9.768 um    9.768 um    10 um
Flat insertion                    426.3 ps    451.5 ps    595 ps
Flat skew                         69.7 ps     65.2 ps     100 ps
Hold buffer share                 2.38%       2.02%       8%
SLVT share                        9.31%       11.98%      32%
Drop, lane plus top               1.834%      2.142%      3%
Flat setup or hold, worse, SS     +22.0 ps    +23.7 ps    0
Flat hold at FF                   +6.7 ps     +7.0 ps     0
Lane budgets, SS / FF             +28.2 /     +22.2 /     0
                                  +3.6 ps     +13.8 ps
Reset runs, scan flush            0, 0        0, 0        0
SRAM pin vias                     2 of 2      2 of 2      all
Spare clusters, lane / top        21 / 36     25 / 36     1 or more
Spare area, lane / top            0.991% /    0.967% /    0.75% to
                                  1.453%      1.462%      1.5%
ECO 2 wide, two-input, inverter   20, 15, 10  16, 12, 8   10, 2, 1
Mutant proofs and conditions      7 of 7      7 of 7      all
Floorplan check, routed top       chains      chains      spread 1
                                  1,493 x 3,  1,493 x 3,
                                  1,492       1,492
================================  ==========  ==========  ============

Against release 3.0 (run 64) the tops lost 7.7 ps and 15.9 ps of setup
and gained 3.3 and 1.8 ps of hold at FF. The 8K60 top holds the lane
budgets at FF by +3.6 ps (+5.4 ps in run 64), and the 8K120 top by
+13.8 ps (+11.9 ps). The worst setup paths are given in the README beside
run 64's. ``make flat-paths`` gave, from the register port's inputs::

    8K60  setup SS  reg_req       -> u_register_port.request_valid     +179.8 ps
          hold FF   reg_wdata[19] -> u_register_port.request_data[19]  +16.6 ps
    8K120 setup SS  reg_wdata[29] -> u_register_port.request_data[29]  +107.3 ps
                    (7 cells with 6 buffers, 227.5 ps)
          hold FF   reg_wdata[27] -> u_register_port.request_data[27]  +27.0 ps

3 Release runs
--------------

``signoff run --release`` then ran on this build at each level, each into
a folder of its own, the lanes at three cores and the tops at four, all
four side by side::

    SIGNOFF PASS rfc_lane: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults
    SIGNOFF PASS rfc_lane_8k120: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc_8k120: 30 passed; not applicable: frozen,
        antenna, rebuilt, faults

=================  ========  =========
Level              Cores     Time
=================  ========  =========
rfc_lane           3         1,281 s
rfc_lane_8k120     3         1,455 s
breda_rfc          4         1,590 s
breda_rfc_8k120    4         1,745 s
=================  ========  =========

``lock`` passed in each, and ``record`` compared each level's figures with
the rows that this run had written (16 items at each lane, 17 at each
top).

4 Register-port mutants, bad inputs and hand-off
------------------------------------------------

``make check-register-port-mutants THREADS=2`` ran on the working build of
the RTL and bench of commit 6394e84, beside this run, in 43 minutes. The
unmutated RTL passed all 12 bench runs of each grade, and every mutant
failed at least one run at each grade::

    early_accept           workload
    event_on_clear         axierr
    no_clear               axierr
    no_reset               reset,reset_pulse
    por_reset_only         reset,reset_pulse
    read_alias             axierr
    request_kept_in_reset  reset,reset_pulse
    write_alias            axierr

``make -k check-targets-bad GRADE=8k60 THREADS=2`` on this build exited 0:
every own check failed on its bad input. ``make handoff`` of each grade on
this build exited 0, and ``sha256sum -c SHA256SUMS`` passed for every file
in each folder: 15 files of rfc_lane, 14 of breda_rfc and 16 of the flat
timing folder at each grade. ``make picture`` drew both tops from this
build (``doc/layout.png``, ``doc/layout_8k120.png``).

``.ci/run`` on a fresh clone of commit 16a66de with an empty HOME exited 0
in 511 s, with nothing else running::

    ci: 8K60 set exit 0, 8K120 set exit 0 (0 passes)
