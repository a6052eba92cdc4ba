.. ============================================================================
.. 48_8k120_drop.rst : 8K120 lane sign-off, top drop and own checks
.. ============================================================================

Run 48: 8K120 lane sign-off, the top's drop, and the own checks
===============================================================

The design review asked for the top's static drop at the 8K120 grade's own
lane power and at a workload of one block every 48 cycles, measured by the
sign-off command's drop check, before the grade's outline is fixed
(BREDA-RFC Design Review, DR-18). Release 1.1 reads 1.640% at the top with
lanes of 19.0 mW, and the plan expected 25 to 30 mW lanes and about 2.2% at
the top. A reading above 1.9% would have called for the grade's own bump
array or lane-pin via stacks.

All figures below come from the layout of run 47 (commit 592a9da). The
lane's whole sign-off and the top's partial run each had their own output
folder, one at a time, at four and six cores.

1 Lane sign-off
---------------

``signoff run signoff/rfc_lane_8k120.toml -j 4`` took 44 minutes and
judged every check of the lane::

    SIGNOFF FAIL rfc_lane_8k120 (not signed off): 27 passed; failed: record;
        not applicable: frozen, antenna, rebuilt, levels, goals, faults

The one failure is the record check, because ``runs/signoff.csv`` holds no
row of the grade yet. It will be written with the grade's release. The
grade's limits hold no die-area goal yet, so goals had nothing to judge.
The spc2 ``mixed`` case was written again (commit ca0714f, run 52) while the
run was under way, so its bench, gate-level, coverage and mutant checks may
have read either version of that case. Both versions pass the bench.

=======================================  ======================  ==================
Figure                                   8K120 lane (this run)   8K60 lane (run 43)
=======================================  ======================  ==================
Setup slack, SS                          +36.8 ps                +43.4 ps
Hold slack, FF                           +6.8 ps                 +6.6 ps
Worst setup path                         lossy path, stage 2
Clock latency (mean), skew, SS           225.8 ps, 19.6 ps       222.9 ps, 29.6 ps
Power at the workload, TT                20.76 mW                19.0 mW
Static drop, VDD and VSS                 0.371%, 0.200%          0.195%, 0.200%
Coverage, lines and branches             96.0%, 95.8%            97.0%, 96.3%
Mutants caught, all and control          96.7%, 90%              96.7%, 90%
Gate-level runs                          24 of 24
=======================================  ======================  ==================

The lane's power grew by 9%, not the 30% to 60% the plan expected. Of the
20.76 mW, the two SRAMs take 12.8 mW and the cells 7.9 mW.

2 Top drop
----------

``signoff run signoff/breda_rfc_8k120.toml --only parasitics,slack,power,ir
-j 6`` took 10 minutes. Its power check counted each lane with the 20.76 mW
of the lane's run and simulated the top at the grade's workload, one block
every 48 cycles::

    PASS  power        3 of 3 items passed
            note: each rfc_lane counts with the 20.76 mW of its own run
    PASS  ir           2 of 2 items passed
    figures: power_mw=119.85 setup_slack_ns=0.044915 hold_slack_ns=0.01007

An earlier run of the power and drop checks, on a layout of the top built
while the placement step was being changed and before the lane's whole run
existed, took the lanes' power from their Liberty views alone (36.6 mW in
all) and read 0.65%. That figure leaves
the lanes out and is not used.

The drop was also read with a 21.6 um bump array (three M9 strap pitches),
the plan's alternative, by a copy of the configuration under ``build/``
with the sources that ``flow/top/bumps.py --pitch 3`` writes. The figures
are given in the table below.

=============================  ===============  ===============  ===============
Figure                         Release 1.1      8K120, 28.8 um   8K120, 21.6 um
=============================  ===============  ===============  ===============
Lane power                     19.0 mW          20.76 mW         20.76 mW
Whole power, TT                112.0 mW         119.85 mW        119.85 mW
Bumps, VDD and VSS             31, 32           31, 32           61, 60
Top drop, VDD                  1.640%           1.773%           1.352%
Top drop, VSS                  1.437%           1.529%           1.006%
Worst VDD point                                 ``u_lane1``      ``u_lane1``
                                                (227.4, 174.3)   (227.4, 174.3)
Lane and top added (ir_sum)    1.835%           2.144%           not run
=============================  ===============  ===============  ===============

The top reads 1.773%, under the 1.9% that would call for a change, so the
grade keeps the 28.8 um array and the two-bar stacks of release 1.1. The
margin to 1.9% is small, and the 21.6 um array is the measured fallback
if the lane's power grows at the full pass. The worst point is the north
east lane's supply pins, as at release 1.1.

3 Own checks
------------

The project's own checks ran on the lane's sign-off output and the top's
partial run (``make GRADE=8k120 -k check-targets`` with the top's inputs
pointed at the partial run's folder), in 2 minutes. Every one passed::

    CHECK lane_utilization PASS 58.98 55.0-60.0
    CHECK channel_width PASS 9.768 10.0
    CHECK insertion_delay PASS 435.3 595.0
    CHECK skew PASS 69.4 100.0
    CHECK hold_buffer_share PASS 2.01 8.0
    CHECK slvt_share PASS 11.76 32.0
    CHECK ir_sum PASS 2.144 3.0
    CHECK flat_timing_func_slow PASS 23.4 0.0
    CHECK flat_timing_func_fast PASS 6.9 0.0
    CHECK lane_budgets_func_slow PASS 14.7 0.0
    CHECK lane_budgets_func_fast PASS 16.5 0.0

The shift mode's flat timing and lane budgets, the reset simulations and
the SRAM pin vias also passed. The earliest clock pin is the sample SRAM
of ``u_lane1`` (366.0 ps) and the latest a register port flop (435.3 ps).
The lanes grew at their outer edge, and the insertion delay rose from
409.6 ps (run 43) to 435.3 ps, within the 595 ps limit.

Run 54 routed the top again from M2. Its drop, flat timing and own checks
were measured again there, and the drop did not change.

4 Not run
---------

The top's whole sign-off, its DRC and LVS, gate-level simulation, coverage
and mutants at the top, the scan flush and ``make check-targets-bad`` were
not run on this grade. The SRAM views are typical only and carry only the
power that the specification states, so power and drop are estimates.
