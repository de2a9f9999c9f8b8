.. ----------------------------------------------------------------------------
.. plan.rst    Design plan: rates, budgets, floorplan, clocks, power
.. ----------------------------------------------------------------------------

=================================
Kunzum-ECRX design plan
=================================

Kunzum-ECRX is the camera front end of a surround-view vision SoC. It
receives six SLVS-EC ports of four lanes each at 1.152 Gb/s, corrects every
lane's RS(255,239) codewords in one shared decoder, and streams the
corrected payload of each port to the ISP over a 32-bit valid/ready stream.
The block is built in ASAP7 for AEC-Q100 Grade 1 with a 15-year mission
profile, and closes at 1.0368 GHz at the slow corner with aging derates.

The block has two levels. ``ecrx_port`` serves one camera port, is hardened
once and is placed six times. ``ecrx_top`` holds the six partitions, the
decoder, the scheduler, the APB registers and the error counters. Ports,
registers and behaviour are given in the interface specification. This plan
derives the rates, sizes and budgets behind them.

1. Rates and sizes
==================

The core clock ``clk`` runs at 18 times the PHY word clock of 57.6 MHz,
which gives 1.0368 GHz and a period of 964.5 ps. The rates that set the sizes
follow from it and are derived in the table below.

==============================  ===================  ==========================
Quantity                        Value                Derivation
==============================  ===================  ==========================
Lane symbol rate                115.2 Msymbol/s      1.152 Gb/s over 10 bits
PHY words per lane              1 every 18 cycles    2 symbols per word
Bytes per lane                  1 every 9 cycles
Codeword period per lane        2,295 cycles         255 bytes at 9 cycles
Shortest codeword period        2,167 cycles         255 bytes at 8.5 cycles,
                                                     PHY spacing of 17
Aggregate codeword rate         1 every 95.6 cycles  24 lanes
Decoder symbols per cycle S     4                    section 3.1
Decoder interval                64 cycles            ceil(255/S)
Decoder load                    67%                  64 / 95.6
Payload per port                0.417 byte a cycle   4 lanes, 239 of 255 bytes
ISP stream capacity             4 bytes a cycle      32-bit valid/ready
Bank accesses per codeword      208 at most          64 + 64 + 16 + 64
Bank occupancy                  9.1%                 208 / 2,295
==============================  ===================  ==========================

Each packet adds eleven symbols of framing (DESKEW, SOP, six header symbols,
EOP and two commas), so the codeword period in traffic is never shorter than
the figures above.

2. Partition
============

2.1 Units
---------

The partition's units are listed in data-flow order in the table below.

================  =====  ======================================================
Unit              Count  Function
================  =====  ======================================================
``lane_align``    4      comma search over two PHY words, lock, loss of lock
``dec_8b10b``     8      two symbols per lane per word, code and disparity
``lane_header``   4      framing, header CRC, deskew FIFO entries
``lane_deskew``   4      32-entry FIFO per lane, common reader
``cw_assemble``   4      bytes into 32-bit words, four-word write buffer
``slot_ctrl``     1      group slots, ring order, codeword ready, drop record
``bank_ctrl``     4      single-port arbitration, correction read-modify-write
``sram_256x32``   4      wrapper of ``fakeram7_256x32``
``isp_stream``    1      corrected groups in line order, drop words, skid
                         buffer
``port_io``       1      boundary flops towards the top
================  =====  ======================================================

2.2 Write buffer
----------------

A lane word (four bytes) arrives every 36 cycles, or every 34 at a PHY
spacing of 17. A decoder read stream holds the bank for 64 cycles, during
which at most two words arrive. With one word waiting when the stream starts
and one being assembled, four words of buffer are enough. Corrections outrank
lane writes but never meet a stream of their own bank, and take at most 16
accesses per codeword.

2.3 Slot budget
---------------

If all 24 lanes finish a codeword in the same cycle, the last is granted
after 23 x 64 = 1,472 cycles and is done 260 cycles later, at cycle 1,732.
That is before the same lane finishes its next codeword, at cycle 2,167 at
the shortest spacing. So at most one group per port waits for the decoder,
and four group slots cover one filling, one waiting or decoding, one
streaming to the ISP and one spare.

