.. ============================================================================
.. 68_warm_reset_repeat.rst : short warm reset after an earlier reset
.. ============================================================================

Run 68: Short warm reset after an earlier reset
===============================================

1 Cause and fix
---------------

The warm-reset repair of run 66 let ``reset_hold`` clear once ``rst_n``
was high, the drain had ended and ``unit_rst_n`` was low. That is a level,
and an earlier reset can still hold it low while a new low is on its way
through the reset pipeline. With ``rst_n`` low for four cycles from cycle
F and again in cycle F+7 alone, the port enable rose in F+11 on the first
reset's low, the units left reset in F+11 and entered it again in F+13. A
write registered at the end of F+11 was acknowledged in F+13 and then
cleared by the register port's reset. The same happened after ``por_n``.

Commit b164e23 clears ``reset_hold`` only once all three unit stages of the
pipeline are low, that is once this reset's own low has reached every
unit. For a pulse from normal operation the release edge is unchanged.

The bench's new test ``reset_repeat`` (commit 212c37d) sends an ``rst_n``
pulse of one or two cycles that falls 1 to 14 cycles after the rise of an
earlier reset (``rst_n`` low for 4 cycles, or ``por_n`` for 8), with a
write to SLOT_BASE_LO in one cycle from the fall to six cycles after it,
and reads the register after the maps' clear: 392 cases. The monitor now
treats a fall during an earlier reset, or in its window, as a full reset,
so no transfer may complete until that fall's low has reached the units.
``signoff run --only design,bench`` on the RTL before and after the fix
gave, at both grades:

===========  ====================================  ====================================
Grade        RTL of 520284e                        RTL of b164e23
===========  ====================================  ====================================
8K60         bench FAIL, 14 of 15 items            bench PASS, 15 of 15 items
8K120        bench FAIL, 14 of 15 items            bench PASS, 15 of 15 items
===========  ====================================  ====================================

The failing run was ``test=por,reset_outstanding,reset_repeat``, first
at a pulse 3 cycles after the earlier rise::

    BENCH FAIL cycle 52107: a register request completed in reset
    BENCH FAIL cycle 52107: write presented 0 cycles after a pulse 3 cycles
        after the earlier rise completed on edge 7 after the fall, before
        the release
    BENCH FAIL cycle 54161: after a warm reset and a 1-cycle pulse 3 cycles
        after its rise, SLOT_BASE_LO written 0 cycles after the fall reads
        00000000, expected 0a010300

After the fix both grades printed::

    392 pulses after an earlier reset: 26 writes completed in the window,
        366 after the release on edges 11 to 14 after the fall

The 26 writes that completed in the window were presented in the cycle
of a pulse that found the port open, and the reset then undid them, as
BREDA-RFC Interface, section 5.2 allows. The run simulates 797 us and took
8.7 s in the simulator, against 0.1 to 1.4 s for the other runs.

2 Sign-off of both grades at commit b164e23
-------------------------------------------

``make signoff ALL_GRADES=1 SIGNOFF_JOBS=6 THREADS=4`` ran on a fresh
clone of commit b164e23 with an empty build folder and the lock beside it,
with the register-port mutants at two threads beside it. It took 42
minutes and exited 0::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS rfc_lane_8k120: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc_8k120: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
    LEVEL rfc_lane: sign-off 0 (0 passes), 13 minutes
    LEVEL breda_rfc: sign-off 0, own checks 0 (0 passes), 21 minutes
    LEVEL rfc_lane_8k120: sign-off 0 (0 passes), 15 minutes
    LEVEL breda_rfc_8k120: sign-off 0, own checks 0 (0 passes), 23 minutes
    sign-off of both grades: 8K60 exit 0, 8K120 exit 0 (0 passes), 42 minutes

``lock`` passed at every level. ``record`` had no rows of this build to
compare, and the run wrote the four levels' rows to ``runs/signoff.csv``.
The routed DEFs are (SHA-256, first 8 digits) 6d490052 rfc_lane and
5514c2ea rfc_lane_8k120, equal to release 3.0's, and 1e1e5bb4 breda_rfc
and 269b1780 breda_rfc_8k120.

The top's mutants check passed at both grades with 30 of 30 mutants
caught and 17 of 20 control mutants (85%, bar 70%). The survivors were
``strip_registers.sv:76``, ``block_writer.sv:66`` and
``pass_reader.sv:158``. The last two are proved equal to the RTL by the
own check (``mutant_block_writer_66``, ``mutant_pass_reader_158``, both
passed). The first, a power-saving enable, was set aside by the check's
rule in run 67 and stayed a survivor here. It is argued in BREDA-RFC
Design Review, section 2.

3 Figures
---------

=================================  ============  ============  ===============  ===============
Figure                             rfc_lane      breda_rfc     rfc_lane_8k120   breda_rfc_8k120
=================================  ============  ============  ===============  ===============
Setup at SS, func                  +34.1 ps      +49.0 ps      +28.3 ps         +40.6 ps
Hold at FF                         +6.6 ps       +4.3 ps       +7.0 ps          +8.6 ps
Shift setup at SS                  +6077 ps      +851 ps       +6098 ps         +756 ps
Static drop, worst rail            0.200%        1.640%        0.371%           1.770%
Power, workload, TT                18.98 mW      112.03 mW     20.73 mW         119.79 mW
Cells at synthesis / placed        20,132 /      21,298 /      24,347 /         21,329 /
                                   23,118        33,956        27,704           33,339
