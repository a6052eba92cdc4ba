.. ============================================================================
.. 61_eco1_build.rst : ECO 1 on the routed tops, its rounds and checks
.. ============================================================================

Run 61: ECO 1 on the routed tops
================================

Run 61 built ECO 1 (the AXI_ERRORS counter) on release 2.0's routed top of
both grades in the working build, which holds release 2.0's databases.
``make eco-start-digest`` wrote the start digests from that build, and they
equal the routed DEFs of run 60's fresh clone::

    16169fac4ce95f92c9bfb9e6980f9d087928bbff36b856c2d79c867e8c5917ae  8K60
    19ddb12c3a8f9d5ea4a7c21ecb5bdfc99a83d0bd65718baeb0a99fffaaf99435  8K120

The start check was run once on a copy of each DEF with one cell moved,
and failed as it must (``make check-eco-start-bad``)::

    CHECK eco_start FAIL breda_rfc routed DEF b7c68c45...510bd22,
        release 2.0's is 16169fac...e5917ae
    CHECK eco_start FAIL breda_rfc_8k120 routed DEF b4bef406...e9eb955a,
        release 2.0's is 19ddb12c...fa3a99435

The patched synthesis has 21,195 cells and 5,935 registers at 8K60, 160
and 32 more than release 2.0's, and 21,262 and 5,935 at 8K120. The copied
cones hold 146 gates at 8K60 and 147 at 8K120, with 46 input nets.

1 Rounds
--------

Each round ran the stages from the edit to the final stage, about two
minutes a grade, and was judged by the flow's extracted setup slack at SS
after the route of the changed nets, before and after the repair. The
rounds at 8K60 are given in the table below. Release 2.0's worst read data
slack in the same extraction is +13.9 ps (bit 10).

=====  ===========================================  ==========  ==========
Round  Edit                                         Before      After
                                                    repair      repair
=====  ===========================================  ==========  ==========
1      smallest wider cell at each D gate, decode   -118.5 ps   -22.6 ps
       of the register port's accept
2      terms beside their gates, decode sized       -134.0 ps   -23.5 ps
3      merge points chosen by the released slack    -164.0 ps   -23.5 ps
4      the term's own path counted in the choice    n/a         -0.3 ps
5      request decoded from the ports and           -162.1 ps   +2.0 ps
       registers that make accept
6      input buffers at the port buffers            n/a         +13.4 ps
7      wider cells keep the old drive, low          n/a         +13.5 ps
       threshold, repair aimed at 25 ps
8      merge costs from rounds 5 to 7               n/a         +16.3 ps
9      gates added only on register feedback        n/a         +15.5 ps
=====  ===========================================  ==========  ==========

Rounds 8 and 9 are given at the final stage, after fill and a full
extraction. Round 1 failed on two causes. The counter's increment is a
26-stage carry chain from the patched synthesis, whose cells stood at
their first places with regular threshold, and the repair mended it only
once it was allowed to spend area on the ECO's few cells
(``tools/eco_hooks/repair.tcl``). The read data terms came from a decode of
``accept``, which arrives at about 1,071 ps on the reg_addr paths, so every
term followed the worst path with three more stages::

    reg_addr[5] (in)                              898.0
    remap8316/Y (AND3x1_ASAP7_75t_SL)            1073.8
    eco1_decode/Y (AND4x1_ASAP7_75t_L)           1107.9
    eco1_decode_buffer/Y (BUFx4f_ASAP7_75t_L)    1161.6
    eco1_read_nand_27/Y (NAND2x1_ASAP7_75t_L)    1253.2
    reg_rdata[27]/D                              1318.6

In round 2 a fractional-drive OAI221 in place of bit 10's OAI22, in front
of its hold buffer, took the released worst path from +13.9 to -23.5 ps.
Round 3 merged bit 26's term three gates before its D pin, where the late
decode missed. Round 5 decodes the request from what makes ``accept`` at
index 0x10 (``reg_req``, ``reg_write``, ``reg_addr[7:2]``, ``reg_ack`` and
four registers of the reset control), about 100 ps earlier. Its worst path
was bit 10's released path, unchanged: an input buffer 30 um away had added
6.2 fF to the port buffer of ``reg_addr[2]``, whose delay rose from 30.2
to 43.1 ps. Placed at its port buffer (round 6), the input buffer adds
0.6 fF. Round 8 set the merge costs from the estimated and routed slack of
each bit (a wider cell cost 6 to 13 ps more than the 8 ps first assumed).
Round 9 allows an added gate only on a register's own feedback, never on
a path from the ports, for 0.8 ps of the worst slack and 34 fewer gates.

At 8K120, the first input buffer of ``reg_addr[3]`` took a copy behind a
hold buffer, which put 37.5 ps on the counter's clear path (WNS +7.4 ps).
Copies behind hold buffers are passed over since.

2 Sign-off rounds
-----------------

Sign-off ran on the ECO levels in folders of their own, with ``--only``:

- ``structure`` and ``equiv`` failed at first, because the leaf buffer and
  its net were both named ``eco1_clock_leaf``, which the netlist cannot
  hold. New nets now take the suffix ``_net``. Equivalence then passed at
  both grades, against the patched synthesis.
- ``frozen`` at 8K120 found one released hold buffer moved by one site::

      fail placement: 1 changes: hold7342 (was 97.2 206.82 R0,
          is 97.146 206.82 R0)

  The repair's own legalization had shifted it beside a new cell. Start
  cells now stay locked through the whole repair, and ``frozen`` passed at
  both grades, with the replaced gates, the leaf and the counter registers
  as its exceptions.
- Setup at SS on round 8's build was +14.4 ps at 8K60 and +24.8 ps at
  8K120, hold at FF +10.2 and +8.3 ps.

A whole sign-off of round 8's build then ran on both ECO levels, in the
working build, where the lanes had not been signed off. Every check that
ran passed, except ``power`` and ``ir``, which need the lane's report::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    ERROR power        macro.report: there is no file
                       build/signoff/rfc_lane/report.json

It was stopped before ``drc``, ``mutants`` and ``levels`` had ended, to
free the cores for run 62. ``make check-eco`` on its outputs passed every
own check but ``ir_sum``, which has no ECO drop without ``ir``: flat setup
at SS +14.3 ps, hold at FF +6.9 ps, insertion 419.1 ps, skew 75.3 ps, hold
buffer share 2.47%, SLVT share 9.49%, lane budgets +17.9 / +21.3 ps, reset
and scan flush 0 errors, mutant proofs 3 of 3. The floorplan and scan
check passed with chains of 1,483, 1,483, 1,483 and 1,482 flops, and its
self-test failed each check on its broken copy.

The floorplan check had crashed on routed databases, since it read wires
through a method that the database does not have. It now reads them
through the wire decoder.

3 Final edit
------------

The edit of round 5, which run 62 builds from a clean checkout, is given
in the table below.

======================================  ======  ======
Figure                                  8K60    8K120
======================================  ======  ======
Cells added                             291     289
Cells removed (replaced in place)       29      32
Start cells moved                       0       0
Gates added on register feedback        2       1
Fractional-drive cells (OAI221xp5)      4       1
Setup at SS, flow extraction            +15.5   +15.6
======================================  ======  ======
