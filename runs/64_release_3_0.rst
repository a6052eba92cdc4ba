.. ============================================================================
.. 64_release_3_0.rst : release 3.0, all four levels from one make signoff
.. ============================================================================

Run 64: Release 3.0, all four levels from one make signoff
==========================================================

1 Sign-off of both grades at commit 5035690
-------------------------------------------

``make signoff ALL_GRADES=1 SIGNOFF_JOBS=6 THREADS=4`` ran on a fresh
clone of commit 5035690 with an empty build folder. Each grade built its
lane and top from the sources (spares included), signed off the lane, then
the top, and ran the own checks. The target took 81 minutes (4,861 s) and
exited 2::

    SIGNOFF PASS rfc_lane: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 28 passed; not applicable: lock, frozen,
        antenna, rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 27 passed; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 28 passed; not applicable: lock, frozen,
        antenna, rebuilt, faults, record
    LEVEL rfc_lane: sign-off 0 (0 passes), 23 minutes
    LEVEL breda_rfc: sign-off 0, own checks 2 (0 passes), 43 minutes
    LEVEL rfc_lane_8k120: sign-off 0 (0 passes), 25 minutes
    LEVEL breda_rfc_8k120: sign-off 0, own checks 2 (0 passes), 47 minutes
    sign-off of both grades: 8K60 exit 2, 8K120 exit 2 (0 passes), 81 minutes

The clone stood in a folder with no lock beside it, so ``lock`` was not
applicable (``there is no ../shared/lock, so nothing was compared``). At
both grades every own check passed but two::

    CHECK condition_top_resets FAIL error 0.0 s, the design could not be read:
        error: unknown module 'TIEHIx1_ASAP7_75t_R'
    CHECK condition_top_resets_from_zero FAIL error 0.0 s, the design could
        not be read: error: unknown module 'TIEHIx1_ASAP7_75t_R'

The mutant proofs read the top's RTL, which from release 3.0 instantiates
the kit's tie cells for REVISION, and the proofs' sources held a model of
the clock gate cell only. Commit 687fa19 adds models of TIEHIx1 and
TIELOx1; both proofs then passed (1.3 s and 1.0 s), with the other five
proofs unchanged. The run wrote the four levels' rows to
``runs/signoff.csv``; the rows of the ECO 1 levels, which left main, were
taken out of the file.

2 Figures
---------

=================================  ============  ============  ===============  ===============
Figure                             rfc_lane      breda_rfc     rfc_lane_8k120   breda_rfc_8k120
=================================  ============  ============  ===============  ===============
Setup at SS, func                  +34.1 ps      +50.0 ps      +28.3 ps         +64.6 ps
Hold at FF                         +6.6 ps       +6.5 ps       +7.0 ps          +7.1 ps
Shift setup at SS                  +6077 ps      +819 ps       +6098 ps         +784 ps
Static drop, worst rail            0.200%        1.640%        0.371%           1.771%
Power, workload, TT                18.98 mW      112.13 mW     20.73 mW         119.89 mW
Cells at synthesis / placed        20,132 /      21,290 /      24,347 /         21,243 /
                                   23,118        35,361        27,704           33,853
Utilization (sign-off)             59.48%        86.83%        59.31%           87.57%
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
Flat insertion                    423.3 ps    437.7 ps    595 ps
Flat skew                         70.4 ps     59.8 ps     100 ps
Hold buffer share                 2.51%       2.10%       8%
SLVT share                        9.07%       11.79%      32%
Drop, lane plus top               1.834%      2.142%      3%
Flat setup or hold, worse, SS     +22.0 ps    +23.7 ps    0
Flat hold at FF                   +6.5 ps     +7.0 ps     0
Lane budgets, SS / FF             +32.1 /     +12.6 /     0
                                  +5.4 ps     +11.9 ps
Reset runs, scan flush            0, 0        0, 0        0
SRAM pin vias                     2 of 2      2 of 2      all
Floorplan check, routed lane      59.01%,     58.84%,     55% to 60%,
                                  chains      chains      spread 1
                                  1,522 x 3,  1,853 x 2,
                                  1,521       1,852 x 2
Floorplan check, routed top       chains      chains      spread 1
                                  1,493 x 3,  1,493 x 3,
                                  1,492       1,492
================================  ==========  ==========  ============

The spare figures are given in the README (section 1) and in run 63,
section 4; run 64's equal them, since its routed DEFs equal those of the
flows of commit 327516a.

3 Register port paths
---------------------

``make flat-paths`` of commit 360c9cb, which adds the worst paths from the
register port's inputs, ran on this build (both netlists, sign-off's
parasitics)::

    8K60  setup SS  reg_wdata[13] -> u_register_port.request_data[13]  +143.7 ps
                    reg_addr[7]   -> u_register_port.request_index[5]  +176.9 ps
          hold FF   reg_addr[5]   -> u_register_port.request_index[3]  +12.3 ps
                    (4 cells, two hold buffers, 26.2 ps)
    8K120 setup SS  reg_addr[4]   -> u_register_port.request_index[2]  +152.0 ps
          hold FF   reg_wdata[6]  -> u_register_port.request_data[6]   +18.7 ps

The top's five worst paths at SS are given in the README beside run 62's.
The read path that bound release 2.0 (``reg_addr[7]`` into ``reg_rdata``,
+14.8 ps and +29.8 ps) is no longer among them.

4 Release runs
--------------

``signoff run --release`` then ran on this build at each level, each into
a folder of its own, the lanes at two cores while the tops were signed off
and the tops at three, with the lock beside the clone::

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
rfc_lane           2         4,501 s
rfc_lane_8k120     2         5,291 s
breda_rfc          3         4,501 s
breda_rfc_8k120    3         4,896 s
=================  ========  =========

``lock`` passed in each (the lock was beside the clone by then), and
``record`` compared each level's figures with the rows that this run had
written.

5 Register-port mutants
-----------------------

``tests/register_port/run_mutants.sh`` ran at four threads at both grades
on the RTL and bench of commit 714b749 (36 minutes). The unmutated RTL
passed all 12 bench runs of each grade, and every mutant failed at least
one run at each grade::

    early_accept           workload
    event_on_clear         axierr
    no_clear               axierr
    no_reset               reset
    por_reset_only         reset
    read_alias             axierr
    request_kept_in_reset  reset
    write_alias            axierr

The script keeps the RTL's assertions on, so two of these catches are
assertion failures; with assertions off the bench catches both.

6 Bad inputs, hand-off and CI
-----------------------------

``make -k check-targets-bad THREADS=2`` on this build (commit 5035690)
exited 0 in 51 s: every own check failed on its bad input, the spare check
on a copy of the 8K60 lane in which ``spare_c0_inv0/Y`` drives
``spare_c0_inv1/A`` (``spares_lane_inputs FAIL 1``, ``spares_lane_outputs
FAIL 1``) and on the lane's clock-tree stage, which holds no spares
(``spares_lane_clusters FAIL 0``, area 0.000%).

``make handoff`` of each grade on this build exited 0 (68 s and 72 s at two
threads), and ``sha256sum -c SHA256SUMS`` passed for every file in each
folder: 15 files of rfc_lane, 14 of breda_rfc and 16 of the flat timing
folder at each grade.

``.ci/run`` on a fresh clone of commit 58b255c with an empty HOME exited 0
in 1,104 s, beside the release runs and run 65::

    ci: 8K60 set exit 0, 8K120 set exit 0 (0 passes)
