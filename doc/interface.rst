.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and behaviour of both levels
.. ----------------------------------------------------------------------------

==============================================
Kunzum-ECRX interface specification
==============================================

Kunzum-ECRX receives six SLVS-EC camera ports of four lanes each, corrects the
RS(255,239) codewords of every lane with one shared decoder, and streams the
corrected payload of each port to the ISP. The block has two levels. The
partition ``ecrx_port`` serves one camera port and is placed six times
(``u_port0`` to ``u_port5``). The top ``ecrx_top`` holds the six partitions,
the shared decoder, the scheduler, the APB registers and the error counters.
All core logic runs on ``clk`` at 1.0368 GHz. The APB registers run on
``pclk`` at 100 MHz, asynchronous to ``clk``.

This document gives everything that is seen at the ports and registers. Sizes,
budgets and the floorplan are in the design plan.

1. Lane protocol
================

1.1 PHY words
-------------

Each lane delivers one 20-bit word with a one-cycle valid strobe, already
retimed into ``clk``. Words arrive every 18 cycles on average. The spacing of
two words on one lane is 17, 18 or 19 cycles, and lanes are not aligned to
each other. Bit 0 of a word is the earliest received bit, and bit 0 of word
n+1 follows bit 19 of word n. Word boundaries are unrelated to symbol
boundaries.

A symbol is a 10-bit 8b/10b code group ``abcdeifghj``, with ``a`` received
first. Code groups and running disparity follow IEEE 802.3 clause 36. In the
RTL and the reference model a code group is held as a 10-bit value with ``a``
in bit 0 and ``j`` in bit 9, and a decoded byte ``HGFEDCBA`` has ``A`` in
bit 0.

1.2 Symbol alignment and lock
-----------------------------

After reset, or while the port is disabled, a lane is unlocked. An unlocked
lane searches the last two PHY words (40 bits) for the comma sequence of
K28.5 (``abcdeif`` equal to 0011111 or 1100000) at each of the 20 bit
offsets. At the first comma found, the lane locks to that offset, and the
comma is the first symbol delivered. Where two offsets hold a comma in the
same search, the lower offset wins.

A locked lane decodes every symbol at its offset. It loses lock after
``ERR_LIMIT`` consecutive PHY words (setting ``CTRL.ERR_LIMIT``, default 4)
that each hold at least one invalid code group. A disparity error alone does
not count towards loss of lock. A comma found at another offset while locked
is ignored. Loss of lock pulses ``evt_lock_loss`` for the lane once and
returns the lane to the search. The symbols of the word that loses lock are
still delivered, and ABORT follows them.

The running disparity starts from the polarity of the comma that gave lock
(0011111 is RD-). A code group that is valid only for the other running
disparity is a disparity error. After every code group, valid or not, the
running disparity follows the disparity of its sub-blocks. An invalid code
group is a code error and decodes as byte 0x00 with no K flag, and is never
also a disparity error. The symbols decoded from the 40-bit window when a word
arrives are that word's symbols for the loss-of-lock count. Each word with a
code error pulses the lane's ``evt_code_err`` once, and each word with a
disparity error pulses ``evt_disp_err`` once.

1.3 Control codes
-----------------

The control codes used are given in the table below. Any other K code group
is an invalid code group, and counts towards loss of lock.

========  ================  ==============================================
Symbol    Name              Use
========  ================  ==============================================
K28.5     COMMA             idle filler and alignment
K28.3     DESKEW            first symbol of every packet, on all lanes
K27.7     SOP               start of packet, follows DESKEW
K29.7     EOP               end of packet, follows the last payload symbol
========  ================  ==============================================

1.4 Packets
-----------

A packet carries one image line. On every lane of the port it is the sequence
below, and the transmitter sends DESKEW on all four lanes in the same symbol
period.

