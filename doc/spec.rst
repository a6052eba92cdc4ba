.. ============================================================================
.. spec.rst : BREDA-RFC specification
.. ============================================================================

BREDA-RFC Specification
=======================

1 Design
--------

BREDA-RFC compresses the reference blocks of an 8K encoder on their way from
the encoder cores' reconstruction output to the memory NoC. A block is one
16x16 luma block with its two 8x8 chroma blocks (4:2:0, 10 bits), 384
samples or 3,840 raw bits. Every block is stored in a fixed slot of 1,920
bits (240 bytes, 15 AXI beats), half its raw size, so a decoder can address
any block directly.

Four identical lanes code one block each. A lane codes its block two ways in
one pass: a lossless stream, and a lossy stream whose residuals lose up to
three least significant bits and whose 4x4 sub-blocks are capped at their
share of the slot. The lossless stream is stored whenever it fits the slot.
The top distributes blocks to the lanes in turn, limits the lossy step from
a map of the previous reference picture, gathers the selected streams into
AXI bursts and writes a 32-bit header for each block.

The design runs on one clock (``clk``, 943 ps) in ASAP7. The lane is
hardened once and placed four times. The ports, registers and the behaviour
at the pins are given in the interface document (BREDA-RFC Interface). This
document gives the coding rules bit-exactly, the formats, the maps, the
pipeline and the physical plan.

The coding follows the reference document, A Low Power Lossy Frame Memory
Recompression Algorithm (cited below as the reference), Sections II to IV.
Where the reference leaves a case open, or where a fixed slot needs a
different rule, this document departs from it and says so.

2 Parameters
------------

The parameters used by the rules are given in the table below.

=========================  =======  ================================================
Name                       Value    Meaning
=========================  =======  ================================================
SAMPLES_PER_CYCLE (SPC)    1        samples coded a lane cycle (1, 2 or 4)
SLOT_BITS                  1,920    slot size in bits
SUBBLOCK_BITS              80       lossy budget of a 4x4 sub-block (1,920 / 24)
K_START                    2        code order at the start of each component
K_MAX                      7        largest code order
MID                        512      prediction of the first sample of a component
=========================  =======  ================================================

The prediction mode recorded in the header is 0, 1 or 2 for SPC 1, 2 or 4.
These are the reference's modes 0, 1 and 2, which predict one, two and four
samples at a time (Section III).

SPC was planned at 2 and is set to 1 from the first synthesis (run 03), which gave
the cell counts in the table below (one lane, slow corner, clock gates
inferred, scan flops not yet swapped). One is the setting nearest the
estimate of 22,000 cells a lane. A lane then codes a block in 384 cycles,
and the four lanes take one block every 96 cycles: 4.3 Gsample/s, enough
for 8K at 60 frames a second. The latency bound from the last input sample
to the first AXI write beat becomes 384 + 24 = 408 cycles.

===  ===========  ==========  ==================
SPC  Lane cells   Registers   Block interval
===  ===========  ==========  ==================
1    20,678       6,087       96 cycles
2    24,349       7,410       48 cycles
4    36,796 (a)   10,519      48 cycles (input)
===  ===========  ==========  ==================

(a) without inferred clock gates.

The specification's goal for the block interval (bench_cycles_per_block) is
96 cycles, the interval of this setting.

The planned size of each level is the size that synthesis and layout gave
at SPC 1 (the implementation, section 2.6). A lane is about 20,100 cells at
synthesis and 22,800 as placed, with 4,000 um2 of cells, against an estimate
of 22,000. The top is about 21,000 cells at synthesis and 33,800 as placed,
with 4,670 um2 of cells, against an estimate of 14,000. Its 5,903 registers
mostly come with a hold multiplexer and an output inverter, and layout adds
about 12,800 buffers for the long nets over the spine SRAMs and the lanes and
for hold. The four lanes and the top are about 125,000 cells as placed,
against the 102,000 of the requirements. The lane outline of 80.68 x 109.08
um and the die of 246.56 x 232.47 um stay within the specification's area
goals of 8,810 um2 and 57,400 um2.

The 8K120 grade is the same RTL at SPC 2, set in its own sizing package
(``rtl/grades/8k120/rfc_params_pkg.sv``) and chosen at build time, since
the lane is hardened. A lane then codes a block in 192 cycles, the four
lanes take one block every 48 cycles (8.5 Gsample/s, enough for 8K at 120
frames a second), and the latency bound becomes 192 + 24 = 216 cycles. The
specification's goal for the block interval at this grade is 48 cycles,
and its cell ceilings are 50,000 a lane and 28,000 at the top. The grade's
lane is 24,347 cells at synthesis on a 94.77 x 109.08 um outline, and its
top is 20,992 cells on 274.752 x 232.47 um (BREDA-RFC Implementation,
section 13).

3 Coding rules
--------------

3.1 Components and order
~~~~~~~~~~~~~~~~~~~~~~~~

A block has three components, coded one after the other: luma Y (16 wide, 16
high), Cb (8 x 8) and Cr (8 x 8). ``S(y, x)`` is the source sample of a
component at row ``y`` and column ``x``, and ``R(y, x)`` its reconstruction.
In the lossless path ``R = S``. No rule reaches across components or blocks.

Within a component, samples are coded in raster order. A unit is SPC
consecutive samples of one row, starting at a column ``x0`` that is a
multiple of SPC. A unit is predicted as a whole from samples reconstructed
before it, so samples of one unit never predict each other. This is the
reference's multi-sample prediction (Section III) applied to rows, which
keeps the top-right neighbour of every sample but the last column available.

3.2 Neighbours
~~~~~~~~~~~~~~

