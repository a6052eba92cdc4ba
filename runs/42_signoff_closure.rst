.. ============================================================================
.. 42_signoff_closure.rst : whole sign-off of both levels, release 1.0
.. ============================================================================

Run 42: Whole sign-off of both levels for release 1.0
=====================================================

``make signoff`` ran on a fresh clone of commit 2866bc2 with an empty
build folder: both levels from their RTL to GDS at four threads, the
sign-off command on the lane and then on the top at eight cores, the
project's own checks and the flat path report. The whole target took 56
minutes. Every stage of both levels gave the same DEF and netlist as the
working build of the same flow inputs, and the lane's layouts equal those
of run 38 at every stage.

The lane passed every check, the top every check but one::

    SIGNOFF PASS rfc_lane: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF OPEN breda_rfc (not signed off): 28 passed; open: drc; not
        applicable: frozen, antenna, rebuilt, faults, record
    sign-off: lane 0, top 0, own checks 0 (0 passes)

The top's open item is the tool row of run 41, and nothing else::

    OPEN  drc          3 of 4 items passed, 1573 s
            fail rule/M4.W.3: 216 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]

``make drc-markers`` (``scripts/drc_markers_by_sram.py``) places the
markers of the run against the lane SRAMs' outlines as the top places them::

    u_lane0/u_coder.u_candidate_ram.u_macro               216
    M4.W.3 markers: 216, inside lane SRAMs 216, outside 0

All 216 lie inside one lane's candidate SRAM, because the deck judged 120 of
the die's 600 windows. No marker of any rule that the deck judges lies
outside a lane SRAM. The lane's own DRC passed on the same shapes, and
``check-sram-pin-vias`` passed. The design as a whole is not signed off.

The figures of both levels are given in the table below, from the
sign-off reports and the own checks of this run.

==================================  ===============  ===============
Figure                              rfc_lane         breda_rfc
==================================  ===============  ===============
Setup slack, func, SS               +41.0 ps         +33.5 ps
Hold slack, func, FF                +6.9 ps          +10.2 ps
Setup slack, shift, SS              +6746 ps         +794 ps
Static drop, VDD                    0.26%            1.64%
Static drop, VSS                    0.19%            1.44%
Power, workload, TT                 19.0 mW          111.4 mW
Mutants, all and control            96.7%, 90%       100%, 90%
Coverage, lines and branches        97.0%, 96.3%     97.5%, 96.9%
Block interval, latency             96, 397 cycles   96, 397 cycles
Cells placed (cell area)            21,928 (3,914)   33,003 (4,451)
Die area                            8,800 um2        57,319 um2
DRC markers judged                  0                216 (tool row)
==================================  ===============  ===============

The own checks all passed: lane utilization 58.18%, channel 9.768 um,
insertion 418.6 ps, skew 67.1 ps, hold buffers 1.25%, SLVT 9.04%, drop sum
1.898%, both four-state reset runs, the scan flush of every chain at both
levels and the lane SRAM vias. Flat timing is given in the table below, in
ps. The flat check prints the lower of its setup and hold figures.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +36.2   +22.2
func   FF      +184.8  +6.9
shift  SS      +793.7  +22.2
shift  FF      +874.2  +6.9
=====  ======  ======  =====

The flat path report gives the worst path of each class in the functional
mode. At SS, setup is set by the register port behind ``reg_addr`` (class
c, +36.2 ps, the port's 500 ps budget), then the lane's edge estimator
(+40.9 ps), and the lane boundary's worst is +103.5 ps, from a lane's
``out_valid`` into the strip's word buffers. At FF, hold is set inside the
lane (+6.9 ps, a scan shift between two estimator registers) and at the
sample SRAM's data input (+7.4 ps); the boundary's worst is +14.3 ps, into
a lane's ``thresholds`` register. No boundary class sets a worst figure, so
the budget split stands as it is (run 39 gives the classes' causes).

The lane's mutants rose from 93.3% to 96.7% with the fourth ``stalls``
pass, which catches select_header.sv:192. The other survivors are those of
the design review, section 2.

``make ci`` passed in 14 minutes on a fresh clone of the same commit with an
empty HOME, run beside this sign-off. ``make handoff`` then wrote both
levels' views and the flat timing in 57 seconds.

Release runs
------------

``signoff run --release`` then ran on each level's configuration, in the
same clone and build, at eight cores (17 and 26 minutes)::

    SIGNOFF PASS rfc_lane: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF FAIL breda_rfc (not signed off): 29 passed; failed: drc; not
        applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails. The top's release run failed on
the DRC tool row alone, with the same 216 M4.W.3 markers, all inside
``u_lane0/u_coder.u_candidate_ram.u_macro`` (``scripts/drc_markers_by_sram.py``
on the release run's markers). The lane is released, and the top is handed
over from run 42's database with that row open. ``make ci`` passed again
on a fresh clone of commit be24e02 in 15 minutes with an empty HOME.

Not run: DRC on the windows that the command did not draw (480 of 600 at
the top, 63 of 99 in the lane). The SRAM views are typical only, so every
figure through an SRAM is an estimate.