==============  =========  =================================================
Field           Symbols    Content
==============  =========  =================================================
DESKEW          1          K28.3
SOP             1          K27.7
H0              1          flags: bit 0 frame start, bit 1 frame end
H1, H2          2          line number, H1 most significant
H3              1          codewords per lane N, 1 to 255
H4, H5          2          CRC of H0 to H3, H4 most significant
Payload         255 x N    N codewords of 255 symbols, symbol 0 first
EOP             1          K29.7
==============  =========  =================================================

The header CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021),
initial value 0xFFFF, no reflection and no final inversion, over H0 to H3
with the most significant bit of each byte first. A header whose CRC fails,
or whose N is 0, is a header error. The four lanes carry identical headers,
and headers with different N on different lanes are also a header error.

At least two COMMA symbols separate EOP from the next DESKEW. Outside a
packet, COMMA symbols are expected, and any data symbol is ignored. The
receiver ends the payload by count. EOP is sent but not checked. A DESKEW
that is not followed by SOP is a header error. After a header error the
lane ignores every symbol until the next DESKEW. A control code of the table
in section 1.3 inside the header or payload is counted as a code error,
though not towards loss of lock, and decodes as 0x00. A header or payload
byte with a code or disparity error is kept as decoded, so that the decoder
can correct it.

1.5 Codewords and groups
------------------------

The payload of one line is distributed over the four lanes byte by byte: line
byte 4i + L travels on lane L as its payload byte i. Each lane cuts its payload
into codewords of 239 data bytes followed by 16 parity bytes. Codeword j of a
packet (j = 0 to N - 1) on the four lanes forms group j. The transmitter pads the line with zero bytes to 956 N bytes.

The code is RS(255,239) over GF(2^8) with field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and primitive element alpha = 0x02. The
generator polynomial has the 16 consecutive roots alpha^0 to alpha^15:

    g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^15)

Symbol j of a codeword (j = 0 for the first received) is the coefficient of
x^(254 - j). The 239 data symbols are symbols 0 to 238. The 16 parity symbols
239 to 254 are the coefficients of the remainder of x^16 D(x) divided by g(x),
where D(x) holds the data symbols as coefficients of x^238 down to x^0. A camera encoder
with another first root is not compatible with this block.

1.6 Decoding rule
-----------------

The syndromes are S_i = r(alpha^i) for i = 0 to 15. The decoder solves the
key equation by the modified Euclidean algorithm and finds the error locator
sigma(x) and the error evaluator omega(x). For an error at symbol j, with
position p = 254 - j and locator X = alpha^p, sigma(X^-1) = 0 and the error
value is e = omega(z) / sigma_odd(z) at z = X^-1, where sigma_odd(x) holds the
odd-degree terms of sigma(x).

A codeword is uncorrectable when any of the following holds, and is then left
as received:

- the degree of sigma is above 8;
- the number of distinct positions p in 0 to 254 with sigma(alpha^-p) = 0
  differs from the degree of sigma;
- omega is nonzero and its degree is not below the degree of sigma.

A codeword with all syndromes zero has no errors. Otherwise every position
found is corrected by XOR with its error value.

2. Ports of ecrx_top
====================

All ports are synchronous to the clock named in the table. P is the port
index, 0 to 5, west to east. Buses are packed vectors, most significant bit
first.

