.. ============================================================================
.. 50_lane_input_registers.rst : lane input registers placed at their pins
.. ============================================================================

Run 50: Lane input registers placed at their pins
=================================================

Release 1.1 passed ``make check-lane-budgets`` with 0.1 ps in hand at SS,
on ``lim_valid`` of ``u_lane3`` (376.9 ps of its 377 ps share). This run
places every register that drives a lane input at its pin, and measures
the check and the top's timing before and after on the 8K60 grade.

1 Cause
-------

After global placement, ``flow/top/place.tcl`` moved the registers that
capture the lane outputs, and the buffers and inverters ahead of each lane
input, to the lane pins. The register that drives a lane input stayed where
the placer had put it, between its own fan-in and the pin. On the release
layout, rebuilt for this run, the 828 such registers stood 15.5 um from
their pins on average after placement, and 418 of them more than 10 um.
The farthest were fed by drift control and the register port:
``lane_lim_zero`` of lane 3 at 134 um, ``lane_lim_valid`` of lane 3 at
123 um and lane 3's threshold registers at up to 93 um. The routed path to
``u_lane3/lim_valid`` ran through five repair buffers, which took 250 ps
of the 276 ps from the register's clock pin to the lane pin::

    393.9 ^ g_lane_port[3].u_lane_port.lane_lim_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    461.0 v g_lane_port[3].u_lane_port.lane_lim_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    513.5 v load_slew12431/Y (BUFx2_ASAP7_75t_R)
    ...
    713.4 v load_slew13417/Y (BUFx2_ASAP7_75t_R)
    737.2 ^ _22709_/Y (INVx1_ASAP7_75t_R)
    737.3 ^ u_lane3/lim_valid (rfc_lane)

2 Fix
-----

The placement step now follows each lane input back through its buffers
and inverters to the register that drives it, and moves that register to
the pin as well. The gates that feed only that register (the hold
multiplexer of an enabled register, and any buffer after it) go with it,
so that the hold loop does not cross the die. The other cases are placed
as follows:

- A register that drives several lane pins, of one lane or of several,
  goes to the centre of the pins' bounding box, which evens out its wire
  to each. No such register exists on either grade, since synthesis keeps
  each lane's strip registers apart.
- A register that drives a lane input and is fed from a lane output (the
  credit registers ``lane_out_ready`` and ``lane_hdr_ready``) goes to the
  centre of both pins, with the gates between them, within six gates.
  Both ends of that path are held to a lane share.
- A register that also drives other logic of the top stays where the
  placer put it, and the step names it in its log. Moving it would lengthen
  a path of the top that this step cannot weigh, and the right fix is a
  register of its own for the pin. None is left in place on either grade.

The change took three builds. Run 50a moved the input registers alone.
``lane_out_ready`` then went to the ``out_ready`` pin while its gates from
``out_valid`` (OA211, INV, AND4) stayed in the spine 88 um away, so the
share used at ``out_valid`` of lane 0 rose from 317.6 to 364.3 ps. Run 50b
(commit e418f79) let the output cone pass a buffer after its third gate,
which timing-driven placement had put there, so that those gates came to
the pin. The 8K120 top, built from that commit by another flow run, then
failed the check at SS on ``out_valid`` of ``u_lane2`` (398.4 ps of 377),
because its credit logic is four gates deep (OR3, AO221, INV, AO32) and
the output cone takes three. The 8K60 top has such logic too, at lane 2,
where run 50b used 228.3 ps. Run 50 follows the credit register's own
inputs back to the lane output instead, up to six gates, which takes in the
logic of both grades. The step's log reads::

    cells moved to lane pins: 3292, registers at lane inputs 828, left in place 0

After routing, all 828 registers stand within 6.5 um of their pins (3.4 um
on average). The path to ``u_lane3/lim_valid`` is now the register's output
and one inverter, and the credit path of lane 2 stays beside the pins::

    383.1 ^ g_lane_port[3].u_lane_port.lane_lim_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    449.6 v g_lane_port[3].u_lane_port.lane_lim_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    469.7 ^ _22709_/Y (INVx1_ASAP7_75t_R)
    469.8 ^ u_lane3/lim_valid (rfc_lane)

    515.3 v u_lane2/out_valid (rfc_lane)
    562.7 v _36607_/Y (OR3x1_ASAP7_75t_R)
    613.5 v _36608_/Y (AO221x1_ASAP7_75t_R)
    630.9 ^ _36609_/Y (INVx1_ASAP7_75t_R)
    662.2 ^ _36610_/Y (AO32x1_ASAP7_75t_L)
    662.3 ^ g_lane_port[2].u_lane_port.lane_out_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

3 Figures
---------

The figures of the 8K60 top are given in the table below, in ps. Every
layout was built in this run from the same synthesized netlists. Before is
the committed flow of release 1.1, whose sign-off slack and lane budgets
equal run 43's. The lane budget figures are the functional mode's pins
with the 377 ps share, and the check's margin takes every pin of the mode,
the scan ports included.

==========================================  ================  ================  ================  ================
Figure                                      Before            Run 50a           Run 50b           Run 50
==========================================  ================  ================  ================  ================
Worst input arrival at SS, 377 allowed      376.9             134.8             144.9             142.1
                                            ``u_lane3``       ``u_lane0``       ``u_lane3``       ``u_lane1``
                                            ``lim_valid``     ``in_data[78]``   ``in_mv[20]``     ``out_ready``
``u_lane3`` ``lim_valid`` at SS             376.9             103.1             117.2             105.4
Worst output share at SS, 377 allowed       317.6             364.3             228.3             138.3
                                            ``u_lane0``       ``u_lane0``       ``u_lane2``       ``u_lane2``
                                            ``out_valid``     ``out_valid``     ``out_valid``     ``out_valid``
