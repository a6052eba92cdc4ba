.. ============================================================================
.. 54_8k60_rebuild.rst : 8K60 whole sign-off after the placement change
.. ============================================================================

Run 54: 8K60 whole sign-off after the placement change
======================================================

Run 50 changed the top's placement step, which both grades share, so the
8K60 top is no longer the layout of release 1.1. ``make signoff
SIGNOFF_JOBS=12 THREADS=4`` ran on a fresh clone of commit 648c1d8 with an
empty build folder, to see whether the 8K60 grade still signs off. It took
43 minutes. The clone stands apart from the locked files, so the lock check
had nothing to compare (``signoff lock`` passes in the working
repository)::

    SIGNOFF PASS rfc_lane: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF FAIL breda_rfc (not signed off): 27 passed; failed: drc;
        not applicable: lock, frozen, antenna, rebuilt, faults, record
    sign-off: lane 0, top 1, own checks 0 (0 passes)

Every own check passed, among them the lane budgets (23.9 ps in hand at SS
and 11.6 ps at FF), flat timing (+18.8 ps setup, +4.7 ps hold), the scan
flush of every chain, and all seven mutant proofs.

1 DRC marker
------------

The top's DRC failed on one marker in the 120 windows that the command
samples::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
        along the direction perpendicular to the M1 length' at
        (122.59, 197.50) in breda_rfc; stock blocks have none

The marker lies on pin B of ``_34712_``, an OR2 in drift control. The
router reached that pin with two 18 nm segments of M1 (net ``net422``),
which widened the M1 around the cell's own V0. The top's detailed route
started at M1 and left about 15,000 such M1 segments in the 8K60 top and
14,000 in the 8K120 top. The lane routes from M2 and has none. Release 1.1
passed the same check, and the placement change of run 50 moved this pin
access into a sampled window, so the same shape may stand in windows that
no run sampled.

The top's detailed route now starts at M2, as the lane's does (commit
fb5de44). Pin access stays on the cells' own M1 pins, and the routed top
holds no M1 wire. The figures before and after are given in the table
below. The 8K60 top after the change was judged by a partial run
(``--only drc,parasitics,slack,routing``) on the clone.

=================================  ====================  ====================
Figure, 8K60 top                   Route from M1         Route from M2
=================================  ====================  ====================
M1 wire segments                   15,311                0
Router violations                  0                     0
DRC markers judged (120 windows)   1 (V0.M1.AUX.3)       0
Wire length                        326,123 um            341,610 um
Setup slack at SS (sign-off)       +18.8 ps              +7.4 ps
Hold slack at FF (sign-off)        +4.7 ps               +6.7 ps
=================================  ====================  ====================

The worst setup path after the change is the register port's
``reg_addr[4]`` into the enable of its program clock gate, the same thin
path as in release 1.1 (+14.7 ps) and run 50, with a 500 ps budget
outside the block.

2 The 8K120 top from M2
-----------------------

The 8K120 top was routed again from M2 in the working build (``make
GRADE=8k120 flow``, commit fb5de44). Every stage up to global route gave the
same database as in run 47, since the flow repeats exactly at four
threads. A partial run (``--only parasitics,slack,routing,drc,power,ir``,
23 minutes at twelve cores) and the own checks on it gave the figures in
the table below, against run 48 on the route from M1.

=================================  ====================  ====================
Figure, 8K120 top                  Route from M1         Route from M2
                                   (runs 47, 48)         (this run)
=================================  ====================  ====================
M1 wire segments                   14,159                0
Router violations                  0                     0
DRC markers judged (135 windows)   0                     0
Setup slack at SS (sign-off)       +44.9 ps              +42.1 ps
Hold slack at FF (sign-off)        +10.1 ps              +9.6 ps
Top drop, VDD and VSS              1.773%, 1.529%        1.773%, 1.529%
Flat timing, setup SS, hold FF     +23.4 ps, +6.9 ps     +23.4 ps, +6.9 ps
Insertion delay, skew              435.3 ps, 69.4 ps     446.2 ps, 76.9 ps
Lane budgets, SS and FF margin     14.7 ps, 16.5 ps      11.1 ps, 17.4 ps
=================================  ====================  ====================

Every other own check passed as in run 48. The route from M1 had passed
the DRC of the 8K120 top on its sampled windows before the change, in a
``--only drc`` run of 27 minutes.

3 Whole sign-off after the change
---------------------------------

``make signoff SIGNOFF_JOBS=8 THREADS=4`` ran again on a fresh clone of
commit fb5de44 with an empty build folder, and took 62 minutes. Both levels
of the 8K60 grade are signed off again in one run::

    SIGNOFF PASS rfc_lane: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, faults, record
    sign-off: lane 0, top 0, own checks 0 (0 passes)

Lock was not applicable in the clone, as in section 1, and ``signoff
lock`` passes in the working repository. The run wrote the record of both
levels with ``--record``, and ``runs/signoff.csv`` is the file that it
wrote. The main figures against release 1.1 are given in the table below.

======================================  ================  ================
Figure, 8K60                            Run 43            This run
======================================  ================  ================
Top setup slack at SS                   +14.7 ps          +7.4 ps
Top hold slack at FF                    +9.5 ps           +6.7 ps
Lane setup, hold                        +43.4, +6.6 ps    +43.4, +6.6 ps
Flat timing, func setup SS, hold FF     +14.3, +6.9 ps    +7.3, +6.8 ps
Lane budgets, margin at SS and FF       0.1, 20.1 ps      22.0, 11.0 ps
Insertion delay, skew (flat)            409.6, 72.5 ps    414.6, 72.8 ps
Hold buffer share, SLVT share           2.54%, 9.42%      2.65%, 9.23%
Top drop VDD, sum with the lane         1.640%, 1.835%    1.640%, 1.835%
Whole power, TT                         112.0 mW          112.0 mW
Top mutants, all and control            100%, 85%         100%, 85%
DRC markers judged, top                 0                 0
======================================  ================  ================

The top's setup margin fell by 7.3 ps, on the register port's path into
its program clock gate, which has swung by about 10 ps between builds since
release 1.0 (runs 40, 50). It is listed in the README.

4 Not run
---------

The release runs (``signoff run --release``), ``make handoff`` and ``make
check-targets-bad`` were not run on this build. The DRC deck ran on the
windows that the command samples at each level.
