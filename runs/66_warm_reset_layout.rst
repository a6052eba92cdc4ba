.. ============================================================================
.. 66_warm_reset_layout.rst : warm-reset repair, bench and first sign-off
.. ============================================================================

Run 66: Warm-reset repair, bench and first sign-off
===================================================

1 Repair and bench
------------------

In release 3.0 the reset control cleared ``reset_hold`` as soon as the
synchronized ``rst_n`` was high again and the drain was done. With no burst
in flight the drain is done at once, so after a synchronized low of one or
two cycles ``accept_en`` opened again before the low had passed the three
further reset stages to the units. Commit a4248b0 clears ``reset_hold``
only once ``unit_rst_n`` is low, and makes the assertion
``outstanding_bound`` compare the count with the greatest limit under which
one of its owed bursts was started, since ``rst_n`` returns the active
OUTSTANDING to 8 during a drain.

Commit 6394e84 adds two bench tests, ``reset_pulse`` and
``reset_outstanding``, which run after ``reset`` and ``por`` in their runs,
because the bench takes at most twelve runs. On copies of the RTL with
release 3.0's ``reset_control.sv`` and ``axi_write_master.sv`` both failed
at both grades, in the simulator's two-state build::

    BENCH FAIL cycle 2120: a register request completed in reset
    smp_ready 1 and reg_ack 1 in reset, after the 3 edges that follow the fall
    register 08 reads 0000abc0, expected 00000000 under mask ffffffff
    %Error: axi_write_master.sv:408: Assertion failed in
        breda_rfc_tb.dut.u_block_writer.u_axi_write_master.outstanding_bound

On the repaired RTL all twelve runs passed at both grades, also with seeds
2 and 3. The existing ``reset``, ``por``, ``pictures`` and ``registers``
runs pass on the old RTL too, so only the new checks see the fault. With a
burst in flight the drain holds the ports shut and the old RTL behaves, so
the traffic pulses of ``reset_pulse`` fall after the picture's bursts have
been answered.

2 Sign-off at commit 6394e84
----------------------------

``make signoff ALL_GRADES=1 SIGNOFF_JOBS=6 THREADS=4`` ran on a fresh clone
of commit 6394e84 with an empty build folder and the lock beside it. It
took 42 minutes and exited 2::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
    LEVEL breda_rfc: sign-off 0, own checks 0 (0 passes), 22 minutes
    LEVEL breda_rfc_8k120: sign-off 0, own checks 2 (0 passes), 24 minutes

The lanes' routed DEFs equal release 3.0's (SHA-256 6d490052... and
5514c2ea...), and their figures equal run 64's. The tops' DEFs are new
(8814e0e7... and 8001f627...). Setup at SS in the functional mode read
+48.0 ps (8K60) and +58.6 ps (8K120), hold at FF +9.9 ps and +8.3 ps.

3 Spare check at the 8K120 top
------------------------------

Every own check passed but one, at the 8K120 top::

    CHECK spares_top_eco2_wide FAIL 8 10
    ECO 2 readiness: spare gates within 25 um of the centroid (174.25,
        214.16) of the 32 flops of u_register_port.axi_errors (AXI_ERRORS)
    register_port: 606 registers, mean (147.49, 191.36); centre (169.16,
        208.03) with 154 registers within 15.0 um; nearest clusters c33
        12.05 um, c2 13.34 um

The counter had one cluster of its own (four AND4 and OR4 gates), and the
plan counted on the register port's two clusters beside it. The stage
takes the register port's centre without the counter, and in the new
placement that centre (136.7, 202.9) lies 48 um from the counter, so only
the counter's cluster and one grid cluster were within 25 um. In release
3.0 the two centres had stood close. The check also measured the register
port from a centre that includes the counter, unlike the stage and BREDA-RFC
Integration, section 13.3, so its register_port figure (13.34 um) measured
other clusters.

Commit d7b5953 gives the counter three clusters, twelve AND4 and OR4 gates
by themselves, and makes the check leave the counter out of the register
port's centre. On the working build the spare check then gave, at 8K60 and
8K120:

===========================  =========  =========  ============
Figure                       8K60 top   8K120 top  Limit
===========================  =========  =========  ============
Clusters                     36         36         1 or more
Spare area                   1.453%     1.462%     0.75% to 1.5%
Register port anchors        0.36 um    0.41 um    15 um
ECO 2 wide, two-input, inv   20, 15,    16, 12, 8  10, 2, 1
                             10
===========================  =========  =========  ============

The flow's setup slack at the routed top fell from +52.0 to +36.7 ps at
8K60 and from +49.1 to +42.8 ps at 8K120 with the two more clusters, and
sign-off's slack check read +42.3 and +48.7 ps, with hold at FF +9.8 and
+8.9 ps. Run 67 signs off that commit.
