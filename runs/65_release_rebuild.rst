.. ============================================================================
.. 65_release_rebuild.rst : release 3.0 signed off again with the proofs mended
.. ============================================================================

Run 65: Release 3.0 signed off again with the proofs mended
===========================================================

``make signoff ALL_GRADES=1 SIGNOFF_JOBS=3 THREADS=4`` ran on a fresh
clone of commit 156c9da with an empty build folder and the lock beside the
clone, while run 64's release runs, hand-off and CI ran on the same
machine. Commit 156c9da differs from run 64's commit by the tie cell models
of the mutant proofs (687fa19) and run 63's record. The target took 134
minutes (8,072 s) and exited 0::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
    LEVEL rfc_lane: sign-off 0 (0 passes), 51 minutes
    LEVEL breda_rfc: sign-off 0, own checks 0 (0 passes), 62 minutes
    LEVEL rfc_lane_8k120: sign-off 0 (0 passes), 54 minutes
    LEVEL breda_rfc_8k120: sign-off 0, own checks 0 (0 passes), 69 minutes
    sign-off of both grades: 8K60 exit 0, 8K120 exit 0 (0 passes), 134 minutes

Every own check passed at both grades, the two reset-condition proofs
among them::

    CHECK condition_top_resets PASS proved
    CHECK condition_top_resets_from_zero PASS proved

The routed DEFs of all four levels equal run 64's (SHA-256 of
``final.def``: 6d490052... rfc_lane, 75e90763... breda_rfc, 5514c2ea...
rfc_lane_8k120, 8c320293... breda_rfc_8k120), and the figures that the
runs recorded equal run 64's rows of ``runs/signoff.csv``. Run 64's release
runs, hand-off and bad-input checks therefore stand for this build too.