==========================  =====  =====  ===================================
Port                        Dir    Clock  Function
==========================  =====  =====  ===================================
``clk``                     in     -      core clock, 964.5 ps
``rst_n``                   in     async  core reset, active low
``phy<P>_data[79:0]``       in     clk    PHY words, lane L in bits 20L+19:20L
``phy<P>_valid[3:0]``       in     clk    word strobe, bit L for lane L
``isp<P>_data[31:0]``       out    clk    stream word
``isp<P>_valid``            out    clk    stream word valid
``isp<P>_sol``              out    clk    first word of a line
``isp<P>_eol``              out    clk    last word of a line
``isp<P>_err``              out    clk    word of a group with an uncorrectable codeword
``isp<P>_drop``             out    clk    drop word, groups are missing
``isp<P>_ready``            in     clk    ISP accepts the word
``pclk``                    in     -      APB clock, 10 ns
``presetn``                 in     async  APB reset, active low
``apb_addr[11:0]``          in     pclk   byte address
``apb_sel``                 in     pclk   select
``apb_enable``              in     pclk   access phase
``apb_write``               in     pclk   write
``apb_wdata[31:0]``         in     pclk   write data
``apb_strb[3:0]``           in     pclk   write byte strobes
``apb_prot[2:0]``           in     pclk   protection, bit 0 privileged
``apb_rdata[31:0]``         out    pclk   read data
``apb_ready``               out    pclk   access complete
``apb_slverr``              out    pclk   access failed
``irq``                     out    pclk   interrupt, active high, level
``test_mode``               in     -      test mode, static
``scan_en``                 in     -      scan shift enable
``scan_in[28:0]``           in     -      scan chain inputs
``scan_out[28:0]``          out    -      scan chain outputs
==========================  =====  =====  ===================================

Scan chain 4P + C is chain C of port P (C = 0 to 3). Chains 24 to 27 are the
top's ``clk`` chains and chain 28 its ``pclk`` chain.

3. Ports of ecrx_port
=====================

The partition has no parameter and does not know its own index. Every output
is driven by a flop and every input is captured by a flop inside
``port_io`` or the unit that uses it, with the exception of ``clk``,
``test_mode`` and ``scan_en``. ``rst_n`` is the port's synchronous reset from
the top's ``reset_ctrl``.

==========================  =====  ==========================================
Port                        Dir    Function
==========================  =====  ==========================================
``clk``                     in     core clock
``rst_n``                   in     port reset, synchronous, active low
``test_mode``               in     test mode, keeps the banks idle
``scan_en``                 in     scan shift enable, clock gate test enable
``scan_in[3:0]``            in     scan chain inputs
``scan_out[3:0]``           out    scan chain outputs
``phy_data[79:0]``          in     PHY words, lane L in bits 20L+19:20L
``phy_valid[3:0]``          in     word strobes
``isp_data[31:0]``          out    stream word
``isp_valid``               out    stream word valid
``isp_sol``                 out    first word of a line
``isp_eol``                 out    last word of a line
``isp_err``                 out    group with an uncorrectable codeword
``isp_drop``                out    drop word
``isp_ready``               in     ISP accepts the word
``cw_ready[3:0]``           out    codeword of lane L is in its bank
``cw_slot[7:0]``            out    slot of lane L in bits 2L+1:2L
``rd_start``                in     read grant
``rd_lane[1:0]``            in     lane of the grant
``rd_slot[1:0]``            in     slot of the grant
``rd_valid``                out    read stream word valid
``rd_data[31:0]``           out    read stream word
``fix_valid``               in     correction message for this port
``fix_last``                in     last message of the codeword
``fix_uncorrectable``       in     codeword is uncorrectable
``fix_lane[1:0]``           in     lane of the codeword
``fix_slot[1:0]``           in     slot of the codeword
``fix_word[5:0]``           in     word to correct
``fix_mask[31:0]``          in     XOR mask of the word
``evt_code_err[3:0]``       out    code error on lane L, one pulse each
``evt_disp_err[3:0]``       out    disparity error on lane L
``evt_lock_loss[3:0]``      out    lane L lost lock
``evt_hdr_err``             out    packet lost to a header error
``evt_skew_err``            out    lanes misaligned at the deskew
``evt_drop``                out    one group lost
``cfg_enable``              in     port enabled, static while running
``cfg_err_limit[2:0]``      in     words with invalid code groups before
                                   loss of lock
==========================  =====  ==========================================

4. Partition behaviour
======================

4.1 Lane front end
------------------