Group k must leave its slot before group k+4 starts, 3 x 2,295 = 6,885
cycles after group k completed. The ISP stream reads one bank word of each
lane at a time and sends its four words before it fetches the next, so a
group of 239 words takes 534 cycles to read out with the ISP always ready
and no other request on the banks (bench run ``workload``). Lane writes,
corrections and read streams outrank ISP reads (interface specification,
section 4.4), and a fetch waits for the last of its four banks, so each bank
cycle given to another request delays the read-out by one cycle at most.
Until group k+4 starts, each bank serves at most two read streams of later
groups (k+1 and k+2) of 64 cycles, each with at most eight read-modify-writes
of two cycles, and in a read-out of R cycles at most R/34 + 4 lane writes
(a four-symbol word every 34 cycles at the shortest spacing, and the four
words of the write buffer). The longest read-out that the priorities allow
is therefore R = 534 + 4 (2 x 80 + R/34 + 4), or 1,349 cycles, and the ISP
can stall for 6,885 - 1,732 - 1,349 = 3,804 cycles before a group is lost,
or 3,420 cycles at the shortest spacing. A stream that fetched ahead would
take 239 cycles with no other request on the banks.

2.4 Deskew
----------

The deskew FIFOs hold 32 entries. A skew error is declared when one FIFO
holds 24 entries while another is empty. Between the arrival of two words
on two lanes there can be up to two symbols of PHY jitter (spacings of 17
and 19 cycles), so at least 20 symbols of lane skew at the deskew code are
absorbed without error.

3. Top
======

3.1 Choice of S
---------------

S is the decoder's only sizing parameter. It changes the syndrome and
Chien/Forney units and not the key-equation array. At S = 3 the read stream
and the scan take 85 cycles each, which leaves 260 - 201 = 59 cycles for the
key-equation array. The array of the reference paper takes 10t + 8 = 88
cycles, so S = 3 misses the 260-cycle bound by 29 cycles. S = 4 is built.
The decoder interval is 64 cycles, within the specification's goal of 85.

3.2 Latency budget
------------------

The latency from a codeword's first bank read to its last correction written
must stay within 260 cycles without contention. The budget at S = 4 is given
in the table below.

=====================================================  ========
Stage                                                  Cycles
=====================================================  ========
Read stream of 64 words and the boundary flops         67
Syndrome completion and hand-off                       2
Key-equation array and serial-to-parallel conversion   96 at most
Chien/Forney scan and pipeline                         70
Return path and 8 read-modify-writes (16 accesses)     20
Total                                                  255
=====================================================  ========

The decoder's own share, from the last word at its input to its last
message, is held to 184 cycles. An assertion in the partition checks every
codeword against 260 cycles.

3.3 Key-equation array
----------------------

The array has 2t = 16 elements on serial R, Q, L and U lines. Each element
holds four two-stage GF(2^8) multipliers and does its degree compare and its
swap select in one cycle. The combination b R + a Q is the same with or
without a swap, so only the two delayed lines are exchanged, and the select
fans out to 16 mux bits rather than the 32 of the reference paper. Each line
is sent top coefficient first at a tracked degree, with deg L = 16 - deg Q
and deg U = 16 - deg R, which lines up any shift without a variable delay.
The array always runs 16 iterations and passes the polynomials unchanged
once the degree of R is below t. It ends with deg R at most 7 and deg sigma
at most 8, so the rule on a degree of sigma above 8 can never fire in the
hardware, and the reference model agrees on every case of nine or more
errors tested. An element takes the next codeword 20 cycles (2t + 4) after
the previous one, well within the decoder interval. The array's latency from
syndromes to sigma and omega is 58 cycles, against the 96 of the budget.

4. Boundary budgets
===================

Every boundary signal between the partitions and the top is driven by a flop
and captured by a flop, so a crossing costs one period and nothing else. The
top's port budgets are the specification's and are given in the table below.
They count from the mean clock arrival at the registers.

=====================  ============  ==========================================
Ports                  Delay         Mode
=====================  ============  ==========================================
``phy*``               390 ps in     func
``isp*`` outputs       480 ps out    func
``isp*_ready``         480 ps in     func
``apb_*``              4.0 ns both   func
``irq``                4.0 ns out    func
=====================  ============  ==========================================

