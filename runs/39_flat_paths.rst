.. ============================================================================
.. 39_flat_paths.rst : worst flat paths by class, layout of run 38
.. ============================================================================

Run 39: Worst flat paths by class
=================================

Run 38 recorded flat slack of +22.2 ps at SS and +6.9 ps at FF, both lower
than the setup slack of either level alone (lane +41.0 ps, top +43.7 ps).
Run 39 looks at the flat paths behind these figures.
``scripts/flat_paths.tcl`` links both routed netlists of run 38 with the
parasitics that sign-off extracted, reads the top's constraints as the flat
timing check does, and lists the ten worst paths by endpoint and the three
worst of each class. The classes are the
lane boundary (a, in both directions), the SRAMs (b), the top's ports (c)
and the paths inside one level (d, lanes and top apart). Every row names
the item that limits the path. The target ran once for each mode and
corner::

    make flat-paths BUILD=<build> CHECK_SIGNOFF=<run 38>/signoff \
        CHECK_LANE_ABSTRACT=<run 38>/flow/rfc_lane/rfc_lane.lef \
        CHECKS=<build>/checks THREADS=4

Nothing in the flow, the constraints or the RTL was changed. The slack of
each level alone is the slack of the same endpoint in run 38's sign-off
timing of that level.

The +22.2 ps is a hold figure, not a setup figure. The flat check reports
the lesser of setup and hold as its one figure, and run 38's log of the
functional mode at SS reads::

    setup     40.9 ps  tns        0.0 ps
    hold      22.2 ps  tns        0.0 ps
    CHECK flat_timing_func_slow PASS 22.2 0.0