For a sample at ``(y, x)`` in a unit that starts at ``(y, x0)``, the
neighbours are given in the table below.

====  ===================  ====================================
Name  Position             Exists when
====  ===================  ====================================
A     R(y, x0 - 1)         x0 > 0
B     R(y - 1, x)          y > 0
C     R(y - 1, x - 1)      y > 0 and x > 0
D     R(y - 1, x + 1)      y > 0 and x < W - 1
====  ===================  ====================================

A is the same for every sample of a unit, the last sample reconstructed to
the left of the unit.

3.3 Edge vectors
~~~~~~~~~~~~~~~~

For a 2x2 block with samples ``p00`` (top left), ``p01`` (top right),
``p10`` (bottom left) and ``p11`` (bottom right), the edge vector is::

    gx = (p00 + p10) - (p01 + p11)
    gy = (p00 + p01) - (p10 + p11)
    strength = |gx| + |gy|

``gx`` measures the change from left to right and ``gy`` the change from top
to bottom. The reference's formulas for ``dx`` and ``dy`` (Section II) name
samples outside the 2x2 block. This rule departs from them and keeps to the
block's own four samples, in the prediction and in the edge estimator alike.

3.4 Direction
~~~~~~~~~~~~~

The direction of a unit is chosen once for all its samples, from two 2x2
blocks of reconstructed samples:

- the left block LB, rows ``y - 1`` and ``y``, columns ``x0 - 2`` and
  ``x0 - 1``, which exists when ``y >= 1`` and ``x0 >= 2``;
- the top block TB, rows ``y - 2`` and ``y - 1``, columns ``t`` and
  ``t + 1`` with ``t = min(x0, W - 2)``, which exists when ``y >= 2``.

Where both exist, the block with the larger strength is used, and TB where
the strengths are equal. Where one exists, it is used. Where none exists,
the direction is 180.

From the chosen block's ``gx`` and ``gy``, with ``a = |gx|``, ``b = |gy|``
and ``neg`` set where ``gx`` and ``gy`` are both nonzero and of opposite
sign, the direction is found by the first rule that matches in the table
below. The ratio is ``eta = gx / gy``.

====  =========================  =========  ==============================
Rule  Condition                  Direction  Ratio in the reference
====  =========================  =========  ==============================
1     b = 0 and a = 0            180        undefined
2     b = 0                      90         infinite
3     a = 0                      180        0
4     a > 4b                     90         eta > 4 or eta < -4
5     not neg and a > 2b         67.5       2 < eta <= 4
6     not neg and 2a > b         45         0.5 < eta <= 2
7     not neg                    180        0 < eta <= 0.5
8     neg and a >= 2b            112.5      -4 <= eta <= -2
9     neg and a >= b             135        -2 < eta <= -1
10    neg and 4a >= b            157.5      -1 < eta <= -0.25
11    neg                        180        -0.25 < eta < 0
====  =========================  =========  ==============================

The reference's table (Section III, equation 7) has no row for ``eta < -4``
and none for a zero denominator. Rules 1, 2 and 4 settle those cases, so
every ratio has a direction.

3.5 Prediction
~~~~~~~~~~~~~~

The prediction ``P`` of a sample is found by the first rule that applies:

1. ``y = 0``: ``P = A`` where ``x0 > 0``, else ``P = MID``.
2. ``x0 = 0``: ``P = B``.
3. Direction 45 or 67.5 and ``x = W - 1``: ``P = B``. The reference skips
   these directions in the last column (Section III), and this rule names the
   replacement.
4. Otherwise by direction, as in the table below.

=========  ========================
Direction  P
=========  ========================
45         D
67.5       (B + D + 1) >> 1
90         B
112.5      (B + C + 1) >> 1
135        C
157.5      (A + C + 1) >> 1
180        A
=========  ========================

3.6 Lossless residual
~~~~~~~~~~~~~~~~~~~~~

The residual is ``e = S - P``, from -1023 to 1023. The coded value is
``x = |e|`` with the sign of ``e``.

3.7 Lossy residual and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lossy path predicts from its own reconstruction, so the encoder and a
decoder see the same neighbours. With step ``l`` (0 to 3) and
``h = 2^l >> 1`` (0 for ``l = 0``)::

    q = floor((S - P + h) / 2^l)
    R = min(max(P + q * 2^l, 0), 1023)

The coded value is ``x = |q|`` with the sign of ``q``. For a coded sample,
``|S - R| <= h``. The largest coded value ``XMAX(l)`` is 1023, 512, 256 and
128 for ``l`` = 0, 1, 2 and 3. The same rounding and clamp are used by the
encoder, the decoder model and the cap's length bound. The reference drops
the ``l`` least significant bits (Section II) without a rounding rule or a
range.

A sample that the cap (3.10) leaves uncoded has ``q = 0`` and ``R = P``, and
nothing is written for it.

3.8 Code words
~~~~~~~~~~~~~~

A coded value ``x`` of order ``k`` is written as three fields, most
significant bit first:

1. The quotient ``qk = x >> k``. Where ``qk < 3`` it is ``qk`` ones and a
   zero. Otherwise it is three ones, then ``v = qk - 3`` in order-0
   Exp-Golomb code: ``n = floor(log2(v + 1))`` zeros followed by ``v + 1`` in
   ``n + 1`` bits.
2. The remainder ``x mod 2^k`` in ``k`` bits.
3. Where ``x != 0``, a sign bit, 1 for a negative value.

The length is ``LEN(x, k) = (qk < 3 ? qk + 1 : 2n + 4) + k + (x != 0)``.
The table below gives examples.