The partition's own budgets are derived from the top floorplan and are not
locked. The PHY lanes travel from the south pins through the 5 um strip of
lane buffers to the partition, and the ISP streams travel north over the
decoder band on M7, about 130 um at most. The partition's budgets are given
in the table below.

============================  ============  ==================================
Ports                         Delay         Reason
============================  ============  ==================================
``phy_*``                     450 ps in     390 ps and 60 ps of strip buffers
``isp_*`` outputs             650 ps out    480 ps and 170 ps of M7 route
``isp_ready``                 650 ps in     as the outputs
other registered ports        579 ps        60% of the period outside
============================  ============  ==================================

``isp_ready`` is the one input that reaches a clock-gate enable, the skid
gate of ``port_io``, and the gate sees the clock earlier than the registers
whose mean arrival the budget counts from. The partition's own timing holds
the gate's check inside the 650 ps. The partition's timing view gave the top
41 ps more slack on this pin than flat timing of both netlists found, so
the top's flow times ``isp*_ready`` at 540 ps rather than 480 ps, and flat
timing judges the whole path.

In the shift mode the ports other than ``scan_en`` take 60% of the 10 ns
cycle outside. ``scan_en`` reaches every scan flop of both levels within the
same cycle, so its budget is split between the chip, the top's tree and the
partition's tree as given in the table below. The flow times the top's share
to the partitions' ``scan_en`` pins, and flat timing checks the whole path.

====================================  ==========  ===========================
Part of the ``scan_en`` path          Budget      Held by
====================================  ==========  ===========================
Outside, to the top's port            6.0 ns      the port's input delay
Top tree, port to partition pins      1.5 ns      the flow's shift constraints
Partition tree, pin to the SE pins    2.0 ns      flat timing
Setup at the scan flop and margin     0.5 ns
====================================  ==========  ===========================

5. Clocks, resets and modes
===========================

``clk`` is the core clock and ``pclk`` the APB clock at 100 MHz, asynchronous
to ``clk``. There is no divided or generated clock. The modes are ``func``
and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are 1, and chains do not mix clocks.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
``reset_sync`` in ``reset_ctrl``. Other flops use synchronous resets, because
ASAP7 has no scan flop with an asynchronous reset. ``test_mode`` bypasses
the reset synchronizers. Only single bits cross between ``clk`` and ``pclk``,
through ``sync_2ff``, and multi-bit values cross only while a four-phase
handshake holds them still.

Full scan uses four chains per partition and, at the top, four chains in
``clk`` and one in ``pclk``. The top brings all 29 to ``scan_in[28:0]`` and
``scan_out[28:0]``. Clock gates use the kit's ICG cell behind
``clock_gate``, with the test enable on ``scan_en``.

6. Floorplan
============

The die is a rectangle of width W and height H = W/3. The partitions stand in
a row along the south edge, port 0 at the west, in orientation R0, with plain
channels of 12 um at most between them. A strip of rows at least 5 um high
lies between the south core edge and the partitions for the top's lane
buffers. The northeast corner, W/6 wide and 2H/5 high, is blocked for
placement and routing on every layer for the thermal sensor and process
monitor. It lies over port 5, whose boundary nets (about 150, with its
clock branch) run west between port 5 and the keep-out, so the gap must be
at least 20 um.

A partition's core is its cell area plus 4 x 351 um2 of SRAM at the starting
utilization of 52%. The floorplan script computes the sizes from the
synthesized areas. With the trial estimate of about 3,000 um2 of cells, the
partitions are about 90 x 94 um, the die about 612 x 204 um and the gap under
the keep-out about 21 um.

Inside a partition, the lane front ends fill the south band in lane order,
west to east. The four banks stand upright in the middle band, each above
its own lane, with their pin edges facing their ``bank_ctrl``. The north
band holds ``isp_stream`` and ``port_io``, with the ISP and boundary pins on
the north edge and ``clk`` at its centre. At the top the decoder lies north
of the partitions, centred near x = 5W/12 because the keep-out takes the
east sixth. ``cw_scheduler`` sits at the decoder's input, ``apb_regs`` and
``err_counters`` near the west edge and ``reset_ctrl`` near the middle
channel.