Each lane has ``lane_align``, two ``dec_8b10b``, ``lane_header`` and
``lane_deskew``, in that order. While ``cfg_enable`` is 0, PHY words are
ignored, every lane is unlocked and no packet is started. A value of 0 in
``cfg_err_limit`` counts as 1.

``lane_header`` follows the framing of section 1.4 and pushes the entries of
the table below into the lane's deskew FIFO. It pushes nothing outside a
packet.

========  ===============  ================================================
Entry     Byte             Pushed
========  ===============  ================================================
DESKEW    -                at each DESKEW symbol
HEADER    N                after H5, when the header passes
BAD       -                after H5 (or after the symbol that follows
                           DESKEW, if it is not SOP) when the header fails
DATA      payload byte     for each of the 255 N payload symbols
ABORT     -                when the lane loses lock inside a packet
========  ===============  ================================================

A header error pulses ``evt_hdr_err`` once for the port, even when several
lanes fail.

4.2 Deskew
----------

Each lane's deskew FIFO holds 32 entries. The reader removes entries from
all four FIFOs together, one set a cycle, only when all four are non-empty.
It first discards, lane by lane, every entry that is not DESKEW. When all
four heads are DESKEW, they are removed together, and the packet begins.
Then the heads must be HEADER on all four lanes with equal N, or the packet
is lost to a header error. An ABORT in place of the header set is a header
error. Then 255 N sets of DATA entries follow.

The port aborts the packet when a head shows ABORT, when the four heads are
not all DATA inside the payload, or on a skew error. A skew error is a FIFO
holding 24 or more entries while another is empty. It pulses
``evt_skew_err`` once, empties all four FIFOs and returns the reader to the
search for DESKEW. A skew error before the header set has been read loses
the packet as a header error does (section 4.6), but pulses only
``evt_skew_err``. An entry pushed in the cycle of the flush is kept. The FIFOs therefore absorb at least 20 symbols of skew at
the deskew code plus the PHY spacing jitter.

4.3 Banks and slots
-------------------

Bank L holds lane L. Slot s (0 to 3) is words 64s to 64s+63 of every bank.
Symbol j of a codeword is byte j mod 4 of word 64s + j/4, and byte 3 of word
64s + 63 is a pad written as 0. The four codewords of a group share one slot
number. Each slot moves through the states below.

===========  ===============================================================
State        Meaning
===========  ===============================================================
free         unused
filling      the group's bytes are being written
ready        all four codewords are in their banks, waiting for the decoder
corrected    every codeword of the group has its final status
reading      the group is being read out to the ISP
===========  ===============================================================

Each codeword of a ready group is also ready, decoding (after its
``rd_start``) or done (after its last correction is written).

Slots are taken in ring order 0, 1, 2, 3, 0 and so on. At the first DATA set
of each group, the next slot in the ring is taken if it is free. If it is
not, the group is lost: its bytes are not written, ``evt_drop`` pulses once
and the group is added to the pending drop record (section 4.6).

When the last word of all four codewords has been written into the banks,
the slot becomes ready and ``cw_ready[3:0]`` pulse together for one cycle
with all four fields of ``cw_slot`` equal to the slot. No ``cw_ready`` is
raised for a group that does not complete.

A group whose packet is aborted before its last DATA set has left the FIFOs
is lost. Its slot
returns to free at once, and the ring pointer steps back, so the next group
takes the same slot. The drop record that the group carried returns to the
pending record, with the group added. ``evt_drop`` pulses once. The words already written
stay in the bank and are overwritten later.

Each lane has a write buffer of four words in ``cw_assemble``. A word is
written into the bank in a cycle that the bank arbiter gives to the lane.

4.4 Bank arbiter
----------------

Each ``bank_ctrl`` serves one single-port bank. A bank access takes one
cycle, and the read data come back in the next cycle. The requests are served
in the fixed order of priority below.

=========  ==================================================================
Priority   Request
=========  ==================================================================
1          read stream to the decoder (64 consecutive reads, never cut)
2          correction read-modify-write (read, then write the XOR)
3          lane write from the write buffer
4          ISP read
=========  ==================================================================

