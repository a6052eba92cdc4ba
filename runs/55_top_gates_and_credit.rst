.. ============================================================================
.. 55_top_gates_and_credit.rst : top clock gates and credit logic at lane pins
.. ============================================================================

Run 55: Top clock gates and credit logic at the lane pins
=========================================================

Two changes to the top's layout scripts were built at both grades: the
placement of the clock gates and their delay cells (commit 0f18556), and
the credit logic between a lane's outputs and its input registers, which
now goes to the lane's pins (commit fd17672). The tops of both grades were
built again from placement to the final stage at four threads, with the
lanes and the synthesized netlists unchanged. The figures below are the
flow's own, with its own extraction after routing.

1 Clock gates
-------------

The tree stage moved each clock gate to the centre of its registers, and
the balance put a gate's delay cells (``clock_delay_gateK_N``) at the spot
of the branch buffer that feeds the group, the spine branch at the die
centre. The register port's program gate
(``u_register_port.u_program_gate.u_icg``, 193 registers) then stood 44 um
south of the driver of its enable, at the ``reg_addr`` pins on the north
edge, and its last delay cell drove about 100 um of wire to it. The gate
saw a clock slew of 73 ps, and the library asked 79 ps of setup at its
enable. That path was the top's worst in sign-off, at +7.4 ps in run 54
(+14.7 ps in run 43), and read -0.2 ps at the flow's ECO stage before this
change. At 8K120 the same path read +45.9 ps in run 54's partial
sign-off.

Each gate is now placed midway between the centre of its registers and
the driver of its enable, held inside the registers' bounding box. A
gate's delay cells stand beside the gate, so the branch buffer drives the
long wire and the gate gets a sharp edge. The 8K60 path at the ECO stage
now reads::

    Startpoint: reg_addr[5] (input port clocked by clk)
    Endpoint: u_register_port.u_program_gate.u_icg
         1    1.4   13.3   24.4 1182.4 ^ clock_delay_gate7_5/Y (BUFx4_ASAP7_75t_L)
                   13.3    0.1 1182.5 ^ u_register_port.u_program_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                         -64.7 1087.8   library setup time
                                 50.3   slack (MET)

At 8K120 the gate is no longer among the worst paths. The worst is
``reg_addr[3]`` into ``u_register_port.reg_rdata[19]`` at +14.2 ps, with
four hold buffers on the input path. The ``reg_addr`` inputs count from
an SRAM clock pin, which is clocked 25 ps early on purpose, so their hold
needs padding at FF.

2 Credit logic
--------------

At 8K120 the top's placement read -130.3 ps before the stitch stage's
setup repair, on the credit path of ``g_lane_port[2]`` from
``word_stage_valid`` to ``lane_out_ready`` (run 47). Four gates of that
path decode the strip's word count, which also drives the word buffer's
write enables, and they stayed among the word buffer's registers, about
40 um east and 76 um north of the lane's pins. The path crossed that
distance twice. The 8K60 top read -0.5 ps at the same stage.

The placement step now takes the gates between a lane's outputs (its pins,
or the registers that capture them) and a register that drives one of its
inputs to that lane's pins. A gate that also serves other logic, such as
the word count decode that enables the word buffer in the spine, is
copied (``credit_copy_N``). The copy serves the lane's register at the
pins, and the original serves the rest where the placer put it. Logic that
another lane's register reaches, the input distributor's control, stays
in place with all that it drives. The step's log reads::

    8K60   credit gates moved to lane pins: 31, copied: 92
    8K120  credit gates moved to lane pins: 30, copied: 78

Three other selections were built first and not kept. Their placed setup
before repair is given in the table below, in ps at SS.

=================================================  ============  ============  ==========================================
Selection                                          8K120         8K60          Worst path
=================================================  ============  ============  ==========================================
Registers that capture lane outputs as sources,    -122.3        no figure     the distributor's shared control dragged
every gate to the input registers moved                                        to the pins (buffer to ``block_row``)
As above, gates serving several lanes left         -177.3        -116.0        8K120: ``in_ready`` of lane 3 to
in place                                                                       ``lane_in_data`` of lane 1. 8K60: the
                                                                               word count decode, now at the pins, to
                                                                               the word buffer's write enables