7. Clock and power
==================

``clk`` enters on the south edge in the middle channel. At the top, a trunk on
M6 and M7 runs north up that channel and then east and west above the
partitions, with one branch to each partition's ``clk`` pin and one to the
decoder's tree. ``pclk`` enters on the west edge, and its trunk, from the
pin to the last-level buffers of the stock tree, runs on M6 and M7 as well.
Inside a partition, the trunk from ``clk`` to the last-level buffers runs on
M5 and M6. At each level, at most 5% of each clock's trunk wire lies below
those layers. Each level's trunks are routed alone after the global route,
ahead of the signal nets, and kept as fixed wire: the partition's with M2
to M4 closed outside windows around its pins, the top's two together after
a global route of their own on M6 and M7 whose guides below M6 are cut to
such windows. The top's tree is balanced to the partitions' insertion delay.
SRAM clock pins hang on the register tree.

Every clock pin must see at most 60 ps of transition at SS, which the
sign-off command judges only at typical. ``make clock_slew
top-clock-slew`` measures it on each routed level. Release 1.1 did not meet
it: its partition read 68.7 ps on the pins of 32-flop leaf buffers and
61.9 ps behind ``ICGx3`` gates on 9 to 12 flops, and its top 82.1 ps at the
spine's branch buffers. The partition's free leaves now take 24 flops at
most, which the halving of the leaf groups turns into about 15, and gates on
more than 8 flops are ``ICGx5``. That partition reads 44.0 ps at SS.

At the top, the spine's arms drive two branch buffers at most, paired
from the middle channel outwards on both sides, so that the two partitions
beside the channel hang on arms alike (paired from the far end, the west
side once left ``u_port2`` an arm of its own, clocked 62 ps before
``u_port3``; run record *Release 1.2: spare cells and clock transition
at SS*, section 5), and the
register tree's trunk buffers are ``BUFx16f``: level 0 takes at most 8 taps
and clock gates within 120 um of half perimeter, and every level above it
pairs the buffers below, so that no trunk net reaches much farther than
about 66 um from its buffer. A trial with level-2 buffers on four loads
over 108 um read 87.3 ps at their loads (``top-exp1``). Gates on three or
more leaf buffers are ``ICGx5``. The top as finished reads 53.7 ps at SS
(``top-tree2``).

Partitions route signals on M1 to M6 and carry their grid on M1, M2, M5 and
M6, with M6 straps as their supply pins. The top routes signals on M1 to M7
and adds M7 straps down to the partitions' M6, and M8 and M9 straps, with M9
as its supply pins over the whole block, as a chip grid would feed it. Of the
static drop limit of 2% per rail, the partition takes 1.2% and the top 0.8%,
with 3 mW for each SRAM macro. The partition's run feeds its supplies only
where the top's M7 straps land on its M6 pins, so the drop along M6 between
them is counted in the partition's share. The top's run loads each partition
at its M6 supply pins with the partition's full measured power, its four
SRAMs (12 mW) included, and a run without that load is not accepted.

7.1 Top grid
------------

The top's grid is sized from its current. The block draws 179.3 mW at
0.63 V, which is 285 mA, and each partition 28.34 mW, which is 45 mA over
96.1 x 102.6 um, or 4.6 uA/um2. The top's own cells draw the remaining
9.3 mW. M7, M8 and M9 have a sheet resistance of 0.401 ohm, M6 0.38 ohm.
With a load spread evenly under a partition, a strap of width w at pitch p
that gathers current from crossings at pitch q drops J p q^2 R / (8 w). The
table below gives the straps and the drop that each layer adds at the
partition's load.

======  ==========  ==========  ============  ===============================
Layer   Width (um)  Pitch (um)  Drop (mV)     Reason
======  ==========  ==========  ============  ===============================
M5      0.120       5.4         top cells     rail length between straps
M6      0.288       5.4         top cells     as M5
M7      0.544       5.4         0.07          lands on the partition's M6 at
                                              its own strap pitch