A read-modify-write whose read has been done holds its write while a read
stream of the same bank runs. The write buffer never overflows at line rate,
because at most three words arrive during one 64-cycle stream. Corrections
never meet a read stream of their own bank in normal operation, because one
lane's codewords are at least 2,167 cycles apart (255 symbols at 17 cycles a
word) and a codeword is done within 260 cycles of its first read.

4.5 Read stream and corrections
-------------------------------

``rd_start`` with ``rd_lane`` and ``rd_slot`` grants the read of one
codeword. It is honoured only when that codeword is ready, and it then
becomes decoding. Otherwise it is ignored and no stream is sent. If
``rd_start`` is high at the partition's input in cycle t, ``rd_valid`` is
high in cycles t+5 to t+68, with word w of the codeword in ``rd_data`` in
cycle t+5+w. Unless the port's reset cuts it, ``rd_valid`` is never high
for fewer or more than 64 consecutive cycles.

A correction message is taken in every cycle with ``fix_valid`` high. It is
honoured only when the codeword named by ``fix_lane`` and ``fix_slot`` is
decoding, and ignored otherwise. At most one message arrives every two
cycles. A message with a nonzero ``fix_mask`` XORs the mask into word
``fix_word`` of the slot by a read-modify-write. Each bank queues up to four
messages. A message with
``fix_last`` ends the codeword, which becomes done once every
read-modify-write of the codeword is written. A message with a zero mask
needs no bank access, and retires in order behind the corrections queued
before it. ``fix_uncorrectable`` marks the
codeword uncorrectable, and its mask is 0. When all four codewords of a
group are done, the slot becomes corrected.

From the bank cycle of the first read of a codeword to the bank cycle of
the write of its last correction (or the retirement of a last message with
a zero mask), at most 260 cycles pass. An assertion in the partition checks
it.

4.6 ISP stream
--------------

``isp_stream`` reads corrected groups in ring order, which is the order of
arrival. A group is sent as 239 words, read from bank words 0 to 59 of its
slot. Word i holds byte i of codeword
lane 0 in bits 7:0, lane 1 in bits 15:8, lane 2 in bits 23:16 and lane 3 in
bits 31:24. ``isp_sol`` is set on word 0 of group 0 of a line, and
``isp_eol`` on word 238 of group N - 1. ``isp_err`` is set on all 239 words
of a group in which any codeword is uncorrectable. The slot becomes reading
at its first bank read and free after its last bank read.

The stream follows valid/ready rules: a word is transferred in a cycle in
which ``isp_valid`` and ``isp_ready`` are both high. Once ``isp_valid`` is
high, it and the word stay unchanged until the transfer. ``isp_ready``
enables the output flops directly, and is registered for the logic behind
them. A one-word skid buffer takes the word in flight.

Lost groups are reported in order by a drop word: ``isp_drop`` high,
``isp_data[15:0]`` the number of groups missing (saturating at 65,535),
``isp_data[31:16]`` zero, and ``isp_err`` low. ``isp_sol`` is set on the drop
word if a missing group was the first of its line, and ``isp_eol`` if one
was the last. This keeps the line marks that the ISP counts on. A packet
lost to a header error adds no group to the count but sets both marks.
When a packet is aborted, the groups that never started are counted in the
drop word, and ``isp_eol`` is set.

Losses collect in a pending drop record. When a group takes a slot, the
record moves with it and is sent just before the group's words. When the
stream has nothing to send and no slot is filling, ready or corrected ahead
of the record, it is sent at once. A drop word therefore never waits for a
later line, and never overtakes a group that arrived before the loss.

4.7 Port reset
--------------