=====  ===  ==========================
x      k    Code word
=====  ===  ==========================
0      0    0
1      0    10 s
3      0    1111 s
4      0    111010 s
0      2    0 00
5      2    10 01 s
=====  ===  ==========================

This follows the reference's unary/Exp-Golomb code with threshold 3
(Section IV). The reference does not give the code words, and this table
fixes them.

3.9 Adaptive order
~~~~~~~~~~~~~~~~~~

Each path keeps its own order ``k``. It is set to K_START at the first unit
of each component. After each unit in which at least one sample was coded,
with ``m`` the largest coded value of the unit:

- where ``(m >> k) >= 2`` and ``k < K_MAX``, ``k`` rises by one;
- else where ``k > 0`` and ``2m < 2^k``, ``k`` falls by one.

A unit in which nothing was coded leaves ``k`` unchanged. The reference
updates the order from the prediction direction for every sample (Section
IV). This rule departs from it to keep the update within one cycle of the
unit that it follows.

3.10 Sub-block cap (lossy path)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each component is divided into 4x4 sub-blocks, 16 in luma and 4 in each
chroma component, 24 in all. Each sub-block has a budget of SUBBLOCK_BITS,
and ``used`` counts the bits written for it. Every unit lies in one
sub-block. For a unit with the current order ``k``, the bound is ``LMAX =
LEN(XMAX(l), k)``. The first ``n`` samples of the unit are coded, where
``n`` is the largest number from 0 to SPC with ``used + n * LMAX <=
SUBBLOCK_BITS``, and the others are left uncoded. ``used`` then grows by the
lengths written. A decoder makes the same test before it reads a unit, so
it knows which samples are present.

The lossy stream is therefore never longer than 1,920 bits. The cap is the
project's own rule. The reference stores variable-length blocks in a
partition group table (Section IV), which a fixed slot does not need.

3.11 Edge estimator and step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge estimator works on the source luma samples as they arrive. For each
of the 64 2x2 groups (rows ``2i`` and ``2i + 1``, columns ``2j`` and ``2j +
1``, i and j from 0 to 7) it forms ``gx`` and ``gy`` as in 3.3, and sums::

    EX = sum of gx^2 over the 64 groups
    EY = sum of gy^2 over the 64 groups

With ``mx = |mv_x|`` and ``my = |mv_y|`` from the tag (the magnitude of
-2048 is 2048), the motion weights are ``WX = mx^2 * (mx > 8 ? 2 : 1)`` and ``WY = my^2 * (my >
8 ? 2 : 1)``, and the edge energy is::

    E = min((EX * WX + EY * WY) >> 10, 2^32 - 1)

This is the reference's estimate of the residual power (Section II), with
the sums kept to each group's own samples and the weights applied once to
the sums. The step is the number of thresholds that ``E`` reaches::

    l = (E >= T1) + (E >= T2) + (E >= T3)

where T1 to T3 are the active THRESH1 to THRESH3 registers. Where the map
limits the block (section 5), ``l = 0``. The reference derives ``l`` from a
formula with a tuned constant (Section II, Section V), and the thresholds
take its place, so the mapping can be tuned in the system.

3.12 Selection
~~~~~~~~~~~~~~

The lossless stream is selected where its length is at most SLOT_BITS, and
the lossy stream otherwise. The header (BREDA-RFC Interface, section 3.2) records the
length, the choice, the step (0 for a lossless block), the prediction mode
and the limit bit, which is the previous map's bit for the block's region as
read (section 5), whatever the stream selected and the step from the energy.

3.13 Stream layout
~~~~~~~~~~~~~~~~~~

The stream is the code words of all coded samples in coding order, with
nothing between them. Bit ``n`` of the stream is bit ``7 - n mod 8`` of byte
``n / 8`` of the slot. On a lane's ``out_data``, word ``w`` of a block
carries stream bytes ``8w`` to ``8w + 7``, byte ``8w + i`` in bits
``8i + 7:8i``. The last word is padded with zeros.

4 Addresses
-----------

For the block at column ``col`` and row ``row`` (tag fields), ``index = row
* ROW_BLOCKS + col``. The slot is at ``SLOT_BASE + 240 * index`` and the
header at ``HEADER_BASE + 4 * index``. Bursts are split at 4 KB boundaries
(BREDA-RFC Interface, section 3.1). A picture of 7680 x 4320 has 480 x 270 blocks, 31 MB of
slots and 518 KB of headers.

5 Map
-----

The map keeps one bit for each 32x32 luma region, set where any block of the
region was stored lossy. Two maps are kept, for the previous and the current
picture. With ``region_cols = (ROW_BLOCKS + 1) >> 1``, the region of a block
is ``(row >> 1) * region_cols + (col >> 1)``, stored in word ``region >> 5``
at bit ``region & 31``. An 8192 x 4320 picture needs 34,560 bits, 1,080 of
the 2,048 words.

Each word holds 32 data bits and 7 check bits of a single-error-correcting,
double-error-detecting code. Bits 31:0 of a word are the data bits, bit ``i``
for region ``32w + i`` of word ``w``, and bits 38:32 are the check bits. A single-bit error is corrected on every read.
A double-bit error reads as a word of ones, so every region of that word
limits its blocks. A read-modify-write that meets a double-bit error writes
the word back as all ones.

At a block's first beat, the previous map's bit for its region is read and
sent to the block's lane. Where it is set, the block's step is 0, the
smallest step, so a region stored lossy in one picture is stored with no
dropped bits in the next. A block stored with ``l = 0`` can still be lossy
where the cap leaves samples uncoded. When the block's header is taken, the
word of the current map that holds the block's region is read, the region's
bit is set where the block was stored lossy, and the word is written back.
Every block makes this read-modify-write, lossless blocks included. Updates
are applied one at a time in block order.

