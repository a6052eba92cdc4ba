.. ============================================================================
.. 38_signoff_final.rst : whole sign-off of the frozen RTL
.. ============================================================================

Run 38: Whole sign-off of the frozen RTL
========================================

``make signoff`` ran again on a fresh clone, of commit 2d0eccc, which holds
the assertion guards of run 37 and the RTL freeze. Synthesis gave the same
netlists as in run 37, so both layouts are those of run 37.

The lane passed every check, and the top every check but two, both on the
pending list::

    SIGNOFF PASS rfc_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF OPEN breda_rfc (not signed off): 27 passed; open: drc, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation of the top passed 24 of 24 items. DRC stayed open on
the tool row of run 36, and goals on the specification's 48 cycles a block.
The target took 77 minutes, and every own check passed with the figures of
run 37. The figures that moved are given in the table below.

==================================  ===============  ===============
Figure                              Run 37           Run 38
==================================  ===============  ===============
Top gate-level simulation           12 of 24         24 of 24
Lane coverage, lines and branches   99.4%, 99.2%     97.0%, 96.3%
Top coverage, lines and branches    99.6%, 99.4%     97.5%, 96.9%
Top mutants, all and control        100%, 85%        100%, 90%
==================================  ===============  ===============

Coverage fell because each assertion guard gained a branch that clears its
mark where a reset ends before its fourth edge, which no run does. The
mutants check draws afresh from the changed RTL. Its survivors, four in the
lane and two at the top, are those argued unreachable in design_review.rst
section 2. Timing, drop, power and every layout figure are those of run 37.
