.. ============================================================================
.. 52_8k120_survivors.rst : lane survivor killed, mutant proofs at both grades
.. ============================================================================

Run 52: Mutant Survivors of the 8K120 Grade
===========================================

1 Cause
-------

Run 45 left one survivor in the lane at two samples a cycle that the 8K60
grade does not list: bit 1 of the chroma tap ``history[15]`` held high
(rtl/lane/lossy_path.sv:122). The tap gives the top-left sample of a chroma
unit's top 2x2 block when no unit is ahead of it in stage 2. In a pass
without gaps every unit but the first has one ahead, so the tap is read
only by the first unit after the pass has waited for samples.

The third pass of the ``stalls`` run pauses before chroma rows 3, 5 and 6
of every block. The sample SRAM holds six samples a word, so the pass
waits at the first sample of the word that the paused beat completes. After
the pause before row 3 that is Cb row 2, column 4, and Cr row 2, column 6,
which use their top block. The run sends the ``mixed`` case, whose blocks
go to the lanes in turn after each reset. In the 8K120 grade's copy of that
case, no stored lossy block had a unit at these places whose direction
turns on the tap's bit 1, and the mutant survived every run. Blocks 0, 4,
8, 12, 16 and 20, which lane 0 takes, were all stored lossless.

2 Fix
-----

The generator (commit ca0714f) changes blocks 8 and 16 of ``mixed`` at two
samples a cycle only. Their luma is noise, so they are stored lossy, at
steps 3 and 2 (1,678 and 1,688 bits). Each chroma plane is drawn again until
the unit after the pause before row 3 changes its direction and one coded
value when bit 1 of its top block's top-left sample is set. The other 22
blocks and every 8K60 and ``spc4`` case file are unchanged byte for byte,
and the model tests (53, one new) pass. No run option and no testbench file
was changed. Both blocks are caught in the third pass::

    BENCH FAIL cycle 30262: block 8 slot beat 9 is b026e0ea..., expected ac0935eb...
    BENCH FAIL cycle 30284: header of block 8 is 80007e85, expected 80007e8e
    BENCH FAIL cycle 38988: header of block 16 is 80006e9a, expected 80006e98

The lane's mutant run was made before the change (in
``build/8k120/h5_mutants_lane_before``) and after it::

    signoff run signoff/rfc_lane_8k120.toml --only bench,mutants \
        --out build/8k120/h5_mutants_lane -j 4

The figures are given in the table below.

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
Mutants, all               93.3% (28 of 30)      96.7% (29 of 30)
Mutants, control           90% (18 of 20)        90% (18 of 20)
lossy_path.sv:122          survived              caught, stalls
Other survivors            29, 103, 106          29, 103, 106
Bench, cycles a block      48                    48
=========================  ====================  ====================

Both 8K120 configurations were then run with ``--only lock,design,bench``
(``build/8k120/h5_bench_lane`` and ``h5_bench_top``), and both passed::

    PASS  bench        15 of 15 items passed, 106 s
    figures: bench_cycles_per_block=48 bench_latency_cycles=206
    PASS  bench        15 of 15 items passed, 111 s
    figures: bench_cycles_per_block=48 bench_latency_cycles=206

3 Mutant proofs at both grades
------------------------------

``make check-mutant-proofs`` read the 8K60 sizing package alone. The proof
script now takes the grade's lane and top file lists from make (LANE_FILES
and TOP_FILES) and its sizing package from the lane list (commit fcabddc).
Its defaults are the 8K60 lists, which the bad input of
``check-targets-bad`` uses. The results are given in the table below, in
seconds.

===============================  ===================  ===================
Proof                            make                 make GRADE=8k120
===============================  ===================  ===================
mutant_block_writer_66           proved, 26.3         proved, 30.1
mutant_pass_reader_158           proved, 11.2         proved, 13.9
mutant_bit_packer_53             proved, 25.8         proved, 37.5
condition_top_resets             proved, 1.3          proved, 1.3
condition_top_resets_from_zero   proved, 1.1          proved, 1.1
condition_coder_valid_reset      proved, 2.2          proved, 1.8
condition_coder_history_reach    proved, 1.8          error
===============================  ===================  ===================

At 8K60 the script as it was before the change gave the same seven proofs.
At 8K120 the check fails on condition C5, whose harness
(tests/formal/coder_history_reach.sv) stops when it is read::

    CHECK condition_coder_history_reach FAIL error 0.0 s, the design could
        not be read: error: $error encountered: the depth count assumes one
        sample a cycle

The bad input still ends in its counterexample at 8K60
(``check_outputs fails at step 3``), and so does the same command with the
8K120 lists.

4 Not run
---------

Coverage and the top's mutants were not run again, and neither was any
8K60 bench or mutant run, since no 8K60 file changed. ``make
check-targets-bad`` was not run whole. Only its mutant proof command was
run. C5 was then not proved at two samples a cycle. Section 5 gives its
proof at both grades, made after this run. The lossy path's own proof was not
tried in this run.

5 Condition C5 at two samples a cycle
-------------------------------------

The C5 harness (tests/formal/coder_history_reach.sv) now reads the sample
count from the sizing package, and the induction in two steps closes at both
grades without more depth. A copy that only counted two samples a unit first
failed for two reasons. The product of the saturated unit count (511) and
two overflows ten bits, and the induction starts from a chroma counter at
column 7, which at two samples a cycle never meets the row end at column 6
and steps to column 9::

    failed assertion coder_history_reach._witness_.assert_formal_check_positions_5

The harness now forms the product in twelve bits and holds every position
(the counter and stages 0 to 2) to a column that is a multiple of the
sample count, which the counter keeps from reset on. At one sample a cycle
this adds nothing. The lossy path and lane coder are unchanged. Counting one
sample a unit at two samples a cycle fails from reset in two steps, so the
harness does reach those states.

The results of the two make runs are given in the table below.

===============================  ===================  ===================
Command                          C5                   Whole check
===============================  ===================  ===================
make check-mutant-proofs         proved, 1.7 s        7 of 7, 68 s
make GRADE=8k120 ...             proved, 1.8 s        7 of 7, 85 s
make GRADE=8k120 ... (before)    error, 0.0 s         6 of 7
===============================  ===================  ===================

The bad input of ``check-targets-bad`` (the bit packer's proof without
C2) still ends in ``check_outputs fails at step 3`` with the lists of both
grades. Only that command of ``check-targets-bad`` was run. The lossy
path's own proof was not tried at two samples a cycle, so its change stays
argued there, now on C2 and a proved C5.