At a picture start the maps swap roles, and the new current map is cleared.
After a reset both maps are cleared in parallel before the first block is
accepted.

6 Lane front end
----------------

The front end of a lane takes a block as 48 beats, writes it into one half
of the sample SRAM, forms the block's step from its luma beats as they
arrive, and reads the block back in coding order for the coder at
SAMPLES_PER_CYCLE (SPC) samples a cycle. Every lane port is registered
inside the lane. Cycle numbers below count from the cycle in which the first
beat of a block is at the lane pins (cycle 0), with beats at full rate.

6.1 Pipeline to the pass start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers between the lane pins and the start of the pass are listed in
the table below. The edge estimator works only on odd luma rows, each odd
beat being paired with the even beat above it.

==================  =====  ==========================================================
Register            Cycle  Content
==================  =====  ==========================================================
beat port register  1      beat, first flag, motion vector, thresholds, map limit
write FIFO          2      six-sample words, four from every three beats
SRAM write pins     3      word and address, written into the macro at the end of 3
even-row pair       2      the last even row, left half and right half
stage A             2      gx and gy of four 2x2 groups (at beat 0: mv_x and mv_y)
stage B             3      squares of stage A, summed in pairs
motion weights      4      WX and WY from the stage B squares of beat 0
stage C             35     EX and EY complete after beat 31
products            36     one eight-bit digit of WX and WY times EX and EY
accumulator         39     EX * WX + EY * WY after three digits
pass start          40     pass_start, step, map limit and the first unit
==================  =====  ==========================================================

Beat 31, the last luma beat, is at the pins in cycle 31. The energy, the
threshold comparison and the map limit are formed in cycle 39 from the
accumulator, so the pass can start 9 cycles after the last luma beat at the
pins and 40 cycles after the first beat. The energy product takes 4 cycles
from the complete sums. With the two cycles of the top from its sample input
to the lane pins, the pass starts 5 cycles before the block's last beat at
the top input.

A map limit at the pins (lim_valid, lim_zero) is in the port register one
cycle later and is held for the next pass one cycle after that, so the step
is limited to 0 two cycles after lim_valid. An assertion checks this share
of the fixed timing from map read to step limit. A limit may arrive before
the block's first beat, and it must arrive no later than the last luma beat.

6.2 Sample SRAM
~~~~~~~~~~~~~~~

The sample SRAM (fakeregfile_128x64, one write and one read port on clk)
holds two blocks. Block n after a reset is written into half n mod 2, since
every block is exactly 64 words. The word layout is given in the table
below, where sample s of a block is sample i of beat b with s = 8b + i, so
that s counts the block in coding order.

==============  ========================================================
Field           Content
==============  ========================================================
address 6       half
address 5:0     word w of the block
bits 10k+9:10k  sample 6w + k, for k from 0 to 5
bits 63:60      written as zero, never read
==============  ========================================================

The write port takes one word a cycle against four words every three beats,
so a write FIFO holds the difference. After beat 3k + 2 at full rate it
holds k + 2 words, 17 after the last beat, and it drains in 17 cycles. It
is built as two banks of nine words, one for even and one for odd words, so
that two words can enter in one cycle. Both ports of the macro are
registered on both sides by the wrapper, so a read returns its word three
cycles after the request.

6.3 Reading a pass
~~~~~~~~~~~~~~~~~~

The pass reader requests words in order, ahead of the pass, into a word
buffer of four words (six at SPC = 4), and cuts units of SPC samples from
the two oldest words. Because it reads ahead, the first unit of a pass is
at the coder with pass_start, and passes follow each other with no idle
cycle. The reader never waits for the coder.

The write pointer counts the words requested for writing, modulo 256. Its
value within the half being written is that half's written-word count. The
interlock rules of the design review finding DR-01 are implemented as
follows:

- A word is requested for reading only while the read pointer differs from
  the write pointer, so only after its write was requested at least one
  cycle earlier. The macro then writes it at least one edge before it is
  read, and a read and a write never meet on one address at one edge. The
  wrapper asserts this, because the macro defines no result for that case.
- While a word is unwritten, as after a pause in the input before Cb or Cr,
  the pass stalls with unit_valid low and resumes when the word arrives.
- The writer never runs 128 words or more ahead of the read pointer, so it
  never overwrites a word that a pass still needs. The pacing below keeps
  this, and an assertion checks it.

6.4 Pacing
~~~~~~~~~~

in_ready is registered and is high when all of the following hold: the
coder shows can_start, no block of this lane is waiting for its pass, and
no pass is open or the open pass has at most 42 units left. It falls when
the next block's first beat reaches the port register, and otherwise stays
high. The figure 42 is the sum of 4 cycles from the decision to the first
beat in the port register when the top answers at once, 31 beats to the
last luma beat, and 7 cycles from there to the pass start decision. The
rules of the design review finding DR-03 follow from it:

- A lane receives a block only when its pass can start at its luma step, so
  blocks wait at the top input and not in a lane.
- When the top places the first beat at the lane pins two cycles after it
  sees in_ready high, the new pass follows the running one with no idle
  cycle. Each further cycle of the top adds one idle cycle between the
  passes.
- A pass starts when its step is formed, the previous pass has issued its
  last unit and can_start is high. can_start must stay high from the cycle
  in which it is seen until pass_start, which the coder's rule for region
  pairs gives.

6.5 Payload and header ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

