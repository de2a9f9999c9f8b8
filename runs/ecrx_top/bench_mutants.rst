.. ----------------------------------------------------------------------------
.. bench_mutants.rst    Run record: bench, coverage and mutants of ecrx_top
.. ----------------------------------------------------------------------------

==========================================
ecrx_top bench, coverage and first mutants
==========================================

1. Runs
=======

The sign-off command ran the top-level bench, coverage and the mutant draw on
the RTL of commit ``d5584af`` with the seven bench runs of that commit. The
checks and their outcome are given in the table below.

=============================================  ========  ===========================
Command                                        Time      Outcome
=============================================  ========  ===========================
``signoff run --only lock,design,bench``       104 s     PASS, decode interval 64
``signoff run --only coverage``                129 s     PASS, lines 99.0%,
                                                         branches 97.3%
``signoff run --only mutants -j 4``            1,210 s   FAIL, 22 of 30 (bar 26),
                                                         control 18 of 20 (bar 14)
=============================================  ========  ===========================

The tool's own lines for the mutant draw were::

    FAIL  mutants      1 of 2 items passed, 1210 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved
            equivalent, 1 set aside)

2. Survivors
============

Every survivor sat in one instance of a partition or of a unit that the error
runs did not aim at. The draw is per instance, and the error runs put each
fault on one port and one lane, so port 4's comma offsets of 8 to 15, port 4
lane 1's direct head write, port 3 lane 2's deep FIFO entries and port 2's
flush were never exercised. The others are a snapshot bit that needs a
counter value of 256, a port 5 release that APB timing cannot bring inside
the 260 cycles of a codeword's flight, and ``~skew & all_present`` in
``slot_ctrl``, in which ``~skew`` is redundant because ``skew`` already holds
``~all_present``, so that mutant changes no output though the prover did not
settle it.

3. Fix
======

The bench spreads its error cases over every port and lane. The design is not
changed for a survivor. Until the new draw reaches the bar, the miss stands in
``signoff/pending`` with its figure.

4. Survivors of the release 1.1 draw
====================================

