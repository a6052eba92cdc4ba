.. ============================================================================
.. interface.rst : ports, registers and behaviour seen at the pins
.. ============================================================================

BREDA-RFC Interface
===================

BREDA-RFC takes reconstructed blocks from the encoder cores on a sample
stream, codes each block to fit a fixed slot of 1,920 bits, and writes the
slot and a 32-bit header to memory through an AXI4 write master. A register
port sets the addresses and the step thresholds. Every port is synchronous
to ``clk`` except ``rst_n`` and ``por_n``. The coding rules are given in the
specification (BREDA-RFC Specification). This document gives what is seen at the ports.

1 Ports
-------

1.1 Top level (``breda_rfc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level ports are listed in the table below. Directions are seen from
BREDA-RFC.

==================  =====  =====  ==================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================
clk                 in     1      core clock, 943 ps
rst_n               in     1      warm reset, active low, asynchronous to clk
por_n               in     1      power-on reset, active low, asynchronous to clk
smp_valid           in     1      sample beat valid
smp_ready           out    1      sample beat accepted when high with smp_valid
smp_first           in     1      first beat of a block
smp_data            in     128    eight samples, sample i in bits 16i+9:16i
smp_tag             in     64     block tag, valid with smp_first
axi_awvalid         out    1      write address valid
axi_awready         in     1      write address ready
axi_awid            out    4      write ID, always AXI_CTRL.ID
axi_awaddr          out    40     byte address, 16-byte aligned
axi_awlen           out    8      beats minus one (0 to 14)
axi_awsize          out    3      always 4 (16 bytes)
axi_awburst         out    2      always 1 (INCR)
axi_awlock          out    1      always 0
axi_awcache         out    4      AXI_CTRL.CACHE
axi_awprot          out    3      AXI_CTRL.PROT
axi_awqos           out    4      always 0
axi_wvalid          out    1      write data valid
axi_wready          in     1      write data ready
axi_wdata           out    128    write data
axi_wstrb           out    16     byte strobes
axi_wlast           out    1      last beat of a burst
axi_bvalid          in     1      write response valid
axi_bready          out    1      write response ready
axi_bid             in     4      response ID (not checked)
axi_bresp           in     2      response, OKAY (0) or EXOKAY (1) pass, others are errors
reg_req             in     1      register request
reg_write           in     1      1 for a write, 0 for a read
reg_addr            in     8      byte address, bits 1:0 ignored
reg_wdata           in     32     write data
reg_ack             out    1      request completed
reg_rdata           out    32     read data, valid with reg_ack
scan_en             in     1      scan shift enable, 0 in functional mode
scan_in             in     20     scan chain inputs
scan_out            out    20     scan chain outputs
==================  =====  =====  ==================================================

1.2 Lane partition (``rfc_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane partition is instantiated four times (``u_lane0`` to ``u_lane3``).
Its ports are listed in the table below. Every port is registered inside the
lane, and the top registers each of them again on its side, so every lane
boundary path runs from a flop to a flop. ``rst_n`` of a lane is a
synchronous reset driven by the top's reset pipeline.

==================  =====  =====  ==================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================
clk                 in     1      core clock
rst_n               in     1      synchronous reset, active low
in_valid            in     1      sample beat valid, never stalled by the lane
in_first            in     1      first beat of a block
in_data             in     80     eight 10-bit samples, sample i in bits 10i+9:10i
in_mv               in     24     motion vector, x in 11:0 and y in 23:12, valid with in_first
in_ready            out    1      the lane can take the first beat of a new block
lim_valid           in     1      map limit valid, once a block
lim_zero            in     1      the block's step is limited to 0
cfg_thresh          in     96     step thresholds T1 (31:0), T2 (63:32), T3 (95:64)
out_valid           out    1      payload word valid
out_ready           in     1      payload word accepted
out_data            out    64     payload word
out_last            out    1      last payload word of a block
hdr_valid           out    1      header valid
hdr_ready           in     1      header accepted
hdr_data            out    32     block header
scan_en             in     1      scan shift enable
scan_in             in     4      scan chain inputs
scan_out            out    4      scan chain outputs
==================  =====  =====  ==================================================

A lane receives exactly 48 beats a block once it has shown ``in_ready``. The
beats can arrive with gaps. ``lim_valid`` arrives once for each block, no
later than the block's last luma beat. A lane presents its header before the
payload words of the same block, and blocks leave a lane in the order that
they entered it.

2 Sample stream
---------------

A beat is transferred on a rising edge of ``clk`` where ``smp_valid`` and
``smp_ready`` are both high. ``smp_valid``, ``smp_first``, ``smp_data`` and
``smp_tag`` must hold while ``smp_valid`` is high and ``smp_ready`` is low.
``smp_ready`` may fall at any time, and may be low for thousands of cycles at
a picture start.

A block is 48 beats. Beats 0 to 31 carry luma rows 0 to 15, two beats a row
with the left half (columns 0 to 7) first. Beats 32 to 39 carry Cb rows 0 to
7 and beats 40 to 47 carry Cr rows 0 to 7, one row a beat. In every beat,
sample i (column i, or column 8 + i in a right half) sits in bits 16i+9:16i,
and bits 16i+15:16i+10 are ignored. ``smp_first`` is high on beat 0 alone.

The tag is read on beat 0 only. Its fields are given in the table below.

==========  ======  =====================================================
Bits        Field   Meaning
==========  ======  =====================================================
8:0         col     block column in units of 16 luma samples
17:9        row     block row in units of 16 luma samples
29:18       mv_x    horizontal motion vector, signed, quarter samples
41:30       mv_y    vertical motion vector, signed, quarter samples
42          start   first block of a picture
63:43       --      reserved, ignored
==========  ======  =====================================================

Framing is kept by a beat count. A beat 0 without ``smp_first``, or a
``smp_first`` on another beat, sets STATUS.FRAMING, and the beat is taken
as the count says, so a block always has 48 beats. The count is checked as
a beat goes on from the two-beat input buffer to its lane, and the event
falls in the cycle after. While a reset holds ``smp_ready`` low,
``smp_valid`` may fall. The first beat taken after the reset is beat 0 of a
block, and that block starts a picture whatever its start bit.

Blocks are written to memory in the order that they were received. The
maximum rate is one block every 384 / SPC / 4 cycles at SPC samples a lane
cycle (PARAMS), 96 cycles at the design's SPC of 1, and never more than one
block every 48 cycles, the rate of the sample stream.

3 AXI4 write master
-------------------

3.1 Payload and header writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the block at column ``col`` and row ``row``, with ``index = row *
ROW_BLOCKS + col``, the slot address is ``SLOT_BASE + index * 240`` and the
header address is ``HEADER_BASE + index * 4``. SLOT_BASE, HEADER_BASE and
ROW_BLOCKS must keep every slot and header of a picture below 2^40. Only
the beats that hold the payload are written: ``ceil(length / 128)`` beats
of 16 bytes, from the slot address up. Bytes of the last beat that lie
beyond the payload are written as zero. A burst never crosses a 4 KB
boundary, so a slot that crosses one is written as two bursts, the first
ending at the boundary.

The payload is a bit string. Bit ``n`` of the string is stored in byte
``n / 8`` of the slot at bit position ``7 - n mod 8`` (first bit in the most
significant bit of the first byte). In a beat, byte ``m`` of the beat is in
``axi_wdata`` bits 8m+7:8m.

A header is written as a one-beat burst of 16 bytes at its 16-byte aligned
address, with ``axi_wstrb`` selecting its four bytes alone. It is written
only after every payload burst of its block has received a response. A
block whose payload got an error response still gets its header, and
STATUS.AXI_ERROR is set. Headers leave in block order.

The write ID is constant, so responses return in order. At most
AXI_CTRL.OUTSTANDING bursts (payload and header) wait for a response.
``axi_wvalid`` of a burst is never asserted before its ``axi_awvalid``.

3.2 Header format
~~~~~~~~~~~~~~~~~

The header is stored little-endian, with bits 7:0 at the header's address.
Its fields are given in the table below.

========  =========  ======================================================
Bits      Field      Meaning
========  =========  ======================================================
10:0      length     payload length in bits (1 to 1,920)
11        lossy      1 where the lossy stream was stored
13:12     step       bits dropped, l (0 for a lossless block)
15:14     mode       prediction mode, 0, 1 or 2 for 1, 2 or 4 samples a cycle
16        limited    the previous map's bit for the block's region, as read
30:17     --         zero
31        written    always 1
========  =========  ======================================================

4 Register port
---------------

4.1 Protocol
~~~~~~~~~~~~

A request is presented by raising ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, which must hold until ``reg_ack``. The port
registers all four pins on every rising edge of ``clk`` and decodes the
registered request in the next cycle. The request is accepted in that
cycle unless it has to wait (4.3 and 5), and it takes effect on the edge
that ends the accept cycle, which is also the edge that raises ``reg_ack``.
``reg_ack`` is high for exactly one cycle, and a read returns ``reg_rdata``
in that cycle. The cycles of a request that does not wait are given in the
table below, where cycle c is the first cycle in which ``reg_req`` is high.

=======  ==================================================================
Cycle    At the port
=======  ==================================================================
c        request on the pins, registered on the edge that ends the cycle
c + 1    request accepted. A write lands and read data is taken on the
         edge that ends the cycle.
c + 2    ``reg_ack`` high, ``reg_rdata`` valid for a read
=======  ==================================================================

``reg_ack`` is therefore high two cycles after the request is presented,
and never earlier. Releases before 3.0 took the request from the pins
without a register and raised ``reg_ack`` in cycle c + 1.

The pins still hold the completed request in the acknowledge cycle, so the
copy registered at the end of that cycle is dropped. ``reg_req`` may stay
high after the acknowledge cycle to present the next request, which is
then acknowledged no earlier than three cycles after the first. A request
whose address names no register reads zero, and a write to it is ignored,
but it is acknowledged.

4.2 Registers
~~~~~~~~~~~~~

The registers are listed in the table below. RW registers reset to the
value shown on ``rst_n`` or ``por_n``. Configuration registers (SLOT_BASE,
HEADER_BASE, ROW_BLOCKS, THRESH1 to THRESH3 and AXI_CTRL) are programmed
copies. The coder and the writer use active copies, which are loaded from
the programmed copies at every picture start (4.3). A read returns the
programmed copy.

=======  ===============  ====  ============  ==========================================
Offset   Name             Type  Reset         Fields
=======  ===============  ====  ============  ==========================================
0x00     ID               RO    0x42524643    constant
0x04     PARAMS           RO    see fields    3:0 samples a lane cycle, 7:4 lanes (4)
0x08     SLOT_BASE_LO     RW    0x00000000    31:4 slot base bits 31:4
0x0C     SLOT_BASE_HI     RW    0x00000000    7:0 slot base bits 39:32
0x10     HEADER_BASE_LO   RW    0x00000000    31:4 header base bits 31:4
0x14     HEADER_BASE_HI   RW    0x00000000    7:0 header base bits 39:32
0x18     ROW_BLOCKS       RW    0x000001E0    9:0 blocks a row (1 to 512)
0x1C     THRESH1          RW    0x00100000    step threshold T1
0x20     THRESH2          RW    0x00800000    step threshold T2
0x24     THRESH3          RW    0x04000000    step threshold T3
0x28     AXI_CTRL         RW    0x00000380    3:0 ID, 7:4 OUTSTANDING (1 to 15; 0 acts as 1),
                                              11:8 CACHE, 14:12 PROT
0x2C     STATUS           W1C   0x00000000    see 4.4
0x30     BLOCKS_IN        RC    0x00000000    blocks received
0x34     BLOCKS_LOSSLESS  RC    0x00000000    headers answered with lossy = 0
0x38     BLOCKS_LOSSY     RC    0x00000000    headers answered with lossy = 1
0x3C     ECC_INJECT       RW    0x00000000    5:0 first bit, 13:8 second bit, 31 arm
0x40     AXI_ERRORS       RC    0x00000000    write responses of SLVERR or DECERR
0x44     REVISION         RO    0x00000030    7:0 release, major and minor digit in hex
                                              (0x30)
=======  ===============  ====  ============  ==========================================

Bits that the table does not list read 0, and writes to them are ignored.
Offsets 0x48 to 0xFC name no register. They read 0, and writes to them are
ignored.

Counters (RC) count up and wrap at 2^32. A write of any value clears a
counter, and an event in the cycle of that write is not counted. ``rst_n``
and ``por_n`` reset every counter to 0. BLOCKS_IN counts a block when its
first beat goes on from the input buffer to its lane, which for a
picture's start block is after the wait of 4.3. BLOCKS_LOSSLESS,
BLOCKS_LOSSY and AXI_ERRORS count write responses. Every counter's event is
registered, so it falls in the cycle after the beat goes on or the
response is taken (``axi_bvalid`` and ``axi_bready`` high), and the clear
rule applies to that cycle. A header is counted whatever its response.

AXI_ERRORS counts the responses of SLVERR (2) or DECERR (3), to payload and
header bursts alike. A burst has one response and is counted once, whatever
its length, but a slot written as two bursts at a 4 KB boundary (3.1) has
two responses. The counter counts exactly the events that set
STATUS.AXI_ERROR (4.4).

The clear rule and every rule of a write or a read against an event count
from the accept cycle of 4.1, the cycle after the request is registered and
the cycle before its ``reg_ack``. The request takes effect on the edge that
ends the accept cycle. As an example, a SLVERR response is taken in cycle
t, and a write to AXI_ERRORS is accepted in the same cycle, so its request
was registered on the edge that began cycle t and its ``reg_ack`` is high
in cycle t + 1. The write clears the counter at the end of cycle t. The
response's event falls in cycle t + 1, after the write's cycle, so it is
counted, and AXI_ERRORS holds 1 after cycle t + 1. In the same way, a read accepted in cycle t + 1
returns the count from before the response of cycle t, and a read accepted
in cycle t + 2 or later includes it.

AXI_ERRORS is a register of the design from release 3.0 on, at both
grades. Release 2.1 added it to release 2.0's layout as ECO 1, with the same
rules and the acknowledge timing of the releases before 3.0. In releases
1.0, 1.1 and 2.0, offset 0x40 names no register, so it reads 0 and a write
to it is ignored.

REVISION holds the release as two hex digits, the major number in bits 7:4
and the minor number in bits 3:0, and reads 0x00000030 in release 3.0. A
write to it is ignored. Every release before 3.0, release 2.1 included, has
no register at 0x44 and reads 0 there. REVISION therefore tells the releases
apart from 3.0 on only. A value of 0 means a release before 3.0, and ID and
PARAMS read the same in every release, so software that must tell release
2.1 from the earlier ones, or a count of 0 from an absent AXI_ERRORS, needs
the release from the hand-off's records.

ECC_INJECT tests the map protection. While bit 31 is set, the next
read-modify-write of the current map inverts bits ``first`` and ``second``
(0 to 38) of the word that it writes, and bit 31 then clears. Equal bit
numbers invert one bit, and a number above 38 inverts nothing. Bits 31:0 of
a map word are its data bits and bits 38:32 its check bits.

4.3 Picture start
~~~~~~~~~~~~~~~~~

A block with the tag's start bit, and the first block after a reset, starts
a picture. Its first beat is accepted into the input buffer, with at most
one further beat, and ``smp_ready`` then stays low until all of the
following are done: every header of the earlier blocks is written and every
response is received, every map update of the earlier blocks is applied, the
map roles are swapped and the new current map is cleared. The active
configuration is then loaded, and the block goes on to its lane. The first
picture after a reset needs no swap and no clear, since both maps were just
cleared.

A configuration write that arrives while a picture start waits is
acknowledged only after the active copy is loaded, so it applies to the
next picture, and its ``reg_ack`` can come about 2,400 cycles after the
request. A configuration write that takes effect on or before the edge that
takes the start beat applies to the new picture. Registers for the next
picture may therefore be written at any time after the current picture's
first beat was accepted.

4.4 STATUS
~~~~~~~~~~

Bits 4:0 are sticky and are cleared by writing 1. A hardware event in the
cycle of the clearing write leaves the bit set. LOST survives ``rst_n`` and
is cleared only by ``por_n`` or a write.

=====  ===========  ====  ==================================================
Bit    Name         Type  Set when
=====  ===========  ====  ==================================================
0      FRAMING      W1C   a beat's smp_first disagreed with the beat count
1      AXI_ERROR    W1C   a response was SLVERR or DECERR
2      LOST         W1C   rst_n fell with a block accepted whose header
                          response was not taken by the edge that closes
                          the register port (5.2)
3      ECC_FIXED    W1C   a map read corrected a single-bit error
4      ECC_FATAL    W1C   a map read found a double-bit error
8      CLEARING     RO    a map clear is running
9      BUSY         RO    a block is accepted and its header not yet answered
=====  ===========  ====  ==================================================

A block is accepted on the edge that takes its first beat.

5 Resets
--------

5.1 Power-on reset
~~~~~~~~~~~~~~~~~~

``por_n`` must be low with the clock running for at least 8 cycles after
power-up, at the same time as the NoC's reset. It resets every flop,
including the AXI master's drain state and STATUS.LOST. Its assertion takes
effect at once in its synchronizer, and its release is synchronized to
``clk``. When ``por_n`` falls during traffic, ``smp_ready`` and ``reg_ack``
fall on the second rising edge after the fall. The top's units enter
reset on the third and the lanes on the sixth, and all of them leave it on
the same edge. A transfer can complete on the first two edges, and it is
lost with the blocks in flight.

The register port closes on the first rising edge after ``por_n`` falls.
The last register request that can be accepted was registered on the edge
before the fall, and its ``reg_ack`` rises on the first edge after it. A
request registered on the first edge after the fall, or later, is never
accepted (5.3).

5.2 Warm reset
~~~~~~~~~~~~~~

``rst_n`` resets the block while the NoC keeps running. Its assertion and
its release are both synchronized to ``clk`` by two flops, so that the
ready outputs never change between edges. ``rst_n`` has no minimum width.
Every low level that the first synchronizer flop samples is a full reset
with the timing of this section. ``smp_ready`` and ``reg_ack`` are
registered and fall on the third rising edge after ``rst_n`` falls, or on
the fourth where the fall meets the setup window of the first synchronizer
flop. A beat or a register request can therefore still complete on the
first three (or four) edges after the fall, and none completes after that
until the reset has ended. Such a transfer is taken by logic that is not
yet in reset, and it is lost with the blocks in flight. The reset then
reaches every unit of the top and of the lanes through registers of equal
depth, so all of them enter reset on the same edge, four edges after the
ready outputs fell, and leave it on the same edge.

The register port closes on the second rising edge after ``rst_n`` falls,
or on the third where the fall meets the setup window of the first
synchronizer flop. A register request registered on the first edge after
the fall can still be accepted in the next cycle, with ``reg_ack`` rising
on the second edge. A request registered on the edge that closes the port,
or later, is never accepted (5.3).

The AXI master drains before it is reset, from the fourth rising edge after
``rst_n`` falls. An asserted ``axi_awvalid`` or ``axi_wvalid`` holds with
its payload until its handshake. Every burst whose ``axi_awvalid`` has been
asserted is completed: beats that were not yet presented are sent with
``axi_wstrb`` zero and their data unchanged. Every outstanding response is
taken with ``axi_bready`` high. No new burst is started. A beat first
presented on the first four edges after the fall can still carry its
strobes. The headers of blocks not yet written are dropped. STATUS.LOST is
set where an accepted block's header response was not taken by the edge
that closes the register port.

When the drain has ended, ``rst_n`` is high again and the units are in
reset, the reset is released to all of them in the same cycle. Both maps
are then cleared in 2,048 cycles, and ``smp_ready`` rises after that. A
register request that waits at the pins through the reset, or is presented
in the first cycle after the release, is registered on the edge that ends
that cycle and acknowledged with the timing of 4.1, so its ``reg_ack`` is
high in the third cycle after the release. With the drain ended, the
release follows the rise of ``rst_n`` by at most 12 cycles, and the rise of
``por_n`` by at most 12 cycles. Where the drain ends after the rise, the
release follows the end of the drain by at most 12 cycles.

5.3 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~

The register port's request register is cleared by ``rst_n`` and by
``por_n``, on the edge on which the top's units enter reset (5.1, 5.2).
Between the edge that closes the port and that edge the register still
takes the pins, but nothing that it holds is accepted. A request registered
on or after the closing edge is therefore never accepted before the
release. Where it is still held at the pins, it is registered again after
the release and acknowledged then (5.2). It may also be withdrawn before
the release, and it then has no effect.

The outcome where two requests meet on one address or resource is given in
the table below.

===========================================  ===================================================
Case                                         Outcome
===========================================  ===================================================
register write while blocks are in flight    the programmed copy changes at once, the active
                                             copy at the next picture start
two blocks of one map word (or one region)   updates are applied one at a time in block order,
                                             so both bits are kept
picture start while blocks are in flight     the start block waits at the input until every
                                             earlier header is answered (4.3)
counter or STATUS write with an event        counter: event lost; STATUS: bit stays set
error response with a write to AXI_ERRORS    counted where the response is taken in the
                                             write's cycle or later, lost where it is taken
                                             in the cycle before (4.2)
reset in mid-traffic                         5.2; blocks without a written header are lost
register request at the fall of a reset      accepted where registered before the edge that
                                             closes the port, otherwise never accepted
                                             before the release (5.1, 5.2)
first cycle after reset                      a register request can be presented and is
                                             acknowledged in the third cycle after the
                                             release, smp_ready is low until the maps are
                                             cleared
===========================================  ===================================================