out_ready and hdr_ready are registered in the lane before they reach the
coder, and the word taken from the coder is registered again at the pins.
out_valid can therefore be high in cycle t only if out_ready was high in
cycle t - 2, and a payload word is transferred in every cycle in which
out_valid is high. The same rule holds for hdr_valid and hdr_ready. The top
must take every word that it sees valid, so it offers out_ready only while
it has room for two more words than it holds.

6.6 Reset
~~~~~~~~~

The lane's rst_n is registered at the pin and once more for each group of
units (port registers, front end, coder), so every unit of a lane leaves
reset on the second edge after rst_n rises at the lane pins. in_ready is
low while the lane is in reset.

7 Lane coder
------------

The lane coder takes one unit of SPC samples a cycle in coding order and
codes it in both paths at once. Each path ends in its own bit packer. The
packers write 64-bit stream words through one shared write FIFO into the
candidate SRAM. After the last unit of a pass the slot comparison selects
one stream, the header is presented, and the selected words are read out one
a cycle. The coder never stalls its input. A new pass can start in the cycle
after the last unit of the previous one, so flush, selection and read-out of
one block overlap the next pass.

7.1 Pipeline
~~~~~~~~~~~~

Both paths have the same depth, so both packers close a pass in the same
cycle. The register stages at SPC = 2 are listed in the table below, with the
cycle in which each holds the last unit of a pass that entered in cycle 0.

=====  ===============================  ==================================================
Cycle  Registers                        Content
=====  ===============================  ==================================================
0      (input)                          ``unit_valid``, ``unit_samples``, pass start
1      unit register                    samples, component, row, column, last unit, pair,
                                        step, limit bit
2      path stage 1                     lossless: neighbours and both edge vectors.
                                        Lossy: ``T = S + h`` and the values derived from it,
                                        position flags
3      path stage 2                     lossless: direction and prediction. Lossy: the five
                                        candidates that do not use A (prediction,
                                        reconstruction, ``|q|`` and sign), top block
                                        direction and strength, left block top row sums
4      path stage 3                     lossless: residual and order. Lossy: the loop
                                        (left block direction, the two candidates that use
                                        A, order, cap, reconstruction into the history)
5      packer stage 1                   code word and length of every sample
6      packer stage 2                   the unit's code words joined, left-aligned. The
                                        pending bits take them, and full words enter the
                                        FIFO at the end of the cycle
7      stream lengths                   both lengths registered. The last partial word
                                        enters the FIFO at the end of the cycle. Slot
                                        comparison
8      selection                        stream choice and length held for the region pair
9      header, SRAM request             ``hdr_valid``. The first read is requested once
                                        the pass's last word has left the FIFO
10     SRAM wrapper input               address and enable at the macro pins
11     macro                            read data at ``rd_out``
12     SRAM wrapper output              read data register
13     output register                  ``out_valid`` with the first payload word
=====  ===============================  ==================================================

The first payload word is therefore presented 13 cycles after the last unit
where at most two words of the pass are still in the FIFO at its end, and one
cycle later for each further word. While no read-out runs, the FIFO writes a
word every cycle, so at the end of a pass it holds no more than the growth
bound of 6.4 and the flush word. The first word follows the last unit by at
most 17 cycles at SPC = 2. The header is
presented in cycle 9 and must be accepted before the first payload word can
be. The depth from the last unit to the first payload word does not depend
on SPC, except that at SPC = 4 a packer can write two words a cycle.

7.2 Lossy loop
~~~~~~~~~~~~~~

The reconstruction of a unit feeds the next unit in the next cycle: the left
neighbour A, the bottom row of the left 2x2 block, the order ``k`` and the
sub-block's bit count. Path stage 3 therefore holds the whole loop, and
everything that does not depend on the previous unit is moved to stage 2:

- the candidates of the directions 45, 67.5, 90, 112.5 and 135, each as
  prediction, reconstruction, ``|q|`` and sign;
- the direction and strength of the top 2x2 block;
- ``gx`` and ``gy`` of the left block's top row, as a difference and a sum.

Stage 2 reads its neighbours from a history of the last 33 reconstructed
samples. While the previous unit is still in stage 3, its samples are not
yet in the history, so stage 2 reads every neighbour SPC places nearer. A
row holds at least two units, so every sample of the row above that stage 2
reads was reconstructed at least two units earlier.

In stage 3 the reconstruction of a candidate needs only the low ``l`` bits of
its prediction ``P``. With ``T = S + h`` prepared in stage 1,
``R = T - ((T - P) mod 2^l)`` is the upper bits of ``T``, less one where the
low bits of ``T`` are below those of ``P``, joined to the low bits of ``P``,
then clamped. For the averaged predictions, ``q = (2T - X - Y) >> (l + 1)``
gives the quotient without forming the average first. The order, the cap
length and the sub-block count are taken from the registered ``|q|``, coded
flags and order of the previous unit.

7.3 Candidate SRAM
~~~~~~~~~~~~~~~~~~

The candidate SRAM holds two region pairs, one for the pass being coded and
one for the block being read out. Its address is given in the table below.

=====  ==================================================
Bits   Field
=====  ==================================================
7      region pair, alternating from pass to pass
6      candidate, 0 for the lossless and 1 for the lossy stream
5:0    word of the stream, 0 to 29
=====  ==================================================

The lossless packer stores words 0 to 29 only, and counts the length of its
whole stream. A lossy stream never exceeds 30 words. A word is stored with
stream byte ``8w + i`` in bits ``8i + 7:8i``, as it leaves the lane.

A region pair is busy from the start of its pass until the last word of its
block has been accepted at ``out_data``. ``can_start`` is low while the pair
of the next pass is busy, which is how a stall at the lane outputs holds the
next pass off.