The sign-off command's mutant draw on release 1.1 (``release4``, runs
``port-signoff5`` and ``top-signoff9``) left ten survivors, seven in the
partition's draw and three in the top's. The partition's draw mutates the
module ``ecrx_port``, so each of its mutants stands in every copy of the
partition that the bench builds. The top's draw mutates the flattened
``ecrx_top``, so each of its mutants stands in the one instance that its
name gives. The tool's notes for the ten were::

    survivor 13 (all): rtl/port/slot_ctrl.sv:336: u_slot.ring_next[0] stuck at 1 in 'ring_next == 2'(slot)', in the logic of u_slot.cw_done (Yosys's $logic_not, pin A, bit 0 of 2)
    survivor 14 (all): rtl/port/bank_ctrl.sv:300: 'write_lane & write_last' inverted in 'if (!rst_n) begin', in the logic of g_lane[0].u_bank.written_last
    survivor 16 (all): rtl/port/bank_ctrl.sv:215: g_lane[0].u_bank.head_uncorrectable stuck at 0 in 'if (capture) begin', in the logic of g_lane[0].u_bank.hold_uncorrectable
    survivor 22 (all): rtl/common/clock_gate.sv:12: g_lane[0].u_assemble.g_entry[0].u_gate.clk inverted at pin CLK of g_lane[1].u_deskew.g_entry[19].u_gate.u_icg
    survivor 95 (control): rtl/port/lane_align.sv:137: g_lane[2].u_align.locked stuck at 1 in 'extract & locked', in the logic of g_lane[2].u_align.pair_valid
    survivor 98 (control): rtl/port/bank_ctrl.sv:214: g_lane[2].u_bank.hold_last inverted
    survivor 107 (control): rtl/port/slot_ctrl.sv:476: '(group_record_count != 16'd0) | group_record_sol' stuck at 0 in '(group_record_count != 16'd0) | group_record_sol | group_record_eol', in the logic of u_isp.group_record_valid
    survivor 23 (all): rtl/top/rs_decoder.sv:43: u_reset_ctrl.port_hold[2] stuck at 0 in 'flush[port]', in the logic of u_decoder.entry_flushed (Yosys's $bmux, pin A, bit 2 of 8)
    survivor 29 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_port2.u_slot.cw_busy (Yosys's $memwr_v2, pin ADDR, bit 0 of 2)
    survivor 101 (control): rtl/port/slot_ctrl.sv:139: '~skew' stuck at 1 in '~skew & all_present', in the logic of u_port0.u_slot.header_pass

Each mutant was traced to its cell in the tool's ``mutated.v``. Mutant 13
drops only the clear of ``cw_done`` for slot 0, lane 2, when a group takes
slot 0. Mutant 29 sends the clear of ``cw_busy`` for slot 0, lane 2, at
that codeword's last message, to slot 1, lane 2.

4.1 Outcome
-----------

Three survivors are now caught in the draw and seven stay survivors, each
with the argument in section 4.3. The fate of each is given in the table
below.

======  =========  ===========  =======================================  =======================
Mutant  Draw       Module       Change                                   Fate
======  =========  ===========  =======================================  =======================
13      partition  slot_ctrl    slot 0 keeps lane 2's done flag          caught by ``partition``
14      partition  bank_ctrl    lane 0 marked written early              caught by ``partition``
107     partition  slot_ctrl    only an end mark sends a carried record  caught by ``losses``
16      partition  bank_ctrl    held correction never uncorrectable      survivor, no test
98      partition  bank_ctrl    held correction's last flag inverted     survivor, no test
22      partition  lane_deskew  entry 19 of lane 1 on the falling edge   survivor, no output
95      partition  lane_align   one symbol pair after a lock loss        survivor, no test
23      top        rs_decoder   port 2 entries never marked flushed      survivor, no output
29      top        slot_ctrl    port 2 busy clear sent to slot 1         survivor, no test
101     top        slot_ctrl    ``~skew`` taken as 1 beside all_present  survivor, no output
======  =========  ===========  =======================================  =======================

"No output" means that no input sequence from reset changes an output of
the level. "No test" means that the change reaches an output only under
inputs that the top never gives a partition, or that break the lane
protocol or fire one of the design's own assertions.

4.2 New runs
------------

Mutant 107 needs a group lost to a full ring in mid-line, whose drop record
(no end mark) then travels with the next group. Run ``losses`` of the top's
bench does this on ports 2 and 3, but the partition's bench did not list
it. ``+test=losses`` is now in the partition's bench list, and catches 107.

Mutants 13 and 14 cannot show through the top. The scheduler grants the
four codewords of a group back to back in lane order, and the decoder
retires them in that order, so lane 2 is always done before lane 3 and a
stale done flag on lane 2 changes nothing. The four lanes of a group are
written together from the deskew reader, and at line rate no bank is busy
with another codeword when a group's last word arrives, so lane 0 is never
written last. The partition's own interface allows both, since a grant may
come in any lane order and at any time for a ready codeword.

The new run ``+test=partition`` places a second ``ecrx_port``
(``u_partition``) in the bench, outside ``dut``, on port 0's PHY lanes.
The bench grants its codewords and sends its corrections itself, one
message for each word of a codeword that differs from the encoded one,
then the last message, two cycles apart and 80 cycles after each grant.
The ISP checker takes ``u_partition`` in place of port 0, and port 0 of
``dut`` is disabled in ``CTRL``. One packet of five groups with random errors is
sent at a PHY spacing of 17 cycles. The run checks the following:

- Every read stream has 64 words, each equal to the codeword as sent.
- ``cw_ready`` pulses on all four lanes with one slot, once for each group.
- Lane 0 of groups 0 to 3 is granted once the next group's last symbols
  have left the PHY. The next group's ``cw_ready`` must come more than 65
  cycles after that grant, because the stream holds the bank for 64 cycles
  and the group's last lane 0 word waits behind it.
- Group 4 takes slot 0 again, and its lane 2 is granted after group 3 has
  left on the ISP. No group may reach the ISP before its last message.

The clock of ``u_partition`` runs only in this run and its reset follows
``rst_n`` otherwise, so the other runs are not slowed. The run takes
13,113 cycles. On the RTL groups 1 to 4 came ready 69 cycles after the
lane 0 grant of the group before. Both mutants were first tried in a local
build of the bench on the release draw's ``mutated.v``. With mutant 14 the
groups came ready 13 to 29 cycles after that grant, and with mutant 13
group 4 reached the ISP 227 cycles before its last message, with wrong
lane 2 bytes. Faults 10 and 11 of ``+inject_bench_fault`` make the run
expect a longer hold of the lane 0 word and a later first ISP word, and
each fails the run on the RTL.

4.3 Survivors without a test
----------------------------

Mutant 22 runs entry 19 of lane 1's deskew FIFO on the falling edge of
``clk``. The entry then takes its new value half a cycle early. The FIFO
loads its head register from ``entry[next_pointer]`` only when it holds
two entries or more, and then that entry was written at least one cycle
before. The entry being written is ``entry[next_pointer]`` only when the
FIFO holds one entry, and the head is then loaded from the input. No
entry is read in the cycle it is written, so the change reaches no
output.

Mutant 101 sets ``~skew`` to 1 in ``~skew & all_present``. Because
``skew`` is ``(|level_high) & ~all_present``, the term equals
``all_present`` for every value of its inputs, with or without the
mutant. The change reaches no output. The prover did not settle it on the
whole top.

Mutant 23 stops port 2's hold from setting ``entry_flushed`` in the
decoder. Every message and the retirement also take the port's hold
directly (``current_flushed``), and ``reset_ctrl`` keeps ``port_hold``
high until ``cw_scheduler`` has counted every granted codeword of the
port back. Any hold that meets a codeword in flight therefore still
stands at each of its messages, and the scheduler also drops
``fix_valid`` for a held port. The change reaches no output of the top.

Mutant 29 leaves ``cw_busy`` set for slot 0, lane 2, of port 2 after that
codeword's last message, and clears slot 1, lane 2 instead. A stale busy
flag matters only for a message to a codeword that is not decoding, which
the top never sends. The misplaced clear matters only if the next group's
lane 2 (slot 1) is granted before the last message of slot 0's lane 2
leaves the decoder. The next group cannot be queued before lane 3 of the
first is granted, or ``cw_scheduler`` reports a second codeword on one
lane, and its lanes 0 and 1 are granted before its lane 2, 64 cycles
apart. Its lane 2 grant therefore comes at least 256 cycles after the
first group's lane 2 grant. That codeword's last message leaves the
decoder at most 6 + 63 + 184 = 253 cycles after its grant (interface
specification, sections 5.2 and 5.3), and both reach the partition
through the same flops. No run that keeps the scheduler's assertion quiet
can catch the mutant.

Mutant 95 lets one symbol pair through in the cycle after a lane loses
lock. The check of a word's symbols returns to ``lane_align`` five cycles
after its window is loaded, so the change shows only when the next PHY
word of that lane arrives exactly five cycles after the word that lost
lock. The lane protocol spaces words 17 to 19 cycles apart (interface
specification, section 1.1), so no run within it can catch the mutant.

Mutants 16 and 98 change only the held correction word of ``bank_ctrl``,
which is used when a correction's read data return while a read stream of
the same bank runs. In that cycle the bank's assertion ``correction waits
for a read stream of its own bank`` fails, so no passing run can reach
either mutant. Through the top the case does not arise, since a lane's
codewords are at least 2,167 cycles apart and each is done within 260 cycles
of its first read (interface specification, section 4.4). Mutant 16 would
stay hidden even there, because only a message with a nonzero mask is read
and held, and an uncorrectable message always has a zero mask (interface
specification, section 4.5). The partition's unit bench drives this path in
its ``port_hold`` run, with the bank assertions turned off. With either
change applied by hand to every bank of a copy of ``bank_ctrl.sv``, that run
still passed (seed 3), so no test anywhere checks the held word's last flag.

4.4 Commands
------------

The checks were run from the repository root on the final bench, each with
its own output folder (OUT is a folder outside the repository), as listed
below. The figures in section 4.5 name these runs.

==================  ============================================================================================
Run                 Command
==================  ============================================================================================
``port-bench1``     ``signoff run signoff/ecrx_port.toml --only lock,design,bench -j 3 -v --out OUT/port_bench``
``port-coverage1``  ``signoff run signoff/ecrx_port.toml --only coverage -j 3 -v --out OUT/port_coverage``
``port-mutants1``   ``signoff run signoff/ecrx_port.toml --only mutants -j 3 -v --out OUT/port_mutants``
``top-bench1``      ``signoff run signoff/ecrx_top.toml --only lock,design,bench -j 3 -v --out OUT/top_bench``
``top-coverage1``   ``signoff run signoff/ecrx_top.toml --only coverage -j 3 -v --out OUT/top_coverage``
``top-mutants1``    ``signoff run signoff/ecrx_top.toml --only mutants -j 3 -v --out OUT/top_mutants``
==================  ============================================================================================

The tool's lines for the partition's draw (``port-mutants1``) were::

    PASS  mutants      2 of 2 items passed, 299 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
            note: survivor 16 (all): rtl/port/bank_ctrl.sv:215: g_lane[0].u_bank.head_uncorrectable stuck at 0 in 'if (capture) begin', in the logic of g_lane[0].u_bank.hold_uncorrectable
            note: survivor 22 (all): rtl/common/clock_gate.sv:12: g_lane[0].u_assemble.g_entry[0].u_gate.clk inverted at pin CLK of g_lane[1].u_deskew.g_entry[19].u_gate.u_icg
            note: survivor 95 (control): rtl/port/lane_align.sv:137: g_lane[2].u_align.locked stuck at 1 in 'extract & locked', in the logic of g_lane[2].u_align.pair_valid
            note: survivor 98 (control): rtl/port/bank_ctrl.sv:214: g_lane[2].u_bank.hold_last inverted

Its ``mutants.csv`` gives mutants 13 and 14 as caught by
``test=partition`` and mutant 107 as caught by ``test=losses``.

The tool's lines for the top's draw (``top-mutants1``) were::

    PASS  mutants      2 of 2 items passed, 866 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 23 (all): rtl/top/rs_decoder.sv:43: u_reset_ctrl.port_hold[2] stuck at 0 in 'flush[port]', in the logic of u_decoder.entry_flushed (Yosys's $bmux, pin A, bit 2 of 8)
            note: survivor 29 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_port2.u_slot.cw_busy (Yosys's $memwr_v2, pin ADDR, bit 0 of 2)
            note: survivor 101 (control): rtl/port/slot_ctrl.sv:139: '~skew' stuck at 1 in '~skew & all_present', in the logic of u_port0.u_slot.header_pass

4.5 Figures
-----------

The figures before and after this round are given in the table below. The
figures before come from ``port-signoff5`` and ``top-signoff9`` of
``release4``.

==========================  ================  ================  ==================
Figure                      Before            After             After in
==========================  ================  ================  ==================
Partition mutants, all      86.7% (26 of 30)  93.3% (28 of 30)  ``port-mutants1``
Partition mutants, control  85.0% (17 of 20)  90.0% (18 of 20)  ``port-mutants1``
Top mutants, all            93.3% (28 of 30)  93.3% (28 of 30)  ``top-mutants1``
Top mutants, control        95.0% (19 of 20)  95.0% (19 of 20)  ``top-mutants1``
Partition bench runs        8, 16.6 s         10, 17.0 s        ``port-bench1``
Top bench runs              10, 17.2 s        10, 17.2 s        ``top-bench1``
Partition lines, branches   98.7%, 97.2%      98.7%, 97.2%      ``port-coverage1``
Top lines, branches         99.3%, 97.6%      99.3%, 97.6%      ``top-coverage1``
==========================  ================  ================  ==================

The bench times are the processor time of all runs together, as the
command reports it (``rtl_simulation_s``). The new runs took 1.5 s
(``losses``) and 1.1 s (``partition``). Coverage is unchanged, because
``u_partition`` reaches no line that the other partitions do not.

4.6 Not run or not covered
--------------------------

The command's gate-level check was not run in this round, since the
netlists in ``build/`` were being rebuilt. The two runs new to the
partition's list were run by hand on release 1.1's final partition netlist,
with the gate-level bench built as the command builds it, from all ones and
from random starts with seeds 1 to 3. All eight passed. The synthesized
netlist was not tried.

Seven survivors stay in the draws and count against the bars, which both
levels still pass. The hold path of ``bank_ctrl`` (its branches at lines
190, 207, 209 and 310 in ``uncovered.txt``) is not reached by any bench
run, and the unit bench's run that reaches it does not catch a change of
its last flag, as section 4.3 says. The corrections of the ``partition`` run
come from the bench's own record of the errors it sent, not from the
decoder, so the run tests the partition alone.

The top's bench list is unchanged. Its bench now builds ``u_partition``,
which stands still in every top run, and the top's draw and coverage gave
the same figures as before.