Earliest input at FF, guarantee 10          30.1              32.6              33.3              33.1
Earliest ``scan_in`` at FF, guarantee 10    56.3              47.6              32.7              21.6
Top's hold need at an output at FF, 20      -5.1              -5.2              -1.3              -3.7
Check margin, func SS / FF                  0.1 / 20.1        12.7 / 22.6       21.7 / 21.3       23.9 / 11.6
Check margin, shift SS / FF                 25.2 / 20.1       20.3 / 22.6       21.7 / 21.3       23.9 / 11.6
Top setup at the final stage (flow)         +7.8              -11.0             +16.7             +18.9
Top hold at FF at the final stage (flow)    +9.2              +3.6              +4.4              +6.5
Sign-off setup slack, func SS               +14.7             -8.8              +15.7             +18.8
Sign-off hold slack, FF                     +9.5              +2.7              +4.5              +4.7
Flat setup, func SS                         +14.3             not run           +15.9             +18.8
Flat hold, func FF                          +6.9              not run           +4.5              +4.7
Input registers over 10 um from the pin     419               0                 0                 0
Cells (cell area, um2)                      33,834 (4,668)    33,371 (4,626)    33,900 (4,647)    33,618 (4,637)
==========================================  ================  ================  ================  ================

The router left no marker after the ECO stage in any of the four builds,
and run 50's global route ended with no gcell edge short of tracks.

The 8K120 top was built from commit e418f79 (run 50b) by another flow run,
and judged here by sign-off and the check. Its figures are given in the
table below, in ps. Run 50 was not built at this grade.

==========================================  ====================================
Figure (8K120, run 50b)                     Measured
==========================================  ====================================
Worst input arrival at SS, 377 allowed      147.7 (``u_lane1`` ``in_data[49]``)
``u_lane3`` ``lim_valid`` at SS             111.9
Worst output share at SS, 377 allowed       398.4 (``u_lane2`` ``out_valid``)
Earliest input at FF, guarantee 10          30.7
Earliest ``scan_in`` at FF, guarantee 10    30.3
Top's hold need at an output at FF, 20      -7.7
Check margin, func SS / FF                  -21.4 (FAIL) / 20.3
Check margin, shift SS / FF                 30.6 / 20.3
Top setup / hold at the final stage (flow)  +27.1 / +10.4
Sign-off setup / hold slack                 +31.0 / +10.2
Input registers over 10 um from the pin     0
==========================================  ====================================

4 The register port
-------------------

The top's worst setup path is still the register port's decode behind
``reg_addr`` (500 ps budget), which touches none of the moved cells. Its
slack follows the delay chains of the clock groups and the hold buffers on
the decode. In run 50a the ECO stage's balance took two delay cells off the
program gate's branch, and sign-off failed by 8.8 ps::

    fail setup/func/SS: -0.008757 ns (at least 0), reg_addr[7] to u_register_port.thresh1[7]$_DFFE_PP_/D

Runs 50b and 50 passed on the same decode. This margin was thin in release
1.1 as well, and it moves with the placement of cells that this change
does not touch. The top's hold at FF is +4.7 ps against +9.5 ps before, on
the burst SRAM's pin registers into the SRAM, which the change does not
move either, and the flow repairs hold to 2 ps.

The least margin of the lane budget check at FF is now a scan input
(``scan_in[3]`` of ``u_lane1``, 21.6 ps against the 10 ps guarantee). The
scan inputs run from the top's ports to the lane pins without a register,
so the top's hold repair stops them at the lane's view. Their figure was
56.3 ps before, and why it fell was not traced.

5 Commands
----------

All ran at four threads, on the build folder of ``make flow`` at commit
d51922f. Synthesis of either level was not run again. The file lists of
commit d51922f had changed the synthesis stamps, so they were held old::

    make THREADS=4 -o build/flow/rfc_lane/stamps/1_synth \
        -o build/flow/breda_rfc/stamps/1_synth flow-top
    signoff run signoff/breda_rfc.toml --only parasitics,slack \
        --out build/signoff_budget/after3/breda_rfc -j 4
    make check-lane-budgets CHECK_SIGNOFF=build/signoff_budget/after3 \
        CHECKS=build/signoff_budget/after3/checks
    signoff run signoff/rfc_lane.toml --only parasitics \
        --out build/signoff_budget/lane/rfc_lane -j 4
    make check-flat-timing-func-slow check-flat-timing-func-fast \
        CHECK_SIGNOFF=build/signoff_budget/after3 \
        CHECKS=build/signoff_budget/after3/checks \
        CHECK_LANE_NETLIST=build/signoff_budget/lane/rfc_lane/layout/final.v \
        CHECK_LANE_SPEF_SLOW=build/signoff_budget/lane/rfc_lane/parasitics/SS.spef \
        CHECK_LANE_SPEF_FAST=build/signoff_budget/lane/rfc_lane/parasitics/FF.spef

The before layout and each build were judged the same way, each into its
own folder, before the top was rebuilt. The 8K120 top was judged with
``GRADE=8k120`` and ``signoff/breda_rfc_8k120.toml``. The functional pins'
figures were read from a copy of the check that lists every pin.

6 Not run
---------

Run 50 was not built at the 8K120 grade. On that grade's placed database
of run 50b, a dry run of the committed selection (nothing saved) took all
828 input registers, left none in place, and took the four credit gates of
lane 2 to its pins, but the grade's figures after the fix are not
measured. Of sign-off only parasitics
and slack ran, at the top alone, and the lane's parasitics for flat timing.
The lane was not rebuilt. Flat timing ran in both modes on the before
layout and run 50b, in the functional mode alone on run 50, and not on run
50a or the 8K120 grade.