7.4 Write FIFO
~~~~~~~~~~~~~~

The candidate SRAM has one port. In a cycle where the read-out requests a
word, the read is served and the FIFO waits. A read-out at full rate takes
one word a cycle, at most 30 cycles a block, and the next pass keeps
producing words meanwhile. The FIFO is sized for the worst case of design
review item DR-02. Its read-out runs at full rate from cycle 8 of the next
pass, counted from that pass's first unit, while the next pass is as dense
as the rules allow:

- The lossless stream is front-loaded at the longest codes. The longest
  code at order ``k`` is ``LEN(1023, k) = 23 - k`` bits, and a unit with
  such values raises ``k``. From K_START the longest units are therefore 42,
  40, 38, 36 and 34 bits, then 32 bits at K_MAX. The largest sums over the
  first 8, 16 and 32 units are 286, 542 and 1,054 bits, and the 30 stored
  words are complete after 60 units.
- The lossy stream spends the 320 bits of each luma sub-block row as early
  as the cap allows, at most 46 bits a unit.

A word written by the packers at the end of cycle ``i + 6`` comes from unit
``i``. Under these bounds the FIFO holds at most 22 words at SPC = 2. The
table below gives the figures for each SPC, from a cycle-by-cycle count of
the same bounds.

===  ==========  ============  ===========  ===============  =====
SPC  Worst case  Urgent level  Growth over  Pushes a cycle   Depth
                               that level
===  ==========  ============  ===========  ===============  =====
1    13          14            1            2                18
2    22          23            5            2                30
4    40          41            13           4                60
===  ==========  ============  ===========  ===============  =====

A stall at ``out_ready`` can move the read-out later in the pass, where its
reads can meet another burst. The FIFO therefore takes the SRAM port from
the read-out whenever it holds the urgent level or more. The urgent level
lies above the worst case of the full-rate read-out, so this rule never acts
there, and the read-out keeps its priority. From the urgent level the FIFO
gains at most the pushes of one cycle, and after that at most the growth
over that level: the largest excess of words written over cycles in any
window. The excess is counted with the lossless bound above from any order
and with at most two sub-block rows of lossy bits. The depth is the sum of
the three, rounded up to a multiple of the pushes a cycle.

An entry holds the 64-bit word, its region pair and its candidate. The word
address is counted at the SRAM side for each region, since the words of one
region leave the FIFO in order. The entries are split into as many banks as
pushes a cycle, and each entry has its own clock gate.

7.5 Selection and read-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

The packers register both stream lengths in the cycle after the last unit's
code words. In the next cycle the slot comparison (lossless length at most
SLOT_BITS) and the choice of length are one registered stage. An assertion
in the RTL checks that the selection of a pass is held exactly one cycle
after its lengths are registered.

Blocks leave in pass order. The header of a block is loaded once the block
before it has left, and the first read is requested once no word of the
block's region pair waits in the FIFO. At most four words are between a read
request and the port, which covers the three cycles of the SRAM wrapper and
the output register, so the read-out runs at one word a cycle while
``out_ready`` is high. Words read before the header is accepted wait in a
queue of four. ``out_last`` marks word ``ceil(length / 64) - 1``.

8 Fixed timings
---------------

The three timings that the architecture fixes are met as given in the table
below. Each bound is checked by the testbench or by an assertion in the RTL.

==========================  ============  ===========  =================================
Timing                      Bound         Design       Checked by
==========================  ============  ===========  =================================
Map read to step limit      7 cycles      7 cycles     assertions in drift_control and
                                                       rfc_lane
Last input sample to first  384 / SPC     398 cycles   testbench, every block of the
AXI write beat              + 24 (408)    (worst)      ``workload`` and ``stress`` runs
Slot comparison             1 cycle       1 cycle      assertion in select_header
==========================  ============  ===========  =================================

The map read is requested three cycles after a block's first beat is taken,
since the region's address is a pipelined product. The read, the SECDED
correction and the register at the top's lane port take six cycles to the
lane's port register, and the lane holds the limit for the pass one cycle
later.

The latency path runs, at SPC = 1, from the last beat at the top's input
through the distributor's skid buffer and the strip register (2 cycles) to
the lane, whose pass started at its luma step (section 6.1), then through
the end of the pass, the coder's pipeline to the first payload word
(section 7.1, 13 to 17 cycles), the lane's and the strip's port registers
(2 cycles), and the block writer's cut-through to W (3 cycles). At two
samples a cycle the same path measured 205 cycles against a bound of 216
(tests/spc).

9 Resets, clocking and physical plan
------------------------------------

The behaviour of ``rst_n`` and ``por_n`` at the ports, the drain of the AXI
master and the reset of the maps are given in BREDA-RFC Interface, section 5. Every
flop but those of the two reset synchronizers has a synchronous reset or
none, and every unit of both levels leaves reset on the same edge.

The floorplan, the pin plan, the power grid and the clock plan are derived
in BREDA-RFC Implementation. The spine height budget is its section 2.1 (the maps,
the burst SRAM and the AXI band in 228.0 um of a 228.15 um core), the lane
outline its section 2.2, and the insertion budget from the clock port to
every flop and SRAM clock pin (at most 595 ps) its section 5, with the
lane's published latency in section 5.2.

10 RTL freeze
-------------

The RTL of both levels is frozen at commit 79b9268. The last changes before
it were to assertions only, and left the synthesized netlists of both levels
unchanged. A later change to rtl/ or macros/ needs a reason from a sign-off
report, a design review finding or a failing test, named in its commit.