Every shared gate of the cone copied, the other    -127.1        -65.1         8K120: lane 3's ``in_ready`` through lane
lanes' logic included                                                          2's copies to ``lane_in_mv``
Kept: moved, copied where shared, the              +1.3          -31.7         8K120: ``in_ready`` of lane 3 to its
distributor's control left in place                                            ``lane_in_data[45]``. 8K60:
                                                                               ``word_count[2]`` to the
                                                                               ``word_stage_data`` enables
=================================================  ============  ============  ==========================================

The first selection's 8K60 figure was not recorded. The kept selection
moves the 8K60 top's worst placed path to the word count decode of
``g_lane_port[1]``, whose original drives the word buffer's enables
through five repair buffers::

    Startpoint: g_lane_port[1].u_lane_port.word_count[2]$_DFF_P_
    Endpoint: g_lane_port[1].u_lane_port.word_stage_data[6]$_DFFE_PP_
                                 -31.7   slack (VIOLATED)

Both grades stay within 5% of the period (-47 ps) before repair, and the
stitch stage's repair closes both (+61.8 ps at 8K60, +36.2 ps at 8K120).

3 Figures
---------

The figures up to global route before and after are given in the table
below, in ps at SS, with ideal clocks up to ``6_stitch``. Before is run
54's flow for 8K60 and run 47 for 8K120.

=====================================  ============  ============  ============  ============
Figure                                 8K60 before   8K60 after    8K120 before  8K120 after
=====================================  ============  ============  ============  ============
Setup at ``5_place``, before repair    -0.5          -31.7         -130.3        +1.3
TNS at ``5_place``                     not read      -380.9        -130.3        0.0
Setup at ``6_stitch``                  not read      +61.8         +35.7         +36.2
Setup at ``7_cts``                     not read      +10.3         +2.9          +1.4
Setup at ``8_grt``                     not read      +42.9         +41.0         +8.1
Cells at ``5_place``                   not read      27,535        25,811        25,897
=====================================  ============  ============  ============  ============

The routed figures after both changes are given in the table below, from
the ECO stage with the flow's extraction, beside run 54's sign-off figures
of the layouts before.

=====================================  ============  ============  ============  ============
Figure                                 8K60 run 54   8K60 after    8K120 run 54  8K120 after
                                       (sign-off)    (flow)        (sign-off)    (flow)
=====================================  ============  ============  ============  ============
Setup at SS, worst                     +7.4          +50.3         +42.1         +14.2
Program gate enable at SS              +7.4          +50.3         +45.9         not among
                                                                                 the worst
Hold at FF                             +6.7          +6.4          +9.6          +9.9
Hold buffers at the top (share)        not read      1,685         not read      2,326
                                                     (2.99%)                     (4.16%)
Router markers                         0             0             0             0
Cells (cell area, um2)                 33,649        33,119        32,496        32,817
                                       (4,640)       (4,604)       (4,561)       (4,585)
=====================================  ============  ============  ============  ============

The flow and sign-off extract differently, so the two columns of each
grade are not a like comparison. Sign-off figures of both tops come from
the release run (run 60).

Sign-off of commit 027e684 (run 59) then failed the 8K120 top's setup by
23.9 ps on those ``reg_addr`` paths, because the flow's timed stages had
picked the port budgets' reference pin before any parasitics. Commit
cc00a77 corrects that, and the release run of that commit (run 60) gives
the sign-off figures in the table below, in ps.

=====================================  ============  ============  ============  ============
Figure                                 8K60 run 54   8K60 run 60   8K120 run 54  8K120 run 60
=====================================  ============  ============  ============  ============
Setup at SS, worst                     +7.4          +14.8         +42.1         +29.8
Program gate enable at SS              +7.4          +39.9 or      +45.9         +31.3 or
                                                     more                        more
Hold at FF                             +6.7          +9.9          +9.6          +8.3
=====================================  ============  ============  ============  ============

In run 60 the program gate's path is not among the five worst of either
top's setup report, so its slack is at least that of the fifth. The worst
path of both tops is now ``reg_addr`` into the register port's read data.

4 Not run
---------

Sign-off, flat timing, the lane budget check and the own target checks
were not run on either top of this run. The lanes were not rebuilt. At
8K120 the top's setup at global route fell from +41.0 to +8.1 ps, and
after routing it reads +14.2 ps, where run 54's sign-off read +42.1 ps,
on the register port's ``reg_addr`` input with its hold padding. Run 59
traced the gap between the flow and sign-off to the reference pin of the
port budgets. The SRAM
views are typical only, so every slack through an SRAM is an estimate.