The partition takes ``rst_n`` into a flop first, so every effect of the
reset starts and ends one cycle after ``rst_n`` changes. While the port is
in reset, ``isp_valid``, ``rd_valid`` and ``cw_ready`` are low,
all events are low, PHY words are ignored and no message is taken. The reset
returns every slot to free, every lane to unlocked and empties the FIFOs and
the drop record. After the reset, both ring pointers are at slot 0, a packet
can start at the next DESKEW on all lanes, and a grant or correction for a
slot that is not in the right state is ignored (section 4.5). Groups lost to
the reset are not reported in any drop word.

4.8 Test mode
-------------

While ``test_mode`` is 1, the banks are neither read nor written, and the
clock gates follow ``scan_en``. Scan outputs are tied low in the RTL, and
the chains are stitched in the flow.

5. Top behaviour
================

5.1 Boundary timing
-------------------

Every partition output is captured by a flop at the top, and every partition
input is driven by a flop at the top. A crossing of the top therefore costs
one cycle each way. The PHY and ISP ports of the top connect to the
partitions through buffers only.

5.2 Scheduler
-------------

``cw_scheduler`` queues one entry for each ``cw_ready`` bit, with its port,
lane, slot and cycle of arrival. A lane has at most one queued codeword at
the specified line rate, because it delivers a codeword at most every 2,167
cycles and the queue is emptied within 23 x 64 = 1,472 cycles. An assertion
checks it.

The scheduler grants the oldest queued codeword. Its choice is pipelined,
so a codeword that arrives into an empty queue is granted about five cycles
later. Among codewords that arrived in the same cycle, each grant takes the
next port in round-robin order after the port of the previous grant, and
that port's lowest queued lane, so the ports alternate codeword by codeword.
Grants are at least 64 cycles apart, so that the read streams reach the
decoder back to back and never overlap. With codewords waiting, grants are exactly 64
cycles apart, which is the decoder interval ceil(255/S) at S = 4.

The decoder takes each stream by count, 64 words from the cycle at which the
granted port's first word reaches the top's input flops, six cycles after
the top's ``rd_start`` flop is set. Streams of
different ports therefore never meet at the syndrome input, even when a port
is reset during its stream.

5.3 Decoder and correction bus
------------------------------

The decoder follows section 1.6, four symbols a cycle. For each codeword it
sends zero or more correction messages and then one message with
``fix_last``. A message carries the word index and a 32-bit XOR mask, in
which byte k corrects symbol 4w + k. No word of a codeword gets two messages.
An uncorrectable codeword gets one message with ``fix_uncorrectable`` and a
zero mask, and a clean one gets one message with a zero mask. Corrections
are held in a release buffer of two halves of eight entries until the scan
has ended, so that two heavily corrected codewords in a row lose nothing.

The correction bus is shared by the six partitions, and each has its own
``fix_valid``. At most one message is sent every two cycles, which is the
rate at which a bank can do read-modify-writes.

From the cycle of the last word at the decoder's input to the cycle of the
codeword's last message, at most 184 cycles pass. With the five-cycle read
latency of the partition and one flop each way at the top, every codeword is
done within 260 cycles of its first bank read.

5.4 Port reset
--------------

A port is held in reset while ``CTRL.PORT_RST`` for it is 1 or ``rst_n`` is
asserted. The scheduler ignores the port's ``cw_ready`` while it is in
reset, so a pulse still in the top's boundary flop when the reset starts is
never queued. Its queued codewords are dropped at once, and the decoder sends no
further message for its codewords in flight, though a cut stream still runs
to its count. When ``CTRL.PORT_RST`` returns to 0, the port's reset is
released only when no granted codeword of the port is still in the decoder.
This takes at most 260 cycles. ``STATUS.PORT_IN_RESET`` shows the state.

6. Registers
============

6.1 Map
-------

The APB slave decodes ``apb_addr[11:0]`` as byte addresses of 32-bit
registers. The registers are listed below. The domain column gives the
clock of the register's storage.

