.. ============================================================================
.. 03_sizing.rst : samples a lane cycle from the first synthesis
.. ============================================================================

Run 03: Samples a lane cycle from the first synthesis
=====================================================

The lane was synthesized alone at one, two and four samples a lane cycle
(SPC), with the same script and constraints, to set SPC nearest the
estimate of 22,000 cells a lane and 14,000 at the top. Each synthesis
reported, for example at SPC = 1 with clock gates::

    Note: [FLOW-040] 20678 cells, 6087 of them registers, area 4313.6; the clock
    of 943 ps is met with 10 ps to spare

The figures are given in the table below. Cells are counted at synthesis,
before the scan swap, at the slow corner. The top does not depend on SPC
(20,334 cells at its first synthesis, run 02).

===  ============  ============  =========  ==========  ===============
SPC  Clock gates   Lane cells    Registers  Area (um2)  Block interval
===  ============  ============  =========  ==========  ===============
1    none          21,350        6,087      4,363.7     96 cycles
1    inferred      20,678        6,087      4,313.6     96 cycles
2    none          26,502        7,410      5,175.5     48 cycles
2    inferred      24,349        7,410      4,972.9     48 cycles
4    none          36,796        10,519     6,954.7     48 cycles
===  ============  ============  =========  ==========  ===============

SPC = 1 comes nearest the estimate, at 20,678 cells a lane, or about
107,000 for four lanes and the top, against 102,000 planned. It is the
setting from here on. The four lanes then take one block every 96 cycles,
which is 8K at 60 frames a second, a rate that the requirements accept. The
specification's goal bench_cycles_per_block of at most 48 assumes two
samples a cycle, so it cannot be met at SPC = 1, and it stands in
signoff/pending with this reason.

Most of the excess at SPC = 2 lies in registers: the sample write FIFO and
the coder's packer write FIFO are built of flops, and the packer FIFO grows
with SPC (18 entries at SPC = 1, 30 at SPC = 2, 60 at SPC = 4). The
simulations at two and four samples a cycle stay in tests/spc.

Not run: placement at SPC = 1 and 4. The clock gates were inferred with a
limit of 64 registers a gate at SPC = 2 and without a limit at SPC = 1.
