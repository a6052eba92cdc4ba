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
at the pins are given in the interface document (interface.rst). This
document gives the coding rules bit-exactly, the formats, the maps, the
pipeline and the physical plan.

The coding follows the reference document, A Low Power Lossy Frame Memory
Recompression Algorithm (cited below as the reference), Sections II to IV.
Where the reference leaves a case open, or where a fixed slot needs a
different rule, this document departs from it and says so.

2 Parameters
------------

The parameters used by the rules are given in the table below.

======================  =======  ================================================
Name                    Value    Meaning
======================  =======  ================================================
SAMPLES_PER_CYCLE (SPC) 2        samples coded a lane cycle (1, 2 or 4)
SLOT_BITS               1,920    slot size in bits
SUBBLOCK_BITS           80       lossy budget of a 4x4 sub-block (1,920 / 24)
K_START                 2        code order at the start of each component
K_MAX                   7        largest code order
MID                     512      prediction of the first sample of a component
======================  =======  ================================================

The prediction mode recorded in the header is 0, 1 or 2 for SPC 1, 2 or 4.
These are the reference's modes 0, 1 and 2, which predict one, two and four
samples at a time (Section III).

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

With ``mx = |mv_x|`` and ``my = |mv_y|`` from the tag (|-2048| = 2048), the
motion weights are ``WX = mx^2 * (mx > 8 ? 2 : 1)`` and ``WY = my^2 * (my >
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
the lossy stream otherwise. The header (interface.rst 3.2) records the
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
(interface.rst 3.1). A picture of 7680 x 4320 has 480 x 270 blocks, 31 MB of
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
