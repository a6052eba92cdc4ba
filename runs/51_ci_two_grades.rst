.. ============================================================================
.. 51_ci_two_grades.rst : continuous integration of both grades
.. ============================================================================

Run 51: Continuous integration of both grades
=============================================

Until commit aa4272f, ``make ci`` built and checked the 8K60 grade alone, so
no landing elaborated the branches of the RTL that only two samples a lane
cycle reach. It now starts two makes at once. The first is the 8K60 set of
release 1.1, unchanged in its steps. The second runs a reduced 8K120 set
with ``GRADE=8k120``, since the grade is chosen when make reads its files.
Each make runs its steps one after another. The 8K60 set's sign-off runs
are held to 13 cores (they took every core the machine offered before),
its flow and unit benches keep their 4 threads, and the 8K120 set takes 2
cores for sign-off and synthesis, so 15 cores at most are in use. The 8K120
log is printed after both makes have ended, and ``make ci`` fails when
either fails. ``make ci-8k60`` runs the 8K60 set alone.

1 What each grade runs
----------------------

The steps of the two sets are listed in the table below.

=====================================  ===============  ===================
Step                                   8K60             8K120
=====================================  ===============  ===================
Model tests, unit benches              yes              no
Sign-off lock and design description   lane and top     lane and top
Bench runs at the grade's SPC          all twelve, at   workload and
                                       both levels      stress, top only
Coverage and mutants                   both levels      no
Throughput goal                        no               48 cycles a block
Lane synthesis                         yes              yes
Lane flow to scan stitching, placed    yes              no
and floorplan checks, equivalence
Early sign-off check                   lane placed,     lane synthesized
                                       top synthesized
=====================================  ===============  ===================

The bench's runs are part of the design description, and ``--only bench``
runs every one of them. ``make ci`` therefore writes
``build/ci/8k120/breda_rfc_8k120_ci.json``, which is the grade's own
description with only the workload and stress runs kept, and fails when
either is missing from it. ``signoff/breda_rfc_8k120_ci.toml`` reads that
copy with the grade's locked limits and the SRAM models, so the grade's
own configuration and description are not changed and still run all twelve
runs. A variable in ``[vars]`` was not used, because it can only stand in
a path of the configuration, and the grade's configuration would have had
to change for it. The copy is written at every run, so it cannot drift
from the grade's description.

2 Results
---------

``make ci`` passed twice with an empty HOME, on fresh clones of commit
aa4272f with a plain build folder. Other engineers' jobs ran on the machine
both times, and the load average read each minute is given in the table
below.

===  ==========  ============  ===========  ==================================
Run  Time        Load, start   8K120 set    Also running
     (min:s)     to peak       ended at
===  ==========  ============  ===========  ==================================
1    21:22       9.1 to 31.2   11:14        the 8K120 lane's whole sign-off,
                                            its mutant runs, a write response
                                            latency sweep, budget timing runs
2    14:16       5.8 to 16.6   6:27         an 8K120 top sign-off trial,
                                            drop runs of a bump pitch
===  ==========  ============  ===========  ==================================

A third run, on a fresh clone of commit 3be0e4b with an empty HOME, took
12 min 33 s and passed (``ci: 8K60 set exit 0, 8K120 set exit 0``). The
load stayed under 6, with one four-thread placement job for 45 s of it.
That commit holds the later model, case and proof changes of runs 52 and
53, and later commits changed only documents and records.

Before this change, ``make ci`` took 16 minutes on commit 957767f (run 44).
The 8K120 set ended well before the 8K60 set both times. Most of the time
went to the 8K60 set's bench, coverage and mutants, which took 8 minutes
for the lane and 7 for the top in run 1, and 4 and 5.5 in run 2. The second run ended with these lines::

    SIGNOFF PARTIAL rfc_lane_8k120 (not signed off): 3 passed; not applicable: lock, placement; ...
    ci: 8K60 set exit 0, 8K120 set exit 0 (0 passes)

The 8K120 bench runs passed at two samples a cycle, with the goal judged::

    PASS  bench        5 of 5 items passed, 148 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_cycles_per_block=48 bench_latency_cycles=206

The early check of the synthesized 8K120 lane passed in both modes::

    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  constrained  19 of 19 items passed, 176 s
    PASS  sdc          20 of 20 items passed, 177 s
    figures: timed_endpoints=15522 exceptions=2 excepted_endpoints=0

3 Not run
---------

The lock check had nothing to compare in either clone, because no locked
files stand beside a clone, and it gave N/A in both sets. The lock of both
8K120 configurations passed in the working repository (3 of 3 items each).
CI leaves out, for the 8K120 grade, the other ten bench runs, the bench at
the lane level, coverage, mutants, the lane's layout, its placed checks and
equivalence, and the top's synthesis and early check. These are run by the
grade's own sign-off. The 20-minute aim was missed in run 1, at a load of up
to 31 on 15 cores, so it holds only while the machine is not shared that
heavily. The 8K60 set was not timed at 13 cores against 15 on an otherwise
idle machine.