Three changes followed the freeze. Run 34 found the top's worst setup path
from the register port's active ROW_BLOCKS through the distributor's row
product (``index_low``), at +4.1 ps in one build and +43.9 ps in another, so
its slack rested on placement. The distributor now keeps its own copy of the
active row count (``block_rows``), loaded with each block's row from the
active value or, on a picture's first block, from the programmed value that
config_load activates on the same edge. The products start from registers
beside them, and the path from the register port holds one multiplexer. An
assertion (``rows_copy_active``) holds the copy equal to the active value
wherever the products use it. The bench and the equivalence check ran again
on the changed RTL (run 40).

Run 39 found that the top's side of the lane output ``out_valid`` took
559.9 ps against its 377 ps share of the period. The pin was the write
enable of the strip's word buffer and reached the enables of its 4 x 65
registers through the write-pointer decode, and ``hdr_valid`` reached the
header buffer in the same way. The strip now ends every lane output
(``out_valid``, ``out_last``, ``out_data``, ``hdr_valid`` and ``hdr_data``)
at one register each and writes the word and header buffers from these
registers a cycle later, so words and headers keep their order. Apart from
these registers, ``out_valid`` and ``hdr_valid`` feed only the registers
that drive ``out_ready`` and ``hdr_ready``, each through one multiplexer or
gate.

A word counts against the credit from the cycle it reaches the pins. The
pin register is a fifth word entry that holds its word while the buffer is
full, and ``out_ready`` is offered while at most two of the five entries
are in use, so the three words that can be on their way when it falls still
fit. Counted against one entry of four, the longer stay of each word would
slow the read-out, and the latency at four samples a cycle reached 122
cycles against its bound of 120. A header counts in the same way, pin
register included, against the two entries of before. The design's results
leave one cycle later, and the latency from the last input sample to the
first AXI write beat grew from 397 to 398 cycles (205 to 206 at two samples
a cycle, 109 to 110 at four). Two assertions were added: no word reaches
the pins while the pin register holds one (``word_stage_free``), and the
header buffer and its pin register together hold at most two headers
(``header_stage_bound``). The top-level testbench cannot fill the fifth
entry at either grade, whatever its run options, because AXI
back-pressure stops a strip only between blocks and the lane's read-out
opens each block with one unbroken run of at most four words (run 57).
The entry's hold and ``word_stage_free`` therefore rest on that credit
argument and on the spine unit bench, whose stand-in lane sends a word on
every cycle of credit and fills it. The bench, coverage, mutants and both
equivalence checks (``equiv`` and ``rtl``) ran again on the changed RTL,
in run 43 as well.

The pass reader holds an assertion (``first_unit_at_go``) that a pass
starts only while its first unit is ready in the word buffer. It states
the condition under which a surviving mutant was proved equal to the RTL
(BREDA-RFC Design Review, section 2.1), so that every bench run checks it.
It changes no logic.

The 8K120 grade placed this RTL at SPC 2 without a change. Its lane met
setup at SS on the stitched placement with +39.3 ps, and the lossy
reconstruction loop, the path that the plan expected to bind at two
samples a unit, met with +30.6 ps at global route (run 47). No retiming
was needed, and the coding rules are unchanged.

The 8K120 RTL, the sizing package ``rtl/grades/8k120/rfc_params_pkg.sv``
with the shared RTL, is frozen as the 8K60 RTL is, from commit cd7b973 on.
A change to it needs a reason from a report, a review or a failing test,
written in this section.

11 Release 2.1 (ECO 1)
----------------------

Release 2.1 changes the top by ECO 1 alone. The ECO adds one register, which
counts the write responses of SLVERR or DECERR, so that software can tell
how many bursts of a picture were lost. Release 2.0 reports such a response
only through the sticky bit STATUS.AXI_ERROR. The register is listed in the
table below. Its rules, the cycle of its event and the releases that have it
are given in the interface document (BREDA-RFC Interface, section 4.2).
Every other register and every port keeps its behaviour.

=======  ==========  ====  ==========  ====================================
Offset   Name        Type  Reset       Counts
=======  ==========  ====  ==========  ====================================
0x40     AXI_ERRORS  RC    0x00000000  responses that set STATUS.AXI_ERROR
=======  ==========  ====  ==========  ====================================

The register is added by a functional ECO on release 2.0's routed top of
each grade, as make rebuilds it. The RTL, testbench, constraints and flow
scripts of release 2.0 (commit 5e8e3a0, tag release-2.0) stay as released,
so the freeze of section 10 holds at both grades. The RTL change and the
testbench change are patches in ``eco/``, which make applies to a copy of
``rtl/`` and ``tb/``. The RTL patch touches the register port alone. It adds
a 32-bit counter beside the BLOCKS_* counters on the ungated core clock,
counting ``event_axi_error`` and cleared by a write to 0x40, and one entry
of the read multiplexer. The lanes are not changed, and each grade's ECO top
places release 2.0's lane with its abstract and published clock latency.

The ECO levels are ``breda_rfc_eco1`` (8K60) and ``breda_rfc_8k120_eco1``
(8K120). Each has the limits of its base top and its own sign-off
configuration, whose ``[frozen]`` table keeps the ports, pins and outline,
the placement of every start cell but the replaced gates of the read
multiplexer, and the clock tree but for one added leaf buffer and its sinks.
The GDS writer stores its time, so the start of each ECO is proved by a
digest of the rebuilt routed DEF, made from release 2.0's build and
committed with the ECO. The new flops join the top's scan chains, which each
grow by 8 flops, and no scan port changes.

