.. ============================================================================
.. 47_8k120_trial.rst : 8K120 grade, synthesis to routing of both levels
.. ============================================================================

Run 47: 8K120 grade, synthesis to routing of both levels
========================================================

The 8K120 grade was built from its RTL to GDS at both levels with ``make
GRADE=8k120 THREADS=4 flow`` at commit 592a9da, which holds the top's
placement of the registers at the lane pins (run 50). The whole flow took
7 minutes on the first build, and each rebuild of the top from its
placement 5 minutes. ``make GRADE=8k120 placed-timing`` then timed both
stitched placements in both modes, and ``signoff run --early`` judged both
levels' constraints and taps.

1 Synthesis and outline
-----------------------

Synthesis at two samples a lane cycle gave the figures in the table below,
against the plan and the limits of the specification.

=====================================  ==============  ==============  ========
Figure                                 Lane            Top             Limit
=====================================  ==============  ==============  ========
Cells at synthesis, macros left out    24,347          20,992          50,000 /
                                                                       28,000
Plan                                   25,000          about 21,000
Registers                              7,410           5,903
Cell area at synthesis                 4,009.7 um2     3,108.4 um2
Outline                                94.770 x        274.752 x
                                       109.080 um      232.470 um
Die area                               10,338 um2      63,872 um2
Plan (design review DR-22)             about 94.4 um   about 274.0 um
=====================================  ==============  ==============  ========

The lane's synthesis equals run 03's count at two samples a cycle (24,349
cells with the two SRAMs). The outline derivation is in BREDA-RFC
Implementation, section 13.1. It is 0.37 um wider than the plan's, because
the plan took the cell area as the synthesis total less the SRAMs' drawn
area, while that total holds the SRAMs at their Liberty area, 20.0 um2
less.

2 Placement and timing
----------------------

Setup at SS on the stitched placement (``6_stitch``), with ideal clocks and
placement estimates, and the later stages' reports, are given in the table
below. The lane's stages were not rebuilt by the second build.

=========================================  ============  ============
Figure                                     Lane          Top
=========================================  ============  ============
Setup at SS, ``5_place``, before repair    +9.9 ps       -130.3 ps
Setup at SS, ``6_stitch``, func            +39.3 ps      +35.7 ps
Setup at SS, ``6_stitch``, shift           +6,069.2 ps   +828.5 ps
WNS and TNS at SS, ``6_stitch``, both      0, 0          0, 0
Setup at SS, ``7_cts``                     +33.3 ps      +2.9 ps
Setup at SS, ``8_grt``                     +30.6 ps      +41.0 ps
Hold at FF, ``8_grt``                      +5.3 ps       +3.2 ps
Global route overflow                      0             0
Setup at SS, ``final``                     +31.8 ps      +44.4 ps
Hold at FF, ``final``                      +8.0 ps       +10.2 ps
Router violations                          0             0
Hold buffers                               999           2,219
Cells, ``final``                           27,320        32,468
=========================================  ============  ============

The lane's worst placed paths are in the lossy path, from ``s2_valid`` to
the candidate registers of stage 2 (+39.3 ps). After the tree the lossy
reconstruction loop is worst::

    Startpoint: u_coder.u_lossy_path.history[1][0]$_DFFE_PP_
    Endpoint: u_coder.u_lossy_path.history[0][2]$_DFFE_PP_
                                 30.6   slack (MET)

So the frozen RTL meets its period at two samples a lane cycle, and no
retiming was made.

The top's worst path before setup repair is the credit path of
``g_lane_port[2]``, from ``word_stage_valid`` at the lane's ``out_valid``
pin to ``lane_out_ready`` at its ``out_ready`` pin (-130.3 ps). The
placement step puts both registers at their pins, 0.3 um apart, but four
of the path's gates (``_31635_`` to ``_33271_``, and ``_36480_``) decode
the strip's word count, which also drives the word buffer's write enables,
and the placer leaves them among the word buffer's registers in the
spine, about 40 um east and 76 um north of the pins. The path crosses that
distance twice. The stitch stage's setup
repair closes it, and the worst placed path is then the register port's
``reg_addr`` input to its read data (+35.7 ps), with a 500 ps budget
outside the block, as in release 1.1. The builds from the two earlier
placement steps read -60.5 ps and -185.3 ps on the same credit path before
repair, and +32.8 ps and +55.3 ps after it.

A second, incremental pass of the global placement, with the moved cells
held, was tried on a scratch copy of this build so that the logic between
the moved registers could follow them. It gave -79.5 ps before repair,
then on the header credit path of ``g_lane_port[1]``, whose count gates
the placer put in the west strip, about 70 um west and 80 um south of the
lane's pins, and
+42.8 ps after the stitch stage. It was not taken, since the stitch
stage's repair closes these paths either way and the pass would change
the 8K60 top, whose lane budgets run 50 has just measured.

The top's global route ends with no overflow. After the repair on the
global routes, its incremental route leaves 8 gcell edges a track over the
capacity that it keeps back for the detailed router (11 edges), none
over its real tracks, above the west map where the register port's pins
enter. The
detailed route ends with no violation at both levels.

3 Early checks
--------------

``signoff run --early`` passed its five checks (lock, placement taps,
exceptions, constrained, sdc) on both stitched placements::

    SIGNOFF PARTIAL rfc_lane_8k120 (not signed off): 5 passed
    SIGNOFF PARTIAL breda_rfc_8k120 (not signed off): 5 passed

The top is now routed from M2 (run 54). Its stages up to global route are
unchanged by that, and its figures after the route are in run 54.

4 Not run
---------

The flat timing, the own target checks (utilization, channel, insertion,
skew, hold buffer share, SLVT share, lane budgets), the scan flush and the
top's whole sign-off were not run on this grade. The SRAM views are
typical only, so every slack through an SRAM is an estimate.
