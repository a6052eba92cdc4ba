.. ============================================================================
.. 59_record_and_release.rst : first release attempt of both grades
.. ============================================================================

Run 59: First release attempt of both grades
============================================

1 Record and release flags
--------------------------

The release of both grades was first tried as one ``make signoff`` that
passed ``--record --release`` to every sign-off run, on a clone of commit
027e684 with the build folder of run 55 copied in. Each of the four runs
stopped before its first check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so the
record must come from an earlier run of the same build. The release of
both grades (run 60) therefore takes two steps on one build: ``make
signoff``, whose runs write the record, and then ``signoff run --release``
at each level.

2 Sign-off of both grades at commit 027e684
-------------------------------------------

``make signoff SIGNOFF_JOBS=7 THREADS=4`` then ran on a fresh clone of
commit 027e684 with an empty build folder, both grades side by side. Three
levels were signed off and the 8K120 top failed its slack check::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF FAIL breda_rfc_8k120 (not signed off): 28 passed; failed: slack;
        not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.023926 ns (at least 0), reg_addr[6] to
        u_register_port.reg_rdata[8]$_DFFE_PP_/D; 53 of 13063 endpoints miss,
        by 0.587 ns in all

Every own check of the 8K60 grade passed, among them flat setup at SS of
+23.0 ps in the functional mode, against +7.3 ps in run 54, now that the
register port's program gate is no longer the worst path (run 55). The
8K120 grade's own flat check failed on the same paths (-23.9 ps).

The flow's ECO stage had read the 8K120 path at +14.2 ps. The port
budgets count from the register nearest the tree's mean arrival, which the
constraints pick when they are read. The flow's timed stages read them
right after opening the database, before any parasitics, and so took the
burst SRAM's clock pin (380.4 ps at SS) as the reference, where sign-off,
which reads them after its extraction, took a strip register of lane 0
(427.6 ps, late derate). The 47 ps between them is what the ECO's repair
did not see. Commit cc00a77 estimates the wires before the constraints
are read and reads them again after the ECO's extraction. The flow then
reads the reference at a strip register (442.8 ps), and its routed figures
become those in the table below, in ps at SS.

=====================================  ==========  ==========
Flow figure, ECO stage                 8K60        8K120
=====================================  ==========  ==========
Worst setup, commit 027e684            +50.3       +14.2
Worst setup, commit cc00a77            +16.9       +10.1
Worst hold at FF, commit cc00a77       +8.8        +9.7
Hold buffers, commit cc00a77           1,839       2,246
=====================================  ==========  ==========

At cc00a77 the worst path of both grades is ``reg_addr`` into the register
port's read data. The 8K60 figure fell because the flow's reference is now
as late as sign-off's, not because the layout got worse, and sign-off of
commit 027e684 read that grade at +23.0 ps flat.

The build of this run was deleted when run 60 began, so only the lines
above, taken from its log, remain.