=========  ===================  ======  ======  ================================
Offset     Register             Access  Domain  Reset value
=========  ===================  ======  ======  ================================
0x000      ID                   RO      pclk    0x4543_5258
0x008      CTRL                 RW      clk     0x0004_0000
0x00C      STATUS               RO      pclk    see below
0x010      IRQ_STATUS           W1C     pclk    0
0x014      IRQ_ENABLE           RW      pclk    0
0x018      SNAPSHOT             WO      clk     reads 0
0x100      COUNT                RO      clk     0, 48 registers
=========  ===================  ======  ======  ================================

The fields of CTRL are given in the table below. CTRL is reset by ``rst_n``
only. A read returns the settings in use.

=======  ==========  ==========================================================
Bits     Field       Function
=======  ==========  ==========================================================
5:0      PORT_EN     port P enabled (bit P); may be set at any time, and
                     cleared only while the port's PORT_RST is 1
13:8     PORT_RST    port P held in reset (bit 8+P)
18:16    ERR_LIMIT   words with invalid code groups before loss of lock, 0
                     reads as 0 and acts as 1
=======  ==========  ==========================================================

The fields of STATUS are given in the table below.

=======  =============  ======================================================
Bits     Field          Function
=======  =============  ======================================================
5:0      PORT_IN_RESET  port P is in reset, synchronized to ``pclk``
8        CORE_READY     the ``clk`` domain is out of reset
9        BUSY           a request to the ``clk`` domain is outstanding
=======  =============  ======================================================

IRQ_STATUS and IRQ_ENABLE share the layout in the table below, with one bit
for each port P.

=======  ==========  ==========================================================
Bits     Field       Event
=======  ==========  ==========================================================
5:0      UNCORR      an uncorrectable codeword
11:6     DROP        a group lost after its first DATA set
17:12    LOCK        a lane lost lock
23:18    HDR         a packet lost to a header error
29:24    SKEW        a skew error
=======  ==========  ==========================================================

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. It is
driven by a flop in the ``pclk`` domain.

SNAPSHOT has two bits. Writing 1 to bit 0 copies all 48 counters into the
COUNT registers. Writing 1 to bits 0 and 1 also clears the counters in the
same cycle.

COUNT of port P, counter k, is at offset 0x100 + 0x20 P + 4 k. It holds the
16-bit value of the last snapshot in bits 15:0. The counters are listed in
the table below. Each saturates at 0xFFFF.

===  ==============  ===========================================================
k    Counter         Increment
===  ==============  ===========================================================
0    CODE_ERR        by the number of lanes with a code error in the cycle
1    DISP_ERR        by the number of lanes with a disparity error in the cycle
2    LOCK_LOSS       by the number of lanes that lost lock in the cycle
3    HDR_ERR         by one per packet lost to a header error
4    SKEW_ERR        by one per skew error
5    GROUP_DROP      by one per group lost after its first DATA set
6    CW_CORRECTED    by one per codeword with at least one corrected symbol
7    CW_UNCORR       by one per uncorrectable codeword
===  ==============  ===========================================================

6.2 Access rules
----------------

Accesses follow APB with wait states. Registers in the ``pclk`` domain
complete without wait states. The rules below decide the outcome of every
other access.

- Reserved bits read 0 and ignore writes.
- A write changes only the bytes whose ``apb_strb`` bit is set. SNAPSHOT
  acts only when bit 0 and ``apb_strb[0]`` are both 1.
- An address whose bits 1:0 are not zero is not in the map. Every read that
  ends with ``apb_slverr`` returns 0.
- A write to ID, STATUS or COUNT, and any access to an offset that is not in
  the map, completes with ``apb_slverr`` and changes nothing. Unmapped reads
  return 0.
- A write with ``apb_prot[0]`` equal to 0 (unprivileged) completes with
  ``apb_slverr`` and changes nothing. Reads are allowed at any privilege.
  Bits 1 and 2 of ``apb_prot`` are not used.