Flat setup at SS is +40.9 ps. Both worst flat figures belong to the lane
(class d). The worst setup path is the edge estimator's product, and the
worst hold path is a scan shift from one estimator register to the next.
The lane's own sign-off gives +41.0 ps and +6.9 ps on the same paths::

    Startpoint: u_lane3/u_estimator.even_second[9]$_DFF_P_
    Endpoint: u_lane3/u_estimator.even_first[7]$_DFF_P_
         2    4.0   27.2   22.4  178.2 ^ u_lane3/u_estimator.u_even_second_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
         2    1.4   14.8   30.8  231.7 v u_lane3/u_estimator.even_second[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    14.8    0.1  231.8 v u_lane3/u_estimator.even_first[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         2    4.6   31.0   27.8  207.5 ^ u_lane3/u_estimator.u_even_first_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                          -23.9  217.9   clock reconvergence pessimism
                            7.0  224.9   library hold time
                                   6.9   slack (MET)

The worst path of each class in the functional mode is given in the table
below, in ps, with the slack of the same endpoint at the level that owns it.
Setup is taken at SS and hold at FF.

=====  =====  ======  ===========  ===============================  ==========================================
Class  Check  Flat    Alone        Path                             Limiting item
=====  =====  ======  ===========  ===============================  ==========================================
a      setup  +167.9  top +164.9   u_lane1 ``out_valid`` to strip   top side 559.9 ps against its 377 ps
                                   ``word_buffer[3][49]``           share (``out_valid`` reaches the word
                                                                    buffer enables through 14 cells, 9 of
                                                                    them buffers), lane side 140.3 ps
a      hold   +14.5   top +14.3,   strip ``lane_cfg_thresh[89]``    capture clock 21.4 ps after launch net
                      lane +30.2   to u_lane0 ``thresholds[89]``    of CRPR (strip clock gate against lane
                                                                    leaf), 50.7 ps of data
b      setup  +470.3  top +470.3   header stager ``pin_data[29]``   SRAM clock pins 73.7 ps ahead of launch
                                   to its SRAM's ``wd_in[29]``      net of CRPR
b      hold   +7.4    lane +7.4    u_lane1 ``write_data_q[17]`` to  SRAM hold time of 50 ps
                                   the sample SRAM's
                                   ``wdata_in[17]``
c      setup  +52.5   top +43.8    ``reg_addr[6]`` to register      register port budget (500 ps), capture
                                   port ``reg_rdata[10]``           43.7 ps ahead of the budget reference
c      hold   +12.5   top +15.1    ``smp_data[22]`` to distributor  minimum input delay of 0 with 2 hold
                                   ``buffer[1][16]``                buffers (28.3 ps)
d      setup  +40.9   lane +41.0   u_lane2 estimator ``sum_y[6]``   21 cells (691.2 ps) of the product,
                                   to ``product_y[34]``             capture 30.4 ps ahead net of CRPR
d      hold   +6.9    lane +6.9    u_lane3 estimator                Q to SI without a cell (30.9 ps),
                                   ``even_second[9]`` to            capture 9.1 ps after launch net of
                                   ``even_first[7]``                CRPR (two clock gates' leaves)
d top  setup  +49.9   top +50.0    ``blocks_in[1]`` to              25 cells (766.2 ps)
                                   ``blocks_in[31]``
d top  hold   +9.1    top +9.1     distributor ``buffer[0][81]``    Q to SI without a cell (32.4 ps)
                                   to ``buffer[0][112]``
=====  =====  ======  ===========  ===============================  ==========================================

In the shift mode every hold row is the same as in the functional mode
(+22.2 ps at SS and +6.9 ps at FF, class d in the lane). Setup is set by
class c, the bound of one functional period on ``rst_n``, at +776.5 ps at
SS and +864.5 ps at FF (top +776.4 ps and +864.4 ps). In the functional
mode at FF the ten worst setup paths are all class c, from ``reg_addr`` at
+202.2 ps. The SRAM views are typical only, so every figure here is an
estimate.

Flat timing is not worse than the levels alone. For every class, the flat
slack of an endpoint is within 3 ps of its slack at the level that owns
it, with two exceptions that come from the constraints and not from the
layout:

- Port budgets count from a register near the mean clock arrival. Flat,
  that mean includes the lanes' 24,348 registers, so the reference becomes
  ``u_lane0/u_buffer.odd_write_slot[0]`` at 392.7 ps (late, SS) against
  ``u_drift_control.queue_word[8][2]`` at 401.6 ps in the top's sign-off.
  Flat port paths gain 8.7 ps of setup and lose 15.5 ps of hold at SS
  (2.6 ps at FF).
- The lane's constraints take 50 ps of hold as guaranteed at every input
  and every corner. Measured from the lane's own budget reference in the
  flat design, the earliest input arrives 77.2 ps after it at SS but only
  30.8 ps (u_lane2 ``cfg_thresh[19]``) at FF, and 532 of the lanes' 844
  inputs arrive within 50 ps at FF. The top side (strip clock-to-output
  and wire) shrinks from SS to FF while the 50 ps stays. The lane's
  sign-off thus credits the boundary hold of ``thresholds[89]`` with
  +30.2 ps at FF where the flat design has +14.5 ps. The top's sign-off
  sees +14.3 ps, because it times against the lane's timing view and not
  against the budget.

The clocks of the two levels agree. At SS each strip's registers sit 5 to
14 ps after the mean of their lane's registers (370.0, 370.9, 368.0 and
372.1 ps against 361.9, 356.8, 362.8 and 358.7 ps), and at FF within 4 ps,
so the balancing to the published latency holds. The boundary hold paths
are limited by the skew between single groups. The strip's
``lane_cfg_thresh`` registers hang from the strip's configuration clock
gate behind five delay cells and are clocked 35.0 ps (FF) before the lane
register that captures them, 21.4 ps net of CRPR, which leaves +14.5 ps.
The boundary setup share is not what the layout does. The top side of the
lane output ``out_valid`` takes 559.9 ps of data where 377 ps was planned,
and passes only because the lane side takes 140.3 ps of its 536 ps.

The following fixes are proposed and were not made:

- Correct the records. The README, BREDA-RFC Implementation section 11
  (Top results) and run 37 should give flat slack at SS as +40.9 ps of
  setup and +22.2 ps of hold.
- Lower the lane's guaranteed input hold from 50 ps to 30 ps, which the
  top delivers at FF (30.8 ps at the earliest input). The lane's worst
  input hold in its own sign-off (+27.5 ps at SS, +28.6 ps at FF) would
  fall by about 20 ps and stay positive, and the lane's boundary figures
  would no longer exceed the flat ones.
- Register the word buffers' write enable in the strip beside the lane's
  south pins, or time the top's side of the lane outputs against its
  377 ps share. A lane rebuilt to use its whole 536 ps would leave the
  ``out_valid`` path about 228 ps short, and only the top's sign-off on
  the new views would show it.
- Take the flat port budgets from the top's own reference register, so
  that flat port slack reads as the top's sign-off does.

Not run: sign-off, the flow and the TT corner. The slack of each level
alone was read from run 38's sign-off reports, not timed again. The
proposals were not tried, and the figure of 30 ps is an estimate from the
slack differences above. ``flat-paths`` is a report and has no case among
the bad inputs of ``check-targets-bad``.
