.. ============================================================================
.. 37_signoff_clean.rst : whole sign-off of both levels from a clean checkout
.. ============================================================================

Run 37: Whole sign-off of both levels from a clean checkout
===========================================================

``make signoff`` ran on a fresh clone of commit 8d01250, with an empty build
folder: both levels from their RTL to GDS, the sign-off command on the lane
and then on the top, and the project's own checks. The rebuilt layouts were
the same as those of the working build (equal DEF and netlist hashes of
both levels). The whole target took 78 minutes at four threads.

The lane passed every check::

    SIGNOFF PASS rfc_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The top passed 26 checks and failed one::

    FAIL  gatesim      12 of 24 items passed, 1505 s
            fail final/test=workload: fails from seed3: %Error:
            rfc_lane.sv:293: Assertion failed in breda_rfc_tb.dut.u_u_lane1

At the top, the lanes simulate from their RTL beside the top's routed
netlist, from random register values. In lane 1 the first edge found
coder_rst_n low and the control unit's reset high, since both come from
registers of random value, so the coder's assertion guard opened while the
control unit had never been reset, and ``start_allowed`` fired on its
random ``pass_start``. Run 35's failure in lane 0 (``limit_in_two_cycles``)
was of the same kind. Every assertion guard of both levels now needs its
reset low on four edges in a row, by which point the equal reset pipelines
of both levels have reset every unit, and a 32-bit mark in place of eight
bits. Synthesis of both levels gave the same netlists after the change.
Gate-level simulation of the top alone on the new RTL
(``--only bench,gatesim``) then passed 24 of 24 items.

DRC stayed open on the tool row of run 36 (216 M4.W.3 markers inside the
lane SRAMs), and goals on the specification's 48 cycles a block. The
top's mutants left three survivors, and the lane's four, each of them
without a legal input that reaches it (design_review.rst section 2).

==================================  ===============  ===============
Figure                              rfc_lane         breda_rfc
==================================  ===============  ===============
Setup slack, func, SS               +41.0 ps         +43.7 ps
Hold slack, func, FF                +6.9 ps          +9.1 ps
Setup slack, shift, SS              +6746 ps         +776 ps
Static drop, VDD                    0.26%            1.64%
Static drop, VSS                    0.19%            1.44%
Power, workload                     19.0 mW          111.2 mW
Mutants, all and control            93.3%, 90%       100%, 85%
Coverage, lines and branches        99.4%, 99.2%     99.6%, 99.4%
DRC markers judged                  0                216 (tool row)
==================================  ===============  ===============

The own checks all passed: lane utilization 58.18%, channel 9.768 um,
insertion 420.0 ps, skew 75.3 ps, hold buffers 1.16%, SLVT 9.06%, drop sum
1.897%, flat slack at SS of +40.9 ps setup and +22.2 ps hold, and +6.9 ps
hold at FF in both modes (this record first gave +22.2 ps as the setup
figure, which is the hold figure that the check prints; corrected in run
39), both four-state reset runs, the scan flush of all chains at both
levels, and the lane SRAM vias. The top's drop rose from 1.54% (run 35) to
1.64% with two V6 bars in place of three on each lane pin (run 36).
