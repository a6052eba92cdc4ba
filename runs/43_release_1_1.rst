.. ============================================================================
.. 43_release_1_1.rst : whole sign-off of both levels, release 1.1
.. ============================================================================

Run 43: Whole sign-off of both levels for release 1.1
=====================================================

``make signoff SIGNOFF_JOBS=8 THREADS=4`` ran on a fresh clone of commit
6f65b24 with an empty build folder: both levels from their RTL to GDS, the
sign-off command on the lane and then on the top, the project's own checks,
the mutant proofs and the flat path report. The whole target took 55
minutes. Both levels were signed off in this one run::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS breda_rfc: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    sign-off: lane 0, top 0, own checks 0 (0 passes)

Release 1.0 (run 42) left the top open on one DRC row, and its lane budgets
were not what the top delivered. This run is the first with the changes
below, each made at its cause.

1 SRAM via landings
-------------------

The 216 M4.W.3 markers of run 42 were the lane's own shapes. The grid's
M4-M5 via onto an SRAM's M4 supply pin (two cut rows) had an M4 landing
of 216 x 96 nm, as tall as the pin, and M4.W.3 forbids an M4 height that
is an even multiple of 24 nm. The lane's DRC excused it because the
landing lay on the abstract's pin, and the top's DRC, which does not fill
nested cells, showed it. After the grid is built, the flow now draws each
such via again with one 216 x 24 nm cut and 24 nm of M4 above and below, a
72 nm landing 12 nm inside the pin, at both levels (``redraw_sram_landings``
in ``flow/common/flow.tcl``). Two cut rows need 81 nm and fit no legal
height under 96 nm. The figures before and after are given in the table
below.

==========================================  ================  ================
Figure                                      Run 42            Run 43
==========================================  ================  ================
M4 landing on an SRAM pin                   216 x 96 nm       216 x 72 nm
V4 cuts a crossing                          2                 1
Crossings redrawn, lane / top               none              924 / 8,521
Grid check, lane and top                    pass              pass
LVS, lane and top                           pass              pass
Static drop, lane VDD / VSS                 0.26% / 0.19%     0.195% / 0.200%
Static drop, top VDD / VSS                  1.64% / 1.44%     1.640% / 1.437%
Drop of lane and top added (check-ir-sum)   1.898%            1.835%
DRC markers judged, lane                    0                 0
DRC markers judged, top                     216 (M4.W.3)      0
``make check-sram-pin-vias``                pass              pass
==========================================  ================  ================

The pending list is empty, so no row of either level stands open. Before
this run the lane with the new landings was judged with ``signoff run
--only drc,lvs`` (both passed), and so was release 1.0's top with that lane
merged in (both passed, no M4.W.3 marker, 82,409 stock markers against
82,259), and the lane's whole sign-off passed. ``check-sram-pin-vias``
stays, and now holds the landings to their pins.

2 Lane budgets that the top holds to
------------------------------------

Run 39 found the lane's published budgets untrue at the top. Three
changes, each with its cause, make them hold:

- The strip ended ``out_valid`` at the enables of 4 x 65 word buffer
  registers. Every lane output now ends at one register beside the pins,
  and the buffers are written from it a cycle later (specification,
  section 10). Latency grew from 397 to 398 cycles, and the interval stays
  96 cycles.
- The top's own timing has 300 ps and more to spare on these paths, so
  placement left the pin registers where their other logic pulled them.
  After global placement the flow moves each register that a lane output
  reaches within three gates, with those gates, and the buffers and
  inverters ahead of each lane input, to the lane pin (``flow/top/place.tcl``,
  2,045 cells in this run).
- The lane assumed 50 ps of hold at every input where the top delivered
  30.8 ps at FF. The guarantee is now 10 ps, and the lane pads its own
  input paths. The top's pin registers need a few picoseconds of hold at
  the lane's outputs, so the lane now holds its outputs until 20 ps after
  the reference. The scan ports run straight to the top's scan ports and
  take the top's port budget plus its route: 680 ps in and 640 ps out in
  the functional mode, 3,700 ps in the shift mode.

``make check-lane-budgets`` (``scripts/targets/lane_budgets.tcl``, in
``make signoff``) measures the top's side of every lane pin on the routed
top with the lane's views, at SS and FF in both modes. On run 42's layout
(with the 50 ps guarantee) it failed at SS on 40 output pins, ``out_valid``
of every lane among them, and at FF on 435 inputs. In this run it passed
in every mode and corner. The figures are given in the table below, in ps,
for the functional mode. Run 42's column was measured with the check after
that run, with the lane's constraints of run 42.