M8      1.600       5.4         0.09          a crossing at every M7 strap
M9      1.600       10.8        fed along it  supply pins
======  ==========  ==========  ============  ===============================

A uniform load therefore leaves the top's share almost unused, and the grid
is set by two other loads. The sign-off drop analysis enters a partition's
whole current along one column of its M6 straps, near its centre, about
2.1 mA on each of its 19 straps. That current runs along M6 to the nearest
M7 landing, so the drop there is 2.1 mA x (0.38 / 0.288) x d1 d2 / (d1 + d2)
for landings d1 and d2 away. With M7 at the former 10.8 um pitch this was
7.3 mV, which with the vias made the 1.54% of the last routed top. At a
5.4 um pitch the landings stand 0.9 and 4.5 um from that column, which gives
2.1 mV. An analyze_power_grid run on the floorplan with only the partitions
loaded read 10.8 mV at the partitions with the former grid, equal to the
routed sign-off run, and 3.7 mV (0.53% of 0.7 V) with this one. The second
load is the top's own cells, which saw up to 0.99% under the decoder's clock
leaves. Their current runs along the M1 and M2 rails to the M5 straps, and
that drop grows with the square of the strap pitch, so M5 and M6 take the
partition's 5.4 um pitch as well.

The M7 landings also halve the length of the partition's M6 run between its
feed points, which lowers the partition's own drop below its 1.2% share with
the same partition grid.

Vias between the straps use the kit's generated arrays with a cut pitch of
78 nm on V6 and V7 and 114 nm on V8, so that cuts stand 45 nm (V6, V7) and
57 nm (V8) apart, as the DRC deck asks. The deck's rules V6.M7.AUX.2 and
V7.M8.AUX.2 ask a cut to be exactly as wide as the metal above it. The kit's
own via definitions break them, stock blocks do too, and sign-off does not
judge them.

8. Timing
=========

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. The uncertainty
is 29 ps for setup and 8 ps for hold. OCV and aging combine as a product for
late paths and as a sum for early paths, the more pessimistic way in each
case. The derates and the transition limits that follow are set up by
``make tech`` and listed in section 9. At most 32% of the cells at each level
are SLVT.

The derates are applied once to each arc, where the arc is timed. The plan
was to write the partition's timing views with its own derates applied,
since only the partition can derate its internal clock and data paths
apart. ``write_timing_model`` applies none: a flop behind two clock buffers
gives the same model with and without the derates (``make
test_view_derate``), so the views carry no derate. The top's constraints
therefore derate every cell and net of the top and the partition views'
delay arcs, the clock to output among them, with the same factors. A view's
setup and hold values at the partition's inputs are timing checks and take
no derate, so they are optimistic by the derates' share of the internal
data and clock paths; the flow times the ISP ready inputs 60 ps early for
that, and flat timing, which reads the partition's netlist with its cells
derated, times every path across the partition's edge in full. Release 1.1
and the release 1.2 work before this change set a factor of 1.0 on the
partition instances, on the belief that the views were derated, and were
optimistic by about 28 ps at the output ``isp5_data[5]``.

A timing view gives each input one setup and one hold value, taken at one
input transition. The partition's slow view is written at 60 ps on every
data input, where setup binds, and its typical and fast views at an ideal
input, where the hold need is highest. Written at an ideal input, the slow
view read 16 to 20 ps less setup need on every input than at 60 ps, while
the top's sign-off run top-signoff2 drove ``u_port5/cfg_err_limit[2]`` at
61.5 ps.

9. Technology set-up
====================

``make tech`` generates the tightened set-up from the installed kit into the
build folder. It writes a derate and limit file, ``derate.tcl``, which every
mode's constraints source, and a copy of each of the kit's Liberty files
that the flow reads, with a lower pin limit for the flow's repair. It
changes no layer, rule or cell, so the kit's decks still apply. The derate
file and the Liberty lists are part of the hand-off of both levels. The
Liberty copies are not, since they differ from the kit's files only in
their pin limits.

Every value that ``make tech`` adds is listed with its origin in the table
below.

