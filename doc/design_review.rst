.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings of the design plan and their fixes
.. ----------------------------------------------------------------------------

===========================
Kunzum-ECRX design review
===========================

The design plan was reviewed against the requirements by reading only. Each
review worked concrete cases through the plan step by step and reported the
faults that it could show with a failing case. Findings R1 to R11 come from
the first review and C1 to C6 from a second review of the plan. Findings
marked M come from the Murphi models of the slot protocol and the bank
arbiter, and findings marked D from the design work itself. Findings S1 to
S5 come from a review of the release 1.2 plan for spare cells and the
hand-off corrections.

1. Findings
===========

Every finding is listed in the table below with its failing case, its
severity, the fix now in the design and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane writes outranked the decoder read stream. A second lane word
       inside a 64-cycle stream made it 65 cycles long, and word 63 of one
       port met word 0 of the next at the syndrome input.
     - high
     - The read stream has the highest bank priority and is never cut.
       Each lane has a four-word write buffer.
     - RTL assertion on the stream length, bench run ``workload`` with the
       decode interval figure
   * - R2
     - At S = 4 the pad position is the field point of symbol 0, so one
       error at symbol 0 counted two roots and was flagged uncorrectable.
     - high
     - Word 63 enters the syndromes as three symbols, and the pad is left
       out of the root count and the corrections.
     - model tests and vectors for symbols 0, 1, 253, 254 and eight errors
       with 0 and 254, decoder unit test, bench run ``errors`` (case 0)
   * - R3
     - A port reset in mid-stream stalled the decoder or fed it the next
       port's words, and late corrections were written into refilled slots.
     - high
     - The decoder runs streams by count and discards a reset port's
       results. The port's reset is released when no in-flight codeword
       names it, and the partition ignores grants and corrections for slots
       in the wrong state.
     - bench run ``port_reset`` (port reset at the grant, at words 1, 30,
       63, in the key equation and in the release, on every port)
   * - R4
     - Slots taken per lane left a group of three codewords that never
       streamed after an ISP stall or a loss of lock.
     - high
     - Slots are taken and freed by group. A group that cannot complete is
       lost as one and counted once.
     - bench run ``overflow`` with exactly one drop counted, bench run
       ``lanes`` (aborted groups on every port)
   * - R5
     - Port 5's 150 boundary nets had a 4.8 um gap under the keep-out.
     - high
     - The gap is at least 20 um, which sets the partition's aspect ratio.
     - floorplan check in CI, top global route
   * - R6
     - The S = 3 latency figures were wrong. The paper's 88-cycle array
       gives 289 cycles against the bound of 260.
     - medium
     - S = 3 only with an array of at most 59 cycles. S = 4 is built.
     - RTL assertion of 260 cycles in the partition
   * - R7
     - One Liberty pin limit cannot hold 60 ps on clocks and 110 ps on data.
     - medium
     - ``set_max_transition`` with ``-clock_path`` and ``-data_path`` in
       every mode's constraints.
     - sign-off sdc and electrical items at each level
   * - R8
     - ``presetn`` alone returned static settings to defaults in mid-traffic.
     - medium
     - Settings live in the ``clk`` domain, reset by ``rst_n`` only, and are
       loaded by a handshake.
     - bench runs ``reset_core`` and ``apb`` (``presetn`` alone with
       non-default settings)
   * - R9
     - The top's estimate left out the key-equation array's 12,800 cells.
     - medium
     - The top is expected near 24,000 cells and each unit is counted at
       the first synthesis.
     - per-unit cell counts in the synthesis record
   * - R10
     - The drop along the partition's M6 pins between two M7 landings fell
       in neither level's share.
     - medium
     - The partition's IR run is fed only at the top's M7 landings.
     - partition sign-off ir with those sources
   * - R11
     - The paper does not settle the code's first root.
     - medium
     - Roots alpha^0 to alpha^15 and the Forney value omega/sigma_odd are
       specified, and stated as a condition on the camera encoders.
     - model tests: clean codewords give zero syndromes, single errors at
       several positions are corrected
   * - C1
     - A group that lost one lane in its last bytes either held its slot
       forever or left stale reads queued that later read a refilled slot.
     - high
     - ``cw_ready`` rises for the four lanes together, only when the whole
       group is written. A group that fails while filling returns its slot
       at once and raises no ``cw_ready``.
     - bench run ``losses`` (lane 3 lost in the last bytes of a line, four
       lines in a row), partition smoke test ``port_abort`` (slot and ring
       pointer in the next cycle, no ``cw_ready``, stale grants ignored),
       grant check of the integration bench, bench runs ``overflow`` and
       ``lanes``
   * - C2
     - Two heavily corrected codewords in a row overflowed an eight-entry
       release buffer, or sent corrections faster than a bank can take.
     - high
     - One message every two cycles at most on the correction bus, and a
       release buffer of two halves of eight entries.
     - decoder unit test (eight corrected words, then words 0 to 7, in a
       row), integration bench run ``heavy`` with the spacing of the shared
       bus checked, bench runs ``losses`` and ``errors`` (case 0)
   * - C3
     - An error of ten symbols whose syndromes make the array stop early
       passed the root-count test and was "corrected" with ten bytes wrong.
     - high
     - A codeword is also uncorrectable when omega is nonzero and its
       degree is not below that of sigma, in the model and the RTL.
     - model test, case 15 of the reference cases in bench run ``errors``
       (case 0), decoder unit test
   * - C4
     - The ISP could not tell a missing group from a damaged one, and lost
       line marks with a dropped group.
     - medium
     - A drop word with ``isp_drop``, the number of missing groups and the
       line marks of the groups it replaces.
     - bench run ``losses`` (third and last group of a line lost to a full
       ring), bench runs ``overflow`` and ``lanes``
   * - C5
     - A reset of one clock domain alone flipped an event toggle and
       recorded a false interrupt, or loaded cleared settings.
     - medium
     - Four-phase level handshakes, idle at 0, for events, settings and
       snapshots.
     - bench run ``reset_events`` (each reset alone after one event, with
       the event's bit cleared before ``rst_n``), bench runs ``reset_core``
       and ``apb``
   * - C6
     - The top's IR run drew no current for the six partitions.
     - medium
     - The top's run loads each partition at its M6 pins with its full
       measured power, SRAMs included, and is not accepted without it.
     - top sign-off run: power counts each copy with the 28.34 mW of the
       partition's own run; ir then reads 1.54%, over the top's share
   * - M1
     - A group that carried the pending drop record and was then aborted
       freed its slot and lost the record, so a drop word counted two groups
       where four were missing.
     - medium
     - The record returns to the pending record with the aborted group
       added.
     - Murphi model of the slot protocol (variant without the rule fails),
       partition smoke test
   * - M2
     - A ``cw_ready`` still in the top's boundary flop when a port reset
       began was queued after the queue was dropped, and its grant later hit
       a refilled slot.
     - medium
     - The scheduler ignores ``cw_ready`` of a port in reset. A port reset
       lasts at least one APB write, hundreds of cycles.
     - Murphi model of the slot protocol, bench run ``port_reset``
   * - M3
     - A zero-mask last message marked the codeword done while an earlier
       correction was between its read and its write, and the ISP read the
       uncorrected word.
     - high
     - A codeword is done only when every one of its read-modify-writes is
       written. Zero-mask messages retire in order behind the corrections.
     - Murphi model of the bank arbiter (variant without the rule fails)
   * - M4
     - With one correction open at a time and a flop before the XOR, a
       correction took three cycles, the queue filled at one message every
       two cycles, and eight corrections ended 11 cycles after the last
       message against 9 available.
     - medium
     - The bank pipeline sustains one correction every two cycles (read,
       then write two cycles later with the XOR on the write data).
     - Murphi model of the bank arbiter, partition assertion of 260 cycles
   * - D1
     - The ISP stream fetches one bank word of each lane and sends its four
       words before it fetches the next, so a group takes 534 cycles rather
       than 239 with no other request on the banks, and the ISP stall
       tolerated falls by 295 cycles (design plan, section 2.3).
     - low
     - Not fixed. The plan gives the measured figure. The stream still runs
       at 4.3 times the payload rate.
     - bench run ``workload`` (ISP word spacing), bench run ``overflow``
       (drop boundary at 745 cycles of stall)
   * - D2
     - The record marks that drive ``isp<P>_sol`` and ``isp<P>_eol`` while
       the stream is idle had no reset, so both outputs were unknown after
       reset until the first record or group.
     - low
     - The marks are reset with the stream's state.
     - four-state reset simulation (``make reset_sim``), whose failing case
       leaves the ISP valid flops unreset
   * - S1
     - The floorplan checks of both levels fail any flop that is not a scan
       flop on a chain with its enable on ``scan_en``, and the scan flush
       counts scan flops on no chain. Spare flops kept out of the chains
       would fail all three.
     - high
     - Spares carry the prefix ``spare_``, and the three checks exempt it,
       each with its reason written in it. A plain flop without the prefix
       still fails.
     - failing cases ``make test_check_floorplan``,
       ``make test_check_top_floorplan`` and ``make test_scan_flush``, each
       with a plain flop that is no spare
   * - S2
     - Spares present at synthesis would grow the partition's core past its
       9,900 um2 goal and the top's width past its next grid step, and the
       floorplan's dead-logic and tie steps would remove or rewire them.
     - high
     - Spares are inserted after global placement, dont_touch on their
       gates and tie nets (on their flops once the tree is built), and both
       outlines stay as in release 1.1. The partition's utilization figure
       counts their area.
     - ``die_area_um2`` of both levels in the sign-off reports, and the
       starting utilization in ``make check_floorplan``
   * - S3
     - Sharing the spares by region alone leaves the top's boundary flops,
       along the partitions' north edges and outside every region, with no
       cluster near them.
     - medium
     - Clusters are first placed so that every register of the level has
       one within 24 um at global placement, and only the rest are shared by
       region.
     - ``make spare_coverage top-spare-coverage`` on both routed databases,
       failing cases ``make test_spare_coverage`` and
       ``make test_spare_coverage_routed``
   * - S4
     - A LEF macro keeps its rectangular SIZE, so opening the keep-out in the
       top's abstract alone leaves the corner unplaceable at chip level, and
       a check of every drawn shape would fail on the marker and base layers
       of a correct GDS.
     - high
     - The abstract gives the L-shaped footprint on an OVERLAP layer that a
       derived technology LEF declares, and the keep-out check reads only
       the metal and via layers, with pins counted as covered.
     - ``make keepout_placement`` (a stand-in of the keep-out's size in the
       corner beside the block), the keep-out check of ``make handoff`` and
       its failing cases ``make test_check_abstract_keepout``
   * - S5
     - The sign-off report gives no total negative slack, failing endpoint
       count or data transition per mode and corner, so a view check that
       compares those with sign-off cannot run.
     - medium
     - The final database with its extracted parasitics is timed in one
       session and the handed-over views in another, and the two are
       compared. Slacks and endpoint counts are also compared with
       sign-off's figures.
     - the view check of ``make handoff`` and the failing cases of
       ``make test_handoff_check``, one or more for each compared figure
       class
