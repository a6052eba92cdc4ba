.. ============================================================================
.. 44_release_rebuild.rst : release 1.1 rebuilt on a new machine
.. ============================================================================

Run 44: Release 1.1 rebuilt on a new machine
============================================

The machine of run 43 stopped while the top's release run was under way,
and its build folder was lost with it. ``make signoff SIGNOFF_JOBS=8
THREADS=4`` then ran on a new machine of the same kind, on a fresh clone of
commit 862ba08 with an empty build folder. Since run 43 (commit 6f65b24)
only documents, records, the picture and the bad input of one own check had
changed. The whole target took 62 minutes, against 55 in run 43, with the
continuous integration of another clone running beside it for 16 of them.
Both levels were signed off::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    sign-off: lane 0, top 0, own checks 0 (0 passes)

1 Figures
---------

The sign-off record that the command wrote (``runs/signoff.csv``) is equal,
byte for byte, to run 43's, so every figure of both levels' reports in that
record repeated. The own checks gave run 43's values, listed below from this
run's log.

================================  ==========  ===============
Check                             Measured    Limit
================================  ==========  ===============
Lane utilization                  59.00%      55% to 60%
Channel between lanes             9.768 um    10 um
Clock insertion (flat)            409.6 ps    595 ps
Skew (flat)                       72.5 ps     100 ps
Hold buffer share (flat)          2.54%       8%
SLVT share (flat)                 9.42%       32%
Static drop, lane and top added   1.835%      3.0%
Flat setup, func SS / shift SS    +14.3 ps    0 ps
                                  / +23.0 ps
Flat hold, func FF / shift FF     +6.9 ps     0 ps
                                  / +6.9 ps
Lane budgets, func SS / FF        0.1 ps /    0 ps
                                  20.1 ps
Lane budgets, shift SS / FF       25.2 ps /   0 ps
                                  20.1 ps
================================  ==========  ===============

Both four-state reset runs, the scan flush of both levels, the lane SRAM
vias (2 of 2 SRAMs), the bump list and the three mutant proofs with their
four conditions passed as well. ``make handoff`` wrote both levels' views
and the flat timing in 77 seconds, and ``make check-targets-bad`` passed on
this build in 103 seconds: 15 checks failed on their bad inputs, as they
must, and the scan flush passed on the legal change of chain order.

2 Release runs
--------------

``signoff run --release`` ran on this build, one level at a time at eight
cores, each into its own folder::

    SIGNOFF PASS rfc_lane: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

The lane took 21 minutes and the top 31 minutes.

3 Continuous integration
------------------------

``make ci`` passed with an empty HOME on a fresh clone of commit 862ba08
(13 minutes) and, once the unit benches had joined it, on a fresh clone of
commit 957767f (16 minutes). The four unit benches passed with seed 1.

4 Not run
---------

``make picture`` and ``make cell-table`` were not run again on this build.
The picture and the cell table stay those of run 43.
