.. ============================================================================
.. design_review.rst : review findings and their covers
.. ============================================================================

BREDA-RFC Design Review
=======================

1 Findings
----------

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below is kept with its failing case, its
severity, the fix taken into the specification and the test or run that
covers it. A bench run is named by its ``+test`` value in the top-level
testbench (tb/breda_rfc_tb.sv). Rows R2-1 to R2-4 come from a second review
of the plan, which also worked cases by reading alone. Rows DR-18 to DR-22
come from the review of the 8K120 grade's plan against the requirements,
the plan and the release 1.1 implementation. Rows DR-23 to DR-27 come from
the review of the plan for ECO 1, the AXI error count of release 2.1,
against the requirements, the plan and the release 2.0 design. Their covers
are run 61, the first build and sign-off of the ECO levels
(``breda_rfc_eco1`` and ``breda_rfc_8k120_eco1``), and run 62, the sign-off
of release 2.1. Rows DR-28 to DR-34 come from the review of the plan for
release 3.0 and the metal-only ECO 2 that follows it, against the
requirements, the plan and the release 2.1 design. Their covers are the
project's own checks, the bench and the sign-off runs of release 3.0, from
run 63 on.

The findings and their covers are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - Luma arrives, then 150 idle cycles before the chroma. The pass reads
       chroma words that still hold an older block.
     - serious
     - A written-word count for each sample half. The pass stalls while its
       next word is unwritten.
     - bench ``stalls``; unit test of the lane front
   * - DR-02
     - Incompressible blocks need about 53 accesses of the single-port
       candidate SRAM in 48 cycles.
     - serious
     - Read-out has priority. The packers share a write FIFO sized for the
       worst case in the specification. Writes take the port only while
       the FIFO holds 23 words or more, which the worst case at full
       read-out rate (22) never reaches, so an output stall cannot
       overflow it.
     - bench ``stress`` and ``workload``, whose write FIFO peaks at 7 of
       14 words (8K60) and 18 of 23 (8K120) (run 57)
   * - DR-03
     - At SPC = 1 a block waits a whole pass inside its lane, and at SPC = 2
       one idle cycle a pass gives 48.25 cycles a block.
     - serious
     - A block is admitted to a lane only when its pass can start at its
       luma step. Passes run back to back.
     - bench ``workload`` at one sample a cycle; tests/spc at two and
       four
   * - DR-04
     - The handshakes stay active for several edges after rst_n falls, and
       never fall with the clock stopped.
     - serious
     - Superseded by R2-4: the assertion of rst_n is synchronized, and the
       ready outputs fall on a clock edge before any unit enters reset.
     - bench ``reset``, ``reset_pulse``, ``reset_repeat`` and ``por``;
       four-state reset simulation (tests/reset)
   * - DR-05
     - Reset after 5 of 15 W beats leaves the NoC expecting 10 more beats.
     - serious
     - The AXI channels drain before they are reset. Blocks in flight are
       lost and STATUS.LOST reports it.
     - bench ``reset``; unit test of the block writer
   * - DR-06
     - A map that was never written becomes the previous map, and reads
       random or unknown values.
     - serious
     - Both maps are cleared after reset before smp_ready rises.
     - bench ``pictures`` and ``reset``; four-state reset simulation
   * - DR-07
     - A map limit of l = 1 lets a region lose one bit in every picture.
     - serious
     - The limit is l = 0.
     - model tests; bench ``pictures``
   * - DR-08
     - The maps and the burst SRAM take 217.4 um of a 218 um spine.
     - serious
     - Lanes about 67 x 109 um, die about 219 x 232 um, register port and
       clock entry beside the map tops.
     - floorplan check in CI; channel width script (run 38)
   * - DR-09
     - 195 sample-stream pins do not fit the west channel at two-track
       spacing.
     - serious
     - M4 and M6 at one-track pitch (364 slots), input registers at the
       channel entry.
     - floorplan check in CI (pins on their own M4 or M6 track in the
       west channel)
   * - DR-10
     - Ratios and cases that the reference leaves open are filled
       differently by the RTL, the model and a decoder.
     - serious
     - Every rule is stated bit-exactly in BREDA-RFC Specification, section 3, with the
       reference section it follows or departs from.
     - model tests; every bench run decodes and compares each block
   * - DR-11
     - A 30 ps tree difference gives about -22 ps of hold at FF across a
       lane boundary.
     - minor
     - A lane clock pin and its strip registers share a branch point. Hold
       delay goes on the top side.
     - flat timing at FF (scripts/flat_timing.tcl, runs 34 and 38); the
       lane's input hold buffers by class (run 56)
   * - DR-12
     - The SRAMs' 50 ps hold against about 52 ps clock-to-output leaves
       about -9 ps on about 1,030 SRAM pins.
     - minor
     - SRAM clock pins are clocked about 25 ps early.
     - sign-off hold at FF (run 38); hold-buffer share script; the lane's
       SRAM pin hold buffers by class (run 56)
   * - DR-13
     - Source 2, prediction 3 and l = 3 give a reconstruction of -5.
     - minor
     - One rounding rule and a clamp to 0 to 1023 (BREDA-RFC Specification, section 3.7).
     - model tests; bench ``mixed``
   * - DR-14
     - The prediction mode is not in the stored data.
     - minor
     - The header records the prediction mode.
     - bench header check in every run
   * - DR-15
     - The latency is about 204 to 209 cycles against 216.
     - minor
     - A cut-through from the burst stager to W, and every register listed
       in the pipeline budget.
     - bench ``workload`` and ``stress`` measure every block
   * - DR-16
     - The kit's SRAM models are single-port or OR a write into the old
       word.
     - minor
     - Own models with the LEF pin names that overwrite on write.
     - every bench run; gate-level simulation (run 38)
   * - DR-17
     - An uncorrectable word met by a read-modify-write would be re-encoded
       as valid data.
     - minor
     - Such a word is written back as all ones.
     - model tests; bench ``ecc``
   * - R2-1
     - A warm reset must keep the AXI drain state, but with rst_n the only
       reset that state wakes at random after power-up and can hang the
       port.
     - serious
     - A power-on reset input por_n clears the drain state and
       STATUS.LOST. rst_n only starts the drain.
     - bench ``por`` and ``reset``
   * - R2-2
     - Base addresses written for the next picture redirect blocks of the
       current picture that are still in flight.
     - serious
     - Configuration is loaded into active copies at a picture start, after
       every earlier header is answered.
     - bench ``registers`` and ``pictures``
   * - R2-3
     - The drain changes WSTRB of a waiting beat, or withdraws an AWVALID
       whose first W beats were taken.
     - serious
     - Asserted AW and W transfers hold until their handshake. Every burst
       whose AWVALID was asserted is completed, with WSTRB zero only on
       beats not yet presented. W never leads its AW.
     - bench ``reset``; unit test of the block writer
   * - R2-4
     - smp_ready and reg_ack fall asynchronously within the setup window
       of the encoder's flops.
     - serious
     - The assertion of rst_n is synchronized. The ready outputs fall on a
       clock edge, and the units enter reset four edges later.
     - bench ``reset``, ``reset_pulse`` for synchronized lows of one and
       two cycles, and ``reset_repeat`` for such lows soon after an
       earlier reset; four-state reset simulation
   * - DR-18
     - Release 1.1 reads 1.640% at the top with 19.0 mW lanes, and the
       router's estimate does not see lane current. With lanes of 25 to
       30 mW and the top switching twice as often, the 8K120 top can read
       about 2.2% against its 2.0% share.
     - serious
     - The top's drop is measured by the sign-off drop check at the
       grade's own lane power and a workload of one block every 48
       cycles, and a reading above 1.9% gives the grade its own bumps or
       stacks. It read 1.773% with 20.76 mW lanes, so the 28.8 um array
       stays. A 21.6 um array reads 1.352%.
     - run 48 (drop check at the grade's lane power, both arrays);
       ``check-ir-sum`` 2.144% in run 48; the lane drop's dependence on
       the clock buffers at one row end (run 58)
   * - DR-19
     - Each block keeps a burst open for about 2R + 16 to 2R + 31 cycles.
       At 48 cycles a block and OUTSTANDING = 8, a NoC that answers in 200
       cycles stalls the input, and the throughput runs answer in 4
       cycles.
     - serious
     - The integration notes give the response latency R that each
       OUTSTANDING value sustains at both grades. The reset value stays
       0x380. A block holds its place for about 2.2R + 64 cycles, since
       the payload's address leaves with the header, ahead of the words,
       so the reset value holds the 8K120 rate to R = 145, and R = 200
       needs OUTSTANDING = 11.
     - BREDA-RFC Integration, section 11, derived and not simulated by
       the testbench, whose run options set neither R nor AXI_CTRL;
       ``make axi-latency`` on a patched copy of the testbench (run 53)
   * - DR-20
     - The wavefront fallback for the lossy loop needs the order k and a
       sub-block's bit count before they are known, so it changes the
       mode 1 bitstream, the model and every decoder.
     - serious
     - The frozen RTL is placed at SPC = 2 first. It met (lane placed
       +39.3 ps, lossy loop +30.6 ps at global route, +36.8 ps at the
       lane's sign-off), so neither the RTL nor the rules changed.
     - run 47 (placed timing of both levels and modes); run 48 (lane
       sign-off); ``make equiv-release`` of the 8K60 netlists (run 46);
       run 55 (top placed at +1.3 ps before repair with the credit logic
       at the lane pins); run 60 (both levels of the grade signed off,
       lane +36.8 ps, top +29.8 ps)
   * - DR-21
     - ``make ci`` takes 14 to 16 minutes for the 8K60 grade alone. The
       same checks for both grades take about 30, and a CI that keeps
       GRADE = 8k60 never elaborates the SPC = 2 branches.
     - serious
     - A reduced 8K120 set (lock, design, the workload and stress runs,
       the lane's synthesis and its early check) runs beside the 8K60
       jobs. The full set runs in the grade's sign-off.
     - ``make ci`` on fresh clones with an empty HOME: 12 min 33 s and
       14 min 16 s, and 21 min 22 s under a load of up to 31 from other
       jobs (run 51)
   * - DR-22
     - The floorplan formula gives a lane about 94.4 um wide and a top of
       about 274.0 x 232.47 um, not 93 um and 63,000 um2. The lanes grow
       at their outer edge, so the lane's tree to its SRAMs and the top's
       clock to the west channel grow, not the trunk.
     - minor
     - Figures corrected in the plan. The floorplan stage gave 94.77 x
       109.08 um and 274.752 x 232.47 um, because the plan took the SRAMs
       at their Liberty area. Die-area goals follow from this outline.
     - run 47 (floorplan); insertion delay 435.3 ps and skew 69.4 ps on
       the flat database (run 48)
   * - DR-23
     - event_axi_error is registered, so a SLVERR taken in cycle t with a
       clearing write to 0x40 accepted in cycle t leaves AXI_ERRORS at 1
       after cycle t + 1, where a count in the response's cycle predicts 0.
       A read accepted in cycle t + 1 returns the old count.
     - serious
     - The counter's event is the registered one, a cycle after the
       response is taken, as for BLOCKS_LOSSLESS and BLOCKS_LOSSY, in the
       interface (BREDA-RFC Interface, section 4.2) and the scoreboard.
     - the patched testbench's clear-timing cases, with the event in, just
       before and just after the clearing write's cycle, in the bench run
       ``axierr`` of both ECO levels (runs 61 and 62)
   * - DR-24
     - The GDS merge stores its time stamps, so a rebuild of release 2.0's
       top never hashes equal to the hand-off files of run 60, even with
       identical shapes, and those files are not committed.
     - serious
     - The start is proved by content. A digest of release 2.0's routed
       DEF for each grade, made from release 2.0's build, is committed with
       the ECO, and the rebuilt DEF must give the same digest.
     - the ECO's start check in ``make signoff``; the check seen to fail
       once on a changed start (run 61)
   * - DR-25
     - Every reg_rdata bit changes function, so a copy of its cone brings
       in the whole read multiplexer from reg_addr[7:2], several hundred
       unsized gates beside pins 11 gcell edges over capacity, on the top's
       worst path (+14.8 ps at 8K60). One added OR2 stage takes 22 to 31 ps
       at SS.
     - serious
     - The released multiplexer stays. Each bit's new term is merged into
       an existing gate of its tree by a wider or resized cell in place, or
       into a copy of a gate that has other loads, with no stage added on a
       path from the ports. A gate is added only on a register's own
       feedback (2 at 8K60, 1 at 8K120). Cones are copied for the 32 new
       flops alone. Equivalence against the resynthesized patched RTL
       proves the edit, and the ECO's targets are set from the edit's real
       size.
     - sign-off equiv and timing of both ECO levels; the path from reg_addr
       into reg_rdata before and after, in the records of runs 61 and 62
   * - DR-26
     - The floorplan and scan check allows the top's four chains to differ
       by one flop, and 32 new flops on one chain make them differ by 32.
     - minor
     - The cut points between the four chains move by 8, 16 and 24 flops,
       so every chain grows by 8. Only the links at the chain ends are
       rewired, and no scan port changes.
     - the floorplan and scan check and the scan flush on the ECO netlist;
       hold in shift mode on the rewired links (runs 61 and 62)
   * - DR-27
     - A leaf of the tree drives at most 20 sinks. 32 more SDFHx1 clock
       pins raise its load from about 15 fF to about 38 fF and delay its
       sinks, the BLOCKS_* counters among them, by about 19 ps at SS, which
       takes hold margin from the paths that they capture.
     - minor
     - The new flops get a leaf buffer of the same cell, driven from the
       old leaf's parent net and placed at them, and listed among the
       clock tree's exceptions.
     - skew and insertion on the flat ECO database; hold at FF of both ECO
       levels (runs 61 and 62)
   * - DR-28
     - Spares placed after global placement with the design's own flop
       (SDFHx1 after the scan swap) are taken by the stitch step, which
       stops with ODB-0370 on a dont_touch cell. Without dont_touch they
       are stitched with tied clocks and the chains stop shifting. The
       clock stage's removal of unloaded buffers and inverters deletes
       every spare gate or stops with ODB-0362.
     - serious
     - Every spare is named with the prefix ``spare_``, which the scan,
       cleanup and repair steps and the chain and floorplan checks skip.
       The layout stage ``7_spares`` inserts them after the clock tree and
       the restitch, before global route. Spare flops are DFFHQNx1, placed
       FIRM but not dont_touch.
     - the flow of both levels at both grades with ``7_spares``; the scan
       flush of every chain; ``make check-spares``
       (scripts/targets/spares.tcl, no spare in a chain) and ``make
       check-floorplan-final``; sign-off runs of release 3.0 (run 63 on)
   * - DR-29
     - The kit has NAND4 and NOR4 only in fractional drives, which
       synthesis and layout bar, and no 2-input multiplexer. A 32-input
       AND from NAND2 and NOR2 takes 31 gates, and two clusters with one
       wide gate each leave about four near the counter, where ECO 2 needs
       ten.
     - serious
     - Clusters hold two AND4x1 and two OR4x1 for wide decodes and an
       XOR2 in place of a multiplexer. One cluster stands at the
       AXI_ERRORS flops, beside the register port's two, and release 3.0
       must hold at least ten AND4 or OR4, two 2-input gates and an
       inverter within 25 um of them.
     - ``make check-spares``, its count of spare gates within 25 um of
       the AXI_ERRORS flops at both tops (run 63 on); ECO 2 itself
   * - DR-30
     - Run 55 read the 8K60 top's reg_addr to reg_rdata path at +61.8 ps
       placed, with ideal clocks, where sign-off read +14.8 ps (run 60).
       Two more read entries at 20 to 30 ps would still read about +37 ps
       placed and about -10 ps at sign-off, found only after a whole
       build, and the port budget may not be loosened.
     - serious
     - The register port registers every request at its pins and
       acknowledges one cycle later, with ``reg_ack`` in the second cycle
       after ``reg_req`` is first high, so the 500 ps budget ends at flops
       and the decode and read multiplexer get a whole cycle. The counter
       and clear rules count from the accept cycle. The request register
       is cleared by both resets, and a request registered on or after the
       edge that closes the port is never accepted.
     - sign-off setup of both tops, with the path in the run record (run
       63 on); the monitor's acknowledge timing check in every bench run;
       bench ``registers``, and ``reset`` and ``por`` with writes
       registered on the edges around each fall;
       tests/register_port/run_mutants.sh at both grades
   * - DR-31
     - Synthesis removes a cell that nothing reads unless it is kept, so
       the tie of the other value is swept, and the placer does not pull an
       unloaded cell beside its partner. ECO 2 then has no tie-high at bit
       0, and adding one breaks its base_layers check.
     - serious
     - Each REVISION bit comes from a tie cell of its own in
       ``revision_ties``, kept with its net. The layout adds a kept tie of
       the other value (``spare_revision_<i>``) and places each pair side
       by side at the bit's read data gate, FIRM.
     - ``make check-spares``, two ties a bit side by side at their read
       data gate (run 63 on); bench ``registers`` and REVISION read after
       every reset; ECO 2's base_layers check
   * - DR-32
     - The spare area was given as 1% of cell area in one place and about
       1% of row area in another, which for the 8K60 lane is 39.8 against
       72.8 um2, the second over the 1.5% cap.
     - minor
     - One rule, as a share of standard-cell area, 0.75% to 1.5%, about
       0.6% of row area.
     - ``make check-spares``, area share of every level (run 63 on)
   * - DR-33
     - Release 2.1 has AXI_ERRORS and reads 0 at 0x44, as the earlier
       releases do, so a REVISION of 0 does not tell it apart.
     - minor
     - The interface says that REVISION tells the releases apart from 3.0
       on only.
     - BREDA-RFC Interface, section 4.2, read in review; bench
       ``registers`` reads 0x30
   * - DR-34
     - The four-state reset run simulates the RTL, so a claim that it
       confirms the spare flops on the netlist names a run that does not
       exist.
     - minor
     - The claim is dropped. The documents say that the run does not see
       the spares, whose flops hold unknown values and drive nothing.
     - BREDA-RFC Integration, section 13.3; ``make check-spares``, every
       spare output unloaded

2 Mutants that no input reaches
-------------------------------

The mutants check of sign-off changes one bit of the RTL at a time and
expects a testbench run to fail. The changes listed here survived a mutant
run of one grade or both. All but one leave every port of the block
unchanged under every input that the interface allows, so no test can catch
them. A lane change holds for every lane, since the lanes are identical. A
change that a run catches is not listed, except ``lossy_path.sv:122``,
which the 8K120 grade's cases reached only from run 52 on.

The 8K60 grade's survivors are those of the release sign-off (run 43). The
8K120 grade ran its mutants on both levels in run 45, and on the lane alone
again in run 52. Each change is given in the table below with the runs in
which it survived, the reason why no input reaches it, and how it stands at
two samples a cycle (SPC = 2). The conditions C1 to C5 and the proofs are
given in 2.1.

.. list-table::
   :header-rows: 1
   :widths: 17 20 11 34 18

   * - Place
     - Change
     - Survived in
     - Reason
     - At SPC = 2
   * - rtl/top/strip_registers.sv:76
     - ``in_valid`` held high as the enable of ``lane_in_data <= in_data``
     - runs 43 and 68
     - lane_in_data then also changes in cycles in which lane_in_valid is
       low. The lane registers it beside beat_valid, and the sample buffer
       and the edge estimator read beat_data only while beat_valid is set.
       The enable saves power alone.
     - set aside by the mutants check itself in runs 45 and 67, a
       survivor in run 68, argued as at 8K60
   * - rtl/top/block_writer.sv:66
     - ``por_rst_n`` held high in ``rst_n && por_rst_n``
     - runs 43 and 45
     - rst_n is unit_rst_n here, which is low whenever por_rst_n is low
       (C1), so the product equals rst_n. Proved equal to the RTL under C1.
     - proved under C1 (run 52)
   * - rtl/lane/pass_reader.sv:158
     - ``pass_go`` held low as the condition of ``units_left <= 9'(UNITS)``
     - runs 43 and 45
     - The load matters only where no unit is loaded in the cycle of
       pass_go, because unit_load writes units_left in the same cycle. A
       pass starts with its first unit ready in the word buffer (C4), so a
       unit is always loaded then. Proved equal to the RTL under C4, which
       the testbench checks and no proof covers.
     - proved under C4 (run 52)
   * - rtl/lane/lossy_path.sv:206
     - reset of ``s2_valid`` lost
     - runs 43, 45 and 52
     - s2_valid then follows s1_valid in reset too. s1_valid is reset and a
       lane reset lasts two edges or more (C2), so s2_valid is low when the
       reset ends. In reset it can shift one more sample into the
       reconstruction history. A valid unit reads the history only at taps
       among the earlier samples of its own component, and all of these are
       written after the reset (C5). Still argued, because the equivalence
       proof gave no answer (2.1). That the stage-2 and stage-3 logic reads
       no other tap is taken from the RTL.
     - argued at both grades, with C5 proved at SPC = 1 and 2 (run 52)
   * - rtl/lane/bit_packer.sv:53
     - reset of ``c1_valid`` lost
     - runs 43, 45 and 52
     - c1_valid then follows in_valid in reset too. in_valid is low after
       a reset edge (C3), and c1_valid drives only c2_valid, which is reset
       as well. A lane reset lasts two edges or more (C2), so both are low
       when it ends. Proved equal to the RTL under C2 and C3.
     - proved under C2 and C3 (run 52)
   * - rtl/lane/edge_estimator.sv:385
     - ``step_take`` held low as the condition that clears ``limit_seen``
     - runs 43, 45 and 52
     - limit_seen then stays set after a step is taken. The limit of every
       block arrives no later than its last luma beat (assertion
       limit_before_last_luma), and its step is known only after that beat,
       so limit_seen is set again before it is read.
     - argued as at 8K60
   * - rtl/lane/lossy_path.sv:122
     - bit 1 of the chroma tap ``history[15]`` held high
     - run 45
     - The tap is the top-left sample of a chroma unit's top 2x2 block, read
       only when no unit is ahead of it in stage 2, which is the first unit
       after the coding pass has waited for samples. No run of run 45 met
       such a unit, in a stored lossy block, whose direction turns on that
       bit. At two samples a cycle, blocks 8 and 16 of the ``mixed`` case
       now have one after the ``stalls`` run's pause before each chroma
       row 3.
     - caught by the ``stalls`` run (run 52)

2.1 Proofs
~~~~~~~~~~

The block writer, pass reader, lossy path and bit packer changes were put
to an equivalence proof (tests/formal). A script copies the unit from the
RTL at run time and makes the one change in the copy. The original and the
copy start in one state, any state at all, take the same inputs and must
give the same value at every output in every cycle. Units that the change
cannot reach are cut out: their inputs are compared between the two
designs, and their outputs are shared. The lossy path is compared inside the
lane coder, with the packer that reads it, because in reset its outputs can
change while they are not valid. The pass reader's clock gates are modelled
as a latch and an AND gate, with both clock edges.

``make check-mutant-proofs`` runs the proofs that succeed and the proofs of
their conditions, in about a minute and a half on one core. The grade's
file lists give the sizing package, so ``make GRADE=8k120
check-mutant-proofs`` runs the same proofs at SPC = 2. A proof that fails or
gives no answer within 10 minutes fails the check. Without C2 the bit
packer's proof ends in a counterexample, in which a reset of one edge lets
c1_valid through and the copy reports a pass end that the RTL does not
(``make check-targets-bad``, at the 8K60 grade).

Each proof holds under conditions that the rest of the design meets. They
are listed in the table below with the units that hold them and how they
are shown.

.. list-table::
   :header-rows: 1
   :widths: 6 36 26 32

   * - ID
     - Condition
     - Held by
     - Shown by
   * - C1
     - The block writer's rst_n is low in every cycle in which its
       por_rst_n is low.
     - reset_control, whose unit_rst_n and por_rst_n the top connects to
       the writer
     - proved on breda_rfc with every unit but the reset pipeline cut out
   * - C2
     - Whenever a lane's coder_rst_n or front_rst_n falls, it stays low
       for two edges or more.
     - reset_control (reset_hold), the strip register lane_rst_n and the
       lane's two reset registers
     - proved on breda_rfc with every unit but the reset pipeline cut out
   * - C3
     - The out_valid of both coding paths is low in the cycle after a
       reset edge.
     - lossless_path and lossy_path
     - proved on lane_coder with the packers, write FIFO, candidate SRAM
       and header cut out
   * - C4
     - pass_go is high only in cycles in which the first unit of the pass
       is ready in the word buffer.
     - lane_control, sample_buffer, sample_ram, edge_estimator and
       pass_reader
     - assertion first_unit_at_go in pass_reader.sv, checked in every
       testbench run. Two proofs on rfc_lane with the coder cut out, the
       second under the lane's beat rules (first_beat_after_ready,
       block_starts_aligned), gave no answer in 40 minutes each.
   * - C5
     - Every valid unit of the lossy path has every earlier sample of its
       own component in the history written since the last coder reset.
     - the position counters of lane_coder and the lossy path's pipeline
     - proved by induction on lane_coder at SPC = 1 and 2, with the
       lossless path cut out as well. Its harness counts
       SAMPLES_PER_CYCLE samples a unit, and holds every column to a
       multiple of it (run 52).

C1 holds from the first clock edge after power-up and C2 from the sixth,
whatever the flops hold at power-up. Both hold from the first edge when every
flop starts at zero, as the mutants check starts its own proofs. A power-up
from any other state is not covered in its first five edges. The testbench
judges C4, as every assertion, once the lane's reset has been low on four
edges in a row.

The proofs gave the results in the table below, each on one core. All come
from run 52 but the lossy path's, which was tried once, at SPC = 1 only.

.. list-table::
   :header-rows: 1
   :widths: 20 36 10 17 17

   * - Change
     - Method
     - Conditions
     - SPC = 1
     - SPC = 2
   * - block_writer.sv:66
     - property-directed reachability, with the burst stager, header
       stager and AXI master cut out
     - C1
     - proved in 26 s
     - proved in 30 s
   * - pass_reader.sv:158
     - property-directed reachability, with both clock edges
     - C4
     - proved in 11 s
     - proved in 14 s
   * - lossy_path.sv:206
     - induction in two steps on the lane coder, with lemmas that bound
       the history read by each unit's position
     - C2
     - no answer in 30 minutes
     - not run
   * - bit_packer.sv:53
     - property-directed reachability
     - C2, C3
     - proved in 26 s
     - proved in 38 s

The proofs of C1, C2 and C3 passed at both grades in under 3 s each, and
that of C5 at SPC = 1 in 2 s. At SPC = 2 that of C5 passed in 2 s, with
each unit held to a column that is a multiple of two, so ``make GRADE=8k120
check-mutant-proofs`` passes whole.

The block writer and bit packer changes are thereby proved for every input
that the design gives them, at both grades. The pass reader change rests on
C4, which the testbench checks and no proof covers. The lossy path change
stays argued. Its lemmas hold in the base case, but the induction step over
both copies of the datapath gave no answer, and no test can catch a change
that leaves every port unchanged.

The reason once given here for ``queue_count == 3'd0`` held true in
``load_from_ram`` (rtl/lane/select_header.sv:192) was wrong, because the
lane's reads are limited by their credit of four words and are not held back
by the output's ready, so a word can return while older words wait in the
queue and the output is free, and the fourth pass of the bench run
``stalls`` reaches that state in every lane and catches the change.
