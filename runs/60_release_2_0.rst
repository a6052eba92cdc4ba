.. ============================================================================
.. 60_release_2_0.rst : release 2.0, both grades in one run
.. ============================================================================

Run 60: Release 2.0, both grades in one run
===========================================

``make signoff SIGNOFF_JOBS=7 THREADS=4`` ran on a fresh clone of commit
cc00a77 with an empty build folder, beside the locked files. Without
``GRADE`` the target builds and signs off both grades side by side, each
in a make of its own with its own build folder, four threads for the
layout and seven cores for each sign-off run. The whole target took 73
minutes (``real 72m59.9s``), and all four levels were signed off::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
    sign-off of 8k60: lane 0, top 0, own checks 0 (0 passes)
    sign-off of 8k120: lane 0, top 0, own checks 0 (0 passes)
    sign-off of both grades: 8K60 exit 0, 8K120 exit 0 (0 passes), 72 minutes

The runs wrote ``runs/signoff.csv``. Its rows of ``rfc_lane`` equal run
54's byte for byte, since the lane's scripts did not change, and the
8K120 grade has rows for the first time.

1 Figures
---------

The sign-off figures of the four levels are given in the table below.

================================  ============  ============  ==============  ===============
Figure                            rfc_lane      breda_rfc     rfc_lane_8k120  breda_rfc_8k120
================================  ============  ============  ==============  ===============
Setup at SS, func                 +43.4 ps      +14.8 ps      +36.8 ps        +29.8 ps
Hold at FF                        +6.6 ps       +9.9 ps       +6.8 ps         +8.3 ps
Setup at SS, shift                +6,109 ps     +855 ps       +6,103 ps       +808 ps
Static drop, VDD / VSS            0.195% /      1.640% /      0.371% /        1.773% /
                                  0.200%        1.437%        0.200%          1.528%
Power, workload, TT               18.98 mW      111.92 mW     20.76 mW        119.85 mW
Die area                          8,800.1 um2   57,318.7 um2  10,337.5 um2    63,871.6 um2
Cells at synthesis / placed       20,132 /      21,027 /      24,347 /        20,992 /
                                  22,766        33,412        27,320          32,627
Coverage, lines / branches        97.0% /       97.5% /       96.0% /         97.0% /
                                  96.3%         96.8%         95.8%           96.6%
Mutants, all / control            96.7% / 90%   100% / 85%    96.7% / 90%     100% / 90%
Bench, cycles a block / latency   96 / 398      96 / 398      48 / 206        48 / 206
================================  ============  ============  ==============  ===============

The own checks of ``make signoff`` all passed at both grades. Their
figures are given in the table below.

================================  ============  ============  ============
Check                             8K60          8K120         Limit
================================  ============  ============  ============
Lane utilization                  59.00%        58.98%        55% to 60%
Channel between lanes             9.768 um      9.768 um      10 um
Clock insertion (flat)            419.0 ps      449.7 ps      595 ps
Skew (flat)                       75.1 ps       75.8 ps       100 ps
Hold buffer share (flat)          2.47%         2.03%         8%
SLVT share (flat)                 9.48%         11.70%        32%
Static drop, lane and top added   1.835%        2.144%        3.0%
Flat timing at SS, func / shift   +14.9 /       +23.4 /       0 ps
                                  +23.0 ps      +23.4 ps
Flat timing at FF, func / shift   +6.9 /        +6.9 /        0 ps
                                  +6.9 ps       +6.9 ps
Lane budgets, SS / FF             +18.0 /       +13.0 /       0 ps
                                  +21.3 ps      +16.9 ps
================================  ============  ============  ============

The flat timing check gives the worse of setup and hold at its corner.
The flat setup slack at SS in the functional mode is +14.9 ps (8K60) and
+29.7 ps (8K120), and in the shift mode +855.2 ps and +808.1 ps, as the
flat summaries state. Both four-state reset runs, the scan flush of both levels, the lane SRAM
vias (2 of 2 SRAMs) and the three mutant proofs with their four conditions
passed at both grades as well.

2 Release runs
--------------

``signoff run --release`` ran on this build at each level, each into its
own folder (build/release), two or three at a time at three to five cores
each, while the hand-off views were written::

    SIGNOFF PASS rfc_lane: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults
    SIGNOFF PASS rfc_lane_8k120: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc_8k120: 30 passed; not applicable: frozen,
        antenna, rebuilt, faults

Each release run compared its figures with the record that the sign-off
run of the same level had written, and passed the record check. They took
47 minutes (8K60 lane, three cores), 42 minutes (8K60 top, five cores), 36
minutes (8K120 lane, four cores) and 69 minutes (8K120 top, three cores),
with up to three running at once.

3 Equivalence and hand-off
--------------------------

``make equiv-release`` on this build proved both 8K60 netlists equal to
release 1.1's RTL (commit 94fe790) in one minute::

    EQUIV rfc_lane PASS
    EQUIV breda_rfc PASS

``make handoff THREADS=2`` and ``make GRADE=8k120 handoff THREADS=2``
then wrote the views of both levels of each grade in about a minute each,
without rebuilding any stage, and ``sha256sum -c`` passes in all six
folders. Each level's folder (build/handoff/NAME, build/8k120/handoff/NAME)
holds the files in the table below, where CORNER is slow, typical and
fast. The sizes are those of the 8K60 grade, 8K120 in parentheses.

==============================  ======================  ======================
File                            rfc_lane                breda_rfc
==============================  ======================  ======================
``NAME.gds``                    32.1 MB (38.8 MB)       86.7 MB (92.0 MB)
``NAME.lef``                    52 kB                   90 kB
``NAME_CORNER.lib``             0.85 MB each            1.2 MB each
``NAME_CORNER.spef``            16.9 MB (20.8 MB) each  26.9 MB (26.1 MB) each
``NAME.v``                      3.0 MB (3.6 MB)         4.0 MB (3.9 MB)
``NAME.func.sdc``,              4 kB each               4 kB each
``NAME.shift.sdc``
``NAME_budgets_CORNER.txt``     1 kB each               2 kB each
``rfc_lane_clock_latency.txt``  276 bytes               none
``SHA256SUMS``                  1 kB                    1 kB
==============================  ======================  ======================

The flat folder of each grade (build/handoff/flat, build/8k120/handoff/flat)
holds the summary, the setup and the hold report of each mode at SS and FF,
the four path lists by class and ``SHA256SUMS``. The GDS hashes begin
``a0633ac0f0094ed4`` (lane) and ``0f0bbb58b63e135e`` (top) at 8K60, and
``8b128cd3dc66e834`` and ``fb4de3e44ae3b470`` at 8K120.

4 Not run
---------

``make check-targets-bad``, ``make cell-table`` and ``make hold-classes``
were not run on this build. ``make ci`` passed with an empty HOME on a
fresh clone of commit ac409f9 in 11 minutes 47 seconds. The cell tables stay those of runs
43 and 47. Releases 1.0 and 1.1 were built again only to GDS, by ``make flow
THREADS=2`` on a clone of each tag (8 and 10 minutes), and not signed off
again. The
DRC deck ran on the windows that the command samples. The SRAM views are
typical only, so every slack through an SRAM, the power and the drop are
estimates.