- An access to CTRL, SNAPSHOT or COUNT while STATUS.CORE_READY is 0 completes
  with ``apb_slverr`` in its first access cycle and changes nothing.
- A write to CTRL or SNAPSHOT is passed to the ``clk`` domain by a four-phase
  request and acknowledge, both idle at 0. The access completes when the
  acknowledge arrives, which is after the ``clk`` domain has applied it. If
  the ``clk`` domain enters reset meanwhile, the access completes as section
  8 gives.
- Reads of CTRL and COUNT return ``clk``-domain values directly. They are
  stable, because they change only under a request that the APB side is not
  making at the time, or under ``rst_n``.

6.3 Events
----------

Interrupt events cross from ``clk`` to ``pclk`` as a 30-bit vector by a
four-phase request and acknowledge, both idle at 0. Events that arrive while
a transfer is in progress collect and go with the next transfer. The
``pclk`` side sets the IRQ_STATUS bits of each transfer when it sees the
request rise. A reset of either side alone cannot create an event, because
each side returns its own level to 0 and acts only on the other side's
rising level.

7. Resets
=========

``rst_n`` and ``presetn`` are asserted asynchronously and released through
synchronizers. Every assertion of ``rst_n`` lasts at least 52 ``clk``
cycles, with both clocks running. The table below gives what each reset does
alone.

==============  ============================================================
Reset           Effect
==============  ============================================================
``rst_n``       Every ``clk``-domain flop is reset: partitions, decoder,
                scheduler, counters, COUNT and CTRL. IRQ_STATUS,
                IRQ_ENABLE and ``irq`` keep their values. Accesses to CTRL,
                SNAPSHOT and COUNT complete with ``apb_slverr`` until
                STATUS.CORE_READY is 1 again. Events in flight may be lost.
                No false event is recorded.
``presetn``     Every ``pclk``-domain flop is reset: IRQ_STATUS, IRQ_ENABLE
                and ``irq`` are cleared and the handshakes return to idle.
                CTRL, the counters and the traffic of all ports are not
                affected. An event in flight may be recorded after the
                release. No false event is recorded and no setting is
                loaded.
port reset      The port's partition is reset (section 4.7), its queued
                codewords dropped and its decoder results discarded. The
                other ports keep running bit-exact. The port's counters keep
                their values.
==============  ============================================================

An access whose setup phase is in the ``pclk`` cycle in which ``presetn``
rises completes normally after two wait states, and one a cycle later after
one. A lane word and a grant in the first cycle after a port's reset is
released are handled as in normal operation.

8. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================  ============================================
Requests                           Outcome
=================================  ============================================
read stream, correction, lane      fixed priority in that order (section 4.4)
write and ISP read on one bank
codewords ready in one cycle       each grant takes the next port in
                                   round-robin order after the port of the
                                   previous grant, and that port's lowest
                                   queued lane, so the ports alternate
                                   codeword by codeword (section 5.2)
correction and ISP read of one     cannot meet: a group is read only when
group                              corrected
snapshot and counter increment     the snapshot takes the value before the
in one cycle                       increment; with clear, the counter then
                                   holds that increment, so no event is lost
IRQ_STATUS write 1 and a new       the bit stays set
event in one cycle
grant and the port's reset in one  no stream is sent, the decoder runs by
cycle                              count and discards the result
loss of a group and sending of     the loss goes into the next drop word
the drop record in one cycle
sending of the drop record and a   the record is sent, and the group carries
group taking a slot in one cycle   none
APB access and ``rst_n``           slverr, nothing changed, once
                                   STATUS.CORE_READY has fallen; an access
                                   that begins earlier may complete
                                   normally (section 6.2)
APB access and ``presetn``         the access is abandoned with the reset,
                                   though a CTRL or SNAPSHOT write whose
                                   request is already raised may still be
                                   applied
APB access and a port reset        completes normally, the port's counters
                                   keep counting nothing while it is reset
=================================  ============================================