Release 2.1 is signed off when all six levels (the lane and the top of
release 2.0 at each grade, and both ECO tops) give SIGNOFF PASS in one
``make signoff`` from a clean checkout and the project's own checks pass.
Its hand-off views give each grade's ECO top with release 2.0's lane.

12 Release 3.0
--------------

Release 3.0 is a new layout of both levels at both grades, made so that
later fixes can be made in metal alone. It changes the register port and
adds spare cells at every level. The lane RTL, the constraints, the
outlines, the floorplans and the limits are those of release 2.0, and the
tops keep the level names ``breda_rfc`` and ``breda_rfc_8k120``. The ECO 1
levels, their patches and their scripts are not part of the build. They are
kept in ``eco/eco1`` as they ran, and release 2.1 is built from its tag,
``release-2.1``.

12.1 Register port
~~~~~~~~~~~~~~~~~~

The register port is the only RTL that changes, for the reasons of design
review findings DR-30 and DR-31 (BREDA-RFC Design Review, section 1). The
registers that it gains or keeps from release 2.1 are listed in the table
below. Their rules are given in BREDA-RFC Interface, section 4.2, and every
other register keeps its behaviour.

=======  ==========  ====  ==========  ==========================================
Offset   Name        Type  Reset       Content
=======  ==========  ====  ==========  ==========================================
0x40     AXI_ERRORS  RC    0x00000000  responses that set STATUS.AXI_ERROR
0x44     REVISION    RO    0x00000030  release as two hex digits in bits 7:0
=======  ==========  ====  ==========  ==========================================

AXI_ERRORS is the counter of release 2.1, now written in the RTL. It is a
32-bit counter beside the BLOCKS_* counters on the ungated core clock,
counts ``event_axi_error`` and is cleared by an accepted write to 0x40.

The port registers each request at its pins (``request_valid``,
``request_write``, ``request_index`` and ``request_data``, 40 bits), and
the decode, the writes and the read multiplexer work from these registers
in the next cycle. Every access is acknowledged one cycle later than in
release 2.1 (BREDA-RFC Interface, section 4.1). In release 2.0 the top's
worst setup path ran from ``reg_addr`` through the read multiplexer into
``reg_rdata``, with +14.8 ps at 8K60 and +29.8 ps at 8K120 (run 60), and
two more read entries would have cost more than that margin. With the
request registered, the 500 ps port budget ends at the request registers,
and the decode and the read multiplexer get a whole cycle. The port
budgets stay as they are.

The request registers take the units' reset, which both ``rst_n`` and
``por_n`` drive, and the accept term holds both the port enable of the
reset pipeline and that reset. A request registered on or after the edge
that closes the port is therefore never accepted (BREDA-RFC Interface,
section 5.3).

Each bit of REVISION comes from a tie cell of its own in the wrapper
``revision_ties``, as the clock gates come from theirs. The cell and its
output net (``u_register_port.u_revision.g_bit[i].tie_net``) are kept, so
that synthesis keeps one net a bit and does not fold the constant into the
read multiplexer. The value 0x30 gives TIEHIx1 cells at bits 4 and 5 and
TIELOx1 cells at the other six bits. The layout places a tie of the other
value beside each of them, so that a bit can be changed in metal
(BREDA-RFC Integration, section 13.4).

12.2 Spare cells
~~~~~~~~~~~~~~~~

Every level of both grades holds spare cells, inserted after the clock
tree and before global route. They serve no function in this release and
are tied off. The RTL and the bench do not see them. Their kinds, places
and use are given in BREDA-RFC Integration, section 13.3.

12.3 Verification
~~~~~~~~~~~~~~~~~

The bench checks the acknowledge timing of every register request in
every run, reads REVISION after every reset against a value that one
define of the bench sets, and tries requests registered on the edges
around a fall of each reset (runs ``reset`` and ``por``). The AXI_ERRORS
cases of release 2.1 stay. Mutants and coverage are judged on the new RTL
at both grades. Release 3.0 is signed off when all four levels give
SIGNOFF PASS in one ``make signoff`` from a clean checkout and the
project's own checks pass, the spare check among them.

13 Warm-reset repair
--------------------

The present design is release 3.0 with one change to the top's reset
control. The release of a warm reset waits for ``rst_n``, for the drain and
for that reset's own low to have reached every unit, which is when all
three unit stages of the reset pipeline are low. A low that the first
synchronizer flop samples while an earlier reset still holds the units, or
soon after its release, therefore keeps the sample and register ports
closed until it has reset the units too. Every such low is a full reset
(BREDA-RFC Interface, section 5.2). The assertion ``outstanding_bound`` of
the AXI master compares the count of owed responses with the greatest
limit under which one of their bursts was started, since ``rst_n`` returns
the active OUTSTANDING to its reset value during a drain.

The lane RTL and layouts are release 3.0's. Both tops are laid out again
from the repaired RTL with the same constraints, floorplan and limits, and
the AXI_ERRORS counter has three spare clusters of its own (BREDA-RFC
Integration, section 13.3). REVISION still reads 0x30. Three bench tests
cover the change at both grades, as given in the table below.

=====================  ====================================================
Test                   Stimulus
=====================  ====================================================
``reset_pulse``        ``rst_n`` low for one and two cycles, idle and in
                       traffic, with a register request in each cycle from
                       the fall to six cycles after it
``reset_repeat``       ``rst_n`` low for one and two cycles, falling 1 to 14
                       cycles after the rise of an earlier warm or power-on
                       reset, with a write to SLOT_BASE_LO in each cycle
                       from the fall to six cycles after it, read back after
                       the maps' clear
``reset_outstanding``  OUTSTANDING 15 with ten bursts owed at the fall
=====================  ====================================================