========================  ========  =============================================
Value                     Setting   Origin
========================  ========  =============================================
Cell delay, late          1.092     OCV 5% and aging +4%, 1.05 x 1.04
Cell delay, early         0.92      OCV 5% and aging -3%, 1 - 0.05 - 0.03
Net delay, late           1.05      OCV 5%
Net delay, early          0.95      OCV 5%
SRAM delay, late          1.144     OCV 10% for a view that is typical only, and
                                    aging +4%, 1.10 x 1.04
SRAM delay, early         0.87      1 - 0.10 - 0.03
SRAM setup check, late    1.144     as the SRAM's late delay
SRAM hold check           none      an early derate would relax the check
Clock transition          60 ps     the specification's limit at SS, in every
                                    mode
Data transition           110 ps    the specification's limit at SS, in every
                                    mode, on data paths and the whole design
Liberty pin limit         110 ps    the data limit, as ``max_transition`` and
                                    ``default_max_transition`` in place of the
                                    kit's 320 ps on standard cells and 227 ps on
                                    ``fakeram7_256x32``
========================  ========  =============================================

The SRAM derates apply to ``fakeram7_256x32``, the only macro, whose one
view is typical and serves every corner. The transition limits are set in
the constraints with ``set_max_transition``, because one Liberty pin limit
cannot tell a clock net from a data net. The Liberty copies hold only the
data limit, so that the flow's repair works to it on every pin, and the
constraints hold the clock nets to 60 ps.

That the delays carry these factors was shown once on the routed partition
of its sign-off run, at SS and at FF, by timing the same paths with and
without the derates (run record *Technology derates on timed paths*). Cell
arcs came out at 1.0920 late and 0.9200 early, nets at 1.0500 and 0.9500,
and the SRAM's clock-to-output arc at 1.144 and 0.870.

10. Measured sizes
==================

The first syntheses at full size were counted unit by unit. The partition's
counts are from the partition flow's hierarchical synthesis at SS, before
scan, and the top's from the top flow's placed database with the partition
as a macro. They are given in the table below.

=============================  ======  ==========  =========================
Unit                           Copies  Cells       Note
=============================  ======  ==========  =========================
``lane_deskew``                4       4,507       1,392 flops of FIFO
``bank_ctrl``                  4       4,640
``lane_align``                 4       3,312
``cw_assemble``                4       2,920
``dec_8b10b``                  8       2,480
``lane_header``                4       2,064
``slot_ctrl``                  1       1,692
``isp_stream``                 1       654
``port_io``                    1       597
clock gates                    170     170
``ecrx_port`` total            1       23,061      27,822 placed and routed
``rs_keyeq``                   1       19,042      plan: 12,800
``rs_chien_forney``            1       5,247
``rs_syndrome``                1       2,238
``rs_release``                 1       1,941
``err_counters``               1       6,921       1,536 flops of counts
``apb_regs``                   1       2,722
``cw_scheduler``               1       2,135
other top cells                -       4,289       boundary flops, buffers
``ecrx_top`` total             1       44,535      placed
=============================  ======  ==========  =========================

The partition came in at 23,061 cells against the estimate of 22,000. The
top came in at 44,535 placed cells against 24,000, because each key-equation
element holds about 180 flops rather than 100 and its four multipliers, and
because the 48 counters with their snapshot registers take 1,536 flops. The
whole block is therefore about 6 x 27,822 + 44,535 = 211,000 placed
instances rather than 156,000, and S = 4 is kept, since S = 3 fails the
latency bound whatever the size.

11. RTL freeze
==============

The RTL is frozen at commit ``69c1eca``. That commit holds the last RTL change
that the first full pass called for. The four-state reset simulation found
``isp<P>_sol`` and ``isp<P>_eol`` unknown after reset, because the record
marks that drive them while the stream is idle had no reset, and they are now
reset. With that RTL the top testbench covers 99.3% of lines and 97.6% of
branches, with no exclusion, and coverage runs in CI from the freeze on. A
later RTL change needs a reason from a report, a review finding or a failing
test, and its commit gives that reason.

12. Spare cells
===============

Both levels carry spare cells, so that a late functional fix can be made in
the metal layers alone. The cells stand in clusters, and each cluster holds
the mix given in the table below, 15 cells and 1.75 um2 in all. Every cell
is of the LVT flavour, the flow's first, and none is barred by the
platform's do-not-use list.