Utilization (sign-off)             59.48%        86.69%        59.31%           87.49%
Coverage, lines / branches         97.0 / 96.3%  97.6 / 96.9%  96.0 / 95.8%     97.0 / 96.6%
Mutants, all / control             96.7 / 90%    100 / 85%     96.7 / 90%       100 / 85%
Bench, cycles a block / latency    96 / 398      96 / 398      48 / 206         48 / 206
=================================  ============  ============  ===============  ===============

The own checks' figures:

================================  ==========  ==========  ============
Check                             8K60        8K120       Limit
================================  ==========  ==========  ============
Lane utilization                  59.48%      59.31%      55% to 60%
Channel width                     9.768 um    9.768 um    10 um
Flat insertion                    410.9 ps    448.5 ps    595 ps
Flat skew                         66.5 ps     68.8 ps     100 ps
Hold buffer share                 2.55%       1.97%       8%
SLVT share                        9.18%       12.07%      32%
Drop, lane plus top               1.834%      2.142%      3%
Flat setup or hold, worse, SS     +16.9 ps    +23.7 ps    0
Flat hold at FF                   +4.3 ps     +7.0 ps     0
Lane budgets, SS / FF             +22.1 /     +26.7 /     0
                                  +18.3 ps    +13.2 ps
Reset runs, scan flush            0, 0        0, 0        0
SRAM pin vias                     2 of 2      2 of 2      all
Spare clusters, lane / top        21 / 36     25 / 36     1 or more
Spare area, lane / top            0.991% /    0.967% /    0.75% to
                                  1.457%      1.480%      1.5%
ECO 2 wide, two-input, inverter   12, 9, 6    24, 18, 12  10, 2, 1
Mutant proofs and conditions      7 of 7      7 of 7      all
Floorplan check, routed top       chains      chains      spread 1
                                  1,493 x 3,  1,493 x 3,
                                  1,492       1,492
================================  ==========  ==========  ============

Against run 67 the 8K60 top gained 6.7 ps of setup and lost 5.5 ps of
hold at FF, and the 8K120 top lost 8.1 ps of setup and 0.3 ps of hold. The
8K60 top's worst hold path is now inside the input distributor's buffer
(``buffer[1][16]`` to ``buffer[1][108]``, +4.3 ps), followed by the
``smp_tag`` and ``smp_data`` inputs into it (+5.8 to +8.2 ps). The flow
settings did not change, so these moves come from the new netlist's
placement. ``make flat-paths`` gave, from the register port's inputs::

    8K60  setup SS  reg_wdata[13] -> u_register_port.request_data[13]  +167.9 ps
                    (5 cells with 4 buffers, 165.0 ps)
          hold FF   reg_addr[3]   -> u_register_port.request_index[1]  +12.2 ps
    8K120 setup SS  reg_wdata[12] -> u_register_port.request_data[12]  +161.6 ps
                    (4 cells with 3 buffers, 157.5 ps)
          hold FF   reg_wdata[14] -> u_register_port.request_data[14]  +12.0 ps

4 Release runs
--------------

``signoff run --release`` then ran on this build at each level, each into
a folder of its own, the lanes at three cores and the tops at four, all
four side by side::

    SIGNOFF PASS rfc_lane: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults
    SIGNOFF PASS rfc_lane_8k120: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS breda_rfc_8k120: 30 passed; not applicable: frozen,
        antenna, rebuilt, faults

=================  ========  =========
Level              Cores     Time
=================  ========  =========
rfc_lane           3         1,596 s
rfc_lane_8k120     3         1,843 s
breda_rfc          4         1,734 s
breda_rfc_8k120    4         1,920 s
=================  ========  =========

``lock`` passed in each, and ``record`` compared each level's figures with
the rows that this run had written (16 items at each lane, 17 at each
top).

5 Register-port mutants, bad inputs, hand-off and CI
----------------------------------------------------

``make check-register-port-mutants THREADS=2`` ran on the working build of
the RTL and bench of commit b164e23, beside the sign-off, in 49 minutes.
The unmutated RTL passed all 12 bench runs of each grade, and every mutant
failed at least one run at each grade::

    early_accept           workload
    event_on_clear         axierr
    no_clear               axierr
    no_reset               reset,reset_pulse
    por_reset_only         reset,reset_pulse
    read_alias             axierr
    request_kept_in_reset  reset,reset_pulse
    write_alias            axierr

``make -k check-targets-bad GRADE=8k60 THREADS=2`` on this build exited 0:
every own check failed on its bad input. ``make handoff`` of each grade on
this build exited 0, and ``sha256sum -c SHA256SUMS`` passed for every file
in each folder: 15 files of rfc_lane, 14 of breda_rfc and 16 of the flat
timing folder at each grade. ``make picture`` drew both tops from this
build (``doc/layout.png``, ``doc/layout_8k120.png``).

``.ci/run`` on a fresh clone of commit 49ab281 with an empty HOME exited 0
in 551 s, with nothing else running::

    ci: 8K60 set exit 0, 8K120 set exit 0 (0 passes)