==========================================  ======================  ======================
Figure (functional mode)                    Run 42                  Run 43
==========================================  ======================  ======================
Worst output share used at SS, 377 allowed  610.7 (``out_valid``)   317.6 (``out_valid``)
Worst input arrival at SS, 377 allowed      356.0 (cfg_thresh)      376.9 (``lim_valid``)
Earliest input at FF, guarantee             28.2, 50                30.1, 10
Top's hold need at an output, allowed       -18.8, 0                -5.1, 20
``scan_in`` arrival at SS, allowed          642.9, 377              615.4, 680
``scan_out`` share used at SS, allowed      535.4, 377              572.3, 640
Check verdict, func SS / FF                 FAIL / FAIL             PASS / PASS
==========================================  ======================  ======================

The worst input at SS, ``lim_valid`` of ``u_lane3``, arrives 0.1 ps inside
its share. Its strip register is not moved to the pin, and the register
port and drift control pull it away. The check passes, and the margin is
listed in the README. The lane's own hold slack at its inputs is covered by
its sign-off, which passed at FF with +6.6 ps.

3 Other changes
---------------

The scan flush takes each chain's length and polarity from the routed
netlist it simulates. All 24 traced chains of both levels flushed, with
the lengths of the stitch reports. The flat timing check and flat path
report count the port budgets from the register that the top's own
sign-off took. Three of the four mutants that were argued unreachable from
simulation are proved equal to the RTL (``make check-mutant-proofs``), and
``lossy_path.sv:206`` stays argued (BREDA-RFC Design Review, section 2).

4 Figures
---------

The figures of both levels are given in the table below, from the sign-off
reports and the own checks of this run.

==================================  ===============  ===============
Figure                              rfc_lane         breda_rfc
==================================  ===============  ===============
Setup slack, func, SS               +43.4 ps         +14.7 ps
Hold slack, func, FF                +6.6 ps          +9.5 ps
Setup slack, shift, SS              +6109 ps         +856 ps
Static drop, VDD / VSS              0.195% / 0.200%  1.640% / 1.437%
Power, workload, TT                 19.0 mW          112.0 mW
Mutants, all and control            96.7%, 90%       100%, 85%
Coverage, lines and branches        97.0%, 96.3%     97.5%, 96.8%
Block interval, latency             96, 398 cycles   96, 398 cycles
Cells at synthesis                  20,132           21,027
Cells placed (cell area, um2)       22,766 (3,983)   33,834 (4,668)
Die area                            8,800 um2        57,319 um2
DRC markers judged                  0                0
==================================  ===============  ===============

The top's setup slack fell from +33.5 ps to +14.7 ps. Its worst path is
still the register port behind ``reg_addr`` (500 ps budget), whose
capturing registers hang behind the program gate's clock gate. The lane has
1,188 hold buffers against 273 in run 42 (2.26% of its cell area). The new
hold figures at its ports are their main cause, but the buffers were not
counted by path.

The own checks all passed: lane utilization 59.00% (55% to 60%), channel
9.768 um, insertion 409.6 ps, skew 72.5 ps, hold buffers 2.54%, SLVT
9.42%, drop sum 1.835%, both four-state reset runs, the scan flush of every
chain at both levels, the lane SRAM vias, the lane budgets, and the three
mutant proofs with their four conditions. Flat timing is given in the
table below, in ps.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +14.3   +23.0
func   FF      +186.6  +6.9
shift  SS      +855.7  +23.0
shift  FF      +898.6  +6.9
=====  ======  ======  =====

5 Release runs and hand-off
---------------------------

``signoff run --release`` then ran on the same build, one level at a time at
eight cores, each into its own folder. The lane's took 17 minutes::

    SIGNOFF PASS rfc_lane: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The machine stopped during the top's release run, after its ir check had
passed, and the build folder was lost. Both release runs were made again on
the build of run 44. ``make handoff`` wrote both levels' views and the flat
timing in the same clone in 53 seconds, and ``make picture`` and ``make
cell-table`` drew the README's picture and the cell table from this run's
databases.

``make check-targets-bad`` on this run's build first stopped at the bad
input of ``check-sram-pin-vias``: its generator looked for the old via cell,
which the redrawn landings replaced. With the generator shifting the new
cell (commit 862ba08), every bad input failed as it must, 15 failing checks
in all, and the legal chain order of the scan flush passed. ``make ci``
passed with an empty HOME in 14 minutes on a fresh clone of commit 2e85948.

6 Not run
---------

The TT corner's flat timing, and any check of the SRAMs beyond their
typical views, were not run. The scan flush ran in zero delay.