=========================  =====  ==========  ===================================
Cell                       Count  Area, um2   Inputs
=========================  =====  ==========  ===================================
``NAND2x1``                2      0.087 each  on the cluster's low tie
``NOR2x1``                 2      0.087 each  on the high tie
``INVx1``                  2      0.044 each  on the low tie
``AOI22x1``                1      0.146       on the low tie
``OAI22x1``                1      0.146       on the high tie
``XOR2x1``                 1      0.175       on the high tie
``BUFx2``                  1      0.073       on the low tie
``BUFx4``                  1      0.102       on the low tie
``DFFHQNx1``               2      0.292 each  D on the low tie, CLK on the clock
``TIELOx1``                1      0.044       drives the low tie net
``TIEHIx1``                1      0.044       drives the high tie net
=========================  =====  ==========  ===================================

Every instance is named ``spare_<NN>_<kind>`` (``spare_07_nand2_0``, say),
and its tie nets ``spare_<NN>_low`` and ``spare_<NN>_high``. No other cell
or net carries the prefix. Each cell's outputs are left open, so that a
change in metal cuts an input off its tie and joins the cell to the logic.

The counts give each level about 1% of its standard-cell area, as the table
below shows.

==========  ========  =========  ===================  ==========================
Level       Clusters  Area, um2  Cell area, um2       Placement
==========  ========  =========  ===================  ==========================
partition   21        36.7       3,730 (release 1.1)  1.0%, core utilization
                                                      52.4% at the start
top         42        73.5       7,434 (release 1.1)  1.0%
==========  ========  =========  ===================  ==========================

The clusters are inserted by the flow after global placement, in the same
step that stitches the scan chains, and never in the RTL. Inserted earlier,
they would enlarge the cores that the floorplan sizes from the synthesized
area, and the floorplan's dead-logic and tie steps would remove or rewire
them. Both outlines therefore stay exactly as in release 1.1. The site of
each cluster is chosen in two passes on the global placement. The first
pass takes sites, by a greedy set cover, until every register of the level
lies within 24 um of one, the top's boundary band along the partitions and
its reset control included. The remaining clusters are then shared over the
level's units in proportion to their cells, each at the unit's point
farthest from every site already taken. The units are the four lanes,
``slot_ctrl``, ``isp_stream`` and ``port_io`` in the partition, and the
decoder, scheduler, APB and counter regions at the top. Sites are the
centres of placed cells, never in a bank's or partition's halo, a channel
between partitions or within 3 um of the keep-out, and the clusters keep
clear of the clock trunks, which are routed on M5 and above.

On the partition's global placement the first pass took 16 sites and the
second one for each lane and one for ``slot_ctrl`` (run ``port-spares1``),
and on the top's 34 and 8 (``top-exp1``). The 6 um between the 24 um of the
first pass and the goal of 30 um allow for
legalization and repair. The distance is the Manhattan distance from a
register's centre to the centre of the nearest cluster's cells, and
``make spare_coverage`` and ``make top-spare-coverage`` measure it on each
routed database.

The gates, tie cells and tie nets are dont_touch from insertion on, so no
repair, buffering or dead-logic step removes, resizes, buffers or rewires
them. The spare flops are left free until the clock tree is built, because
the tree builder moves every sink between nets and a dont_touch flop stops
it, and are dont_touch from then on. A metal-only change must clear the
flag on the cells and nets that it rewires, since the database refuses to
disconnect a pin of a dont_touch cell or net.

The spare flops' clock pins are on the tree, each on the clock of the
register nearest its cluster (``clk`` in the partition, ``clk`` or ``pclk``
at the top), behind the free leaf buffers. A change that uses a spare flop
then needs no new clock wiring and no change to the tree's cells or sinks,
which the sign-off command's frozen check compares. The cost is 42 sinks in
each partition and 84 at the top, under 1% of the tree's load at either
level. The spare flops stay out of the scan chains, so that taking one
needs no restitching. The floorplan checks of both levels and the scan
flush exempt the prefix, each with its reason, and each still fails a plain
flop that is not a spare. The spares change no port of the partition and no
pin of its abstract.
