.. ----------------------------------------------------------------------------
.. integration.rst    Integration notes for the chip team
.. ----------------------------------------------------------------------------

=================================
Kunzum-ECRX integration notes
=================================

Kunzum-ECRX is the camera front end of the chip. It takes six SLVS-EC ports
of four lanes each from the PHY macros, corrects every lane's RS(255,239)
codewords in one shared decoder and streams each port's payload to the ISP.
It is handed over as two hardened levels in ASAP7. The partition
``ecrx_port`` serves one camera port and is placed six times inside the top
``ecrx_top``, which holds the decoder, the scheduler, the APB registers and
the error counters. The chip instantiates ``ecrx_top`` only.

What is seen at the ports and registers is given in the
*Kunzum-ECRX interface specification*. These notes give what the chip needs
to place, connect, time, power and test the block.

1. Runs behind the figures
==========================

Every measured figure in these notes names the run that made it, by the
short names in the table below or by its name in the runs table
(``runs/runs.csv``). They describe the current state: the partition of
release 1.2, built again from committed files at ``f2360b5``, and the top
laid out from synthesis with the ``clk`` and ``pclk`` trunks routed on M6
and M7 (``top-trunks1``, run record *ecrx_top: the pclk trunk on M6 and
M7*).

========  ======================================================================
Run       What it is
========  ======================================================================
P-SO      ``port-signoff9``: sign-off of ``ecrx_port`` on its routed
          database, ``signoff`` 1.6d, SIGNOFF PASS
T-SO      ``top-record3``: sign-off of ``ecrx_top`` on its routed repair
          ``top-trunks1``, with the partition's views, ``signoff`` 1.6d,
          SIGNOFF PASS
P-CT      ``make clock_trunk`` on P-SO's partition
T-CT      ``make top-clock-trunk`` on ``top-trunks1`` (``top-checks7``)
HC        ``make handoff`` on P-SO's partition and T-SO's top
          (``handoff7``), view check against P-SO and T-SO
FT        ``make flat_timing`` on ``top-trunks1`` and P-SO's partition
          (``top-checks7``)
========  ======================================================================

2. Hand-off files
=================

``make handoff`` builds the views of both levels and collects them, with a
manifest, into ``build/handoff/ecrx_port`` and ``build/handoff/ecrx_top``.
The files of each level are given in the table below, for a level named
LEVEL.

==============================  =====================================================
File                            Content
==============================  =====================================================
``LEVEL.gds``                   layout, the top's with the partitions' layout
``LEVEL.lef``                   abstract, every used layer blocked save the pins; the
                                top's blocked outside the keep-out, with its L-shaped
                                footprint on OVERLAP
``ecrx_top_tech.lef``           the kit's technology LEF with the OVERLAP layer
                                added, to read in place of the kit's with the top's
                                abstract
``LEVEL.v``                     netlist without fill, tap and decap cells, for timing
                                and simulation
``LEVEL_physical.v``            netlist with fill, tap and decap cells and the supply
                                connections, for LVS and power analysis
``LEVEL.spef``                  parasitics, one file for SS, TT and FF, since the kit
                                has one RC rule set
``LEVEL_<corner>.lib``          timing model of ``func`` at SS, TT and FF
``LEVEL_<mode>_<corner>.sdc``   constraints of ``func`` and ``shift`` as timed on the
                                routed tree at SS, TT and FF
``LEVEL_clock_trunk.txt``       clock trunk report: each clock's trunk wire by layer
                                and its share below the trunk layers, insertion and
                                skew at SS and FF (section 5.2)
``tech/derate.tcl``             derates and transition limits of ``make tech``
``tech/liberty.mk``             Liberty lists of ``make tech`` by corner
``MANIFEST.txt``                each file's kind, corner or mode, size, sha256 and
                                source, the commit, the stamps of every stage that
                                the views come from and the sign-off report it was
                                judged by
==============================  =====================================================

The Liberty files of the kit are not handed over, not even the copies that
``make tech`` writes with a lower pin limit. The manifest lists each with
its file in the kit. Timing with the kit's own files gives the same delays.

3. Outline and pins
===================

3.1 Partition
-------------

``ecrx_port`` is a block of 96.066 x 102.6 um (9,856 um2), placed in R0
only. Its pins are given in the table below.

============  ======  =====  ===========  ==========================================
Edge          Layer   Pins   Span (um)    Ports
============  ======  =====  ===========  ==========================================
north         M5      164    2.3 - 93.8   ISP stream, codeword ready, read grant and
                                          stream, correction, events, settings,
                                          ``clk`` at x = 48.0, ``rst_n``, test
south         M5      84     2.1 - 93.9   ``phy_data[79:0]``, ``phy_valid[3:0]``
east, west    -       0      -            none
============  ======  =====  ===========  ==========================================

3.2 Top
-------

``ecrx_top`` is a block of 650.592 x 216.864 um (141,090 um2), with a core
inset of 1.08 um on every side. Its 885 signal pins are given in the table
below.

============  ======  =====  =============  ========================================
Edge          Layer   Pins   Span (um)      Ports
============  ======  =====  =============  ========================================
south         M5      506    9.5 - 641.3    ``phy<P>_*`` under partition P, ``clk``
                                            at x = 324.384 and ``rst_n`` at
                                            x = 326.352 in the middle channel
north         M7      228    79.2 - 540.2   ``isp<P>_*`` above partition P, port 5
                                            just west of the keep-out
west          M4      151    111.9 - 213.8  APB, ``irq``, ``pclk``, ``presetn``,
                                            ``test_mode``, ``scan_en``, ``scan_*``
east          -       0      -              none
============  ======  =====  =============  ========================================

The six partitions stand in a row along the south edge, in R0, with
channels of 11.934 um between them. Their lower left corners are given in
the table below.

=============  ===========  ==========
Instance       x (um)       y (um)
=============  ===========  ==========
``u_port0``    7.344        7.29
``u_port1``    115.344      7.29
``u_port2``    223.344      7.29
``u_port3``    331.344      7.29
``u_port4``    439.344      7.29
``u_port5``    547.344      7.29
=============  ===========  ==========

4. Keep-out and blockages
=========================

The northeast corner of the top is kept free for the thermal sensor and the
process monitor. The blockages of both levels are given in the table below.

=============  ==============================  ====================  ===============================
Level          Region (um)                     Layers                Purpose
=============  ==============================  ====================  ===============================
``ecrx_top``   keep-out, x 542.160 - 650.592,  M1 - M9, V1 - V8,     no cell, wire or via of the
               y 130.118 - 216.864             placement             block, and no obstruction or
                                                                     pin of its LEF on any layer
``ecrx_top``   LEF obstructions, the outline   M1 - M9, V0 - V8,     abstract, so the chip routes
               less the keep-out: x 0 -        LVTN, LVTP, RVTN,     nothing over the block outside
               650.592, y 0 - 130.118 and      RVTP, SLVTN, SLVTP    the keep-out
               x 0 - 542.160, y 130.118 -
               216.864
``ecrx_top``   LEF footprint, the same L       OVERLAP               footprint that a chip placer
               shape as one polygon of six                           reads, since SIZE stays
               vertices                                              650.592 x 216.864
``ecrx_port``  whole outline, in the LEF       M1 - M6               abstract, so the top routes
                                                                     over the partitions on M7 to
                                                                     M9 only
=============  ==============================  ====================  ===============================

A LEF macro is a rectangle of its SIZE, so the top's abstract gives its
L-shaped footprint on the layer OVERLAP, which the kit's technology LEF does
not declare. The chip must read ``ecrx_top_tech.lef``, the kit's technology
LEF with that one layer added, in place of the kit's. Release 1.1 handed
over an abstract that blocked the whole outline. In run ``keepout1`` (run
record *ecrx_top: keep-out cut out of the abstract*),
``check_abstract_keepout`` found no metal or via shape of the GDS in the
keep-out or outside the obstructions and pins of its layer. It reads V0 to
V8 and M1 to M9, flattened with the partitions' layout, and leaves text out;
``make handoff`` runs it on the handed-over LEF and GDS, and it passed on
the current files (HC). In run ``keepout1`` ``keepout_placement`` placed a stand-in of the keep-out's
size in the corner with no overlap of the footprint. OpenROAD's
``check_placement`` never compares two blocks, so it cannot judge a sensor
of class BLOCK placed there. The GDS also carries the placement blockage on
the unmapped layer 31/0 over the keep-out, and ``u_port5`` ends 20.23 um
below it.

5. Clocks
=========

5.1 Clocks and modes
--------------------

The block has two clocks and two modes, given in the table below. ``clk``
and ``pclk`` are asynchronous to each other, and neither has a generated or
divided clock.

=========  ========================  =========  =========  ===================
Clock      Pin                       ``func``   ``shift``  Uncertainty
=========  ========================  =========  =========  ===================
``clk``    south, middle channel     964.5 ps   10 ns      29 ps setup, 8 ps
                                                           hold
``pclk``   west                      10 ns      10 ns      29 ps setup, 8 ps
                                                           hold
=========  ========================  =========  =========  ===================

Clock transitions are held to 60 ps inside the block, and the constraints
drive each clock pin from a ``BUFx4`` cell, as every other input.

5.2 Latency and skew
--------------------

Latency runs from the level's clock pin to its registers. The first table
gives the derated latency of each register's clock pin as the sign-off runs
list it, whose mean is the run's clock arrival. Times are in ps.

=============  ======  ======  =====  =====  =====  =====  =====
Level          Clock   Corner  Min    Max    Mean   Skew   Run
=============  ======  ======  =====  =====  =====  =====  =====
``ecrx_port``  clk     SS      191.1  227.5  208.3  36.4   P-SO
``ecrx_port``  clk     TT      141.5  166.7  153.8  25.2   P-SO
``ecrx_port``  clk     FF      113.3  133.0  123.0  19.7   P-SO
``ecrx_top``   clk     SS      357.7  433.9  383.8  76.2   T-SO
``ecrx_top``   clk     TT      273.1  330.2  291.4  57.2   T-SO
``ecrx_top``   clk     FF      225.5  271.8  239.6  46.4   T-SO
``ecrx_top``   pclk    SS      123.1  168.0  128.0  44.9   T-SO
``ecrx_top``   pclk    TT      92.2   125.9  96.5   33.7   T-SO
``ecrx_top``   pclk    FF      75.2   102.5  79.1   27.3   T-SO
=============  ======  ======  =====  =====  =====  =====  =====

The clock trunk reports give the rise arrival at the sinks of each clock
without derates, at SS and FF only, each corner timed in a session of its
own, in the table below. Their sinks are register clock pins: at the top,
the top's own registers, not the partitions' ``clk`` pins. The top's tree
drives those pins about one partition insertion delay ahead of its
registers, and the partition's timing view carries that insertion on its
``clk`` pin as clock tree path arcs (178.8 to 225.3 ps rise in the SS view
of P-SO), so that the partitions' flops and the top's registers are
balanced.

=============  ======  ======  =====  =====  =====  =====
Level          Clock   Corner  Min    Max    Skew   Run
=============  ======  ======  =====  =====  =====  =====
``ecrx_port``  clk     SS      185.1  232.4  47.3   P-CT
``ecrx_port``  clk     FF      110.3  135.2  24.9   P-CT
``ecrx_top``   clk     SS      346.8  438.2  91.4   T-CT
``ecrx_top``   clk     FF      219.5  273.9  54.5   T-CT
``ecrx_top``   pclk    SS      119.4  170.6  51.2   T-CT
``ecrx_top``   pclk    FF      73.1   104.0  30.9   T-CT
=============  ======  ======  =====  =====  =====  =====

The top's registers in these tables are its own. The spread of ``pclk``
at the top comes from the synchronizers of the partitions' hold signals,
which sit beside the partitions (up to 168.0 ps at SS in T-SO), and from one
spare cluster's flops; every other ``pclk`` register lies within 123.1 to
129.3 ps. ``pclk`` runs at 100 MHz. A register inside a partition sees the
top's latency to the partition's ``clk`` pin followed by the partition's
own, which the partition's timing model carries in its arcs.

6. Port budgets
===============

Each input and output delay counts from the mean clock arrival at the
level's registers. In the handed-over constraints this is a reference
register, the one nearest the mean at the file's corner, named with
``-reference_pin``; it differs by corner, so each corner has its own file. The
constraints drive every input from a ``BUFx4`` cell and load every output
with 10 fF. The budgets of the top by mode are given in the table below.

=================================  ============================  ==================
Ports                              ``func``                      ``shift``
=================================  ============================  ==================
``phy<P>_data``, ``phy<P>_valid``  390 ps in                     6 ns in
``isp<P>`` outputs                 480 ps out                    6 ns out
``isp<P>_ready``                   480 ps in                     6 ns in
``apb_*`` inputs                   4.0 ns in                     6 ns in
APB outputs, ``irq``               4.0 ns out                    6 ns out
``test_mode``, ``scan_en``         578.7 ps in, held at 0        held at 1
``scan_in``                        false path                    6 ns in
``scan_out``                       false path                    6 ns out
``rst_n``                          one ``clk`` period to the     one ``clk`` period
                                   synchronizer, no hold check
``presetn``                        one ``pclk`` period to the    one ``pclk`` period
                                   synchronizer, no hold check
=================================  ============================  ==================

The minimum delay is 0 on every port. The partition's own budgets, to
which it was closed, are given in the table below.

=================================  ============================  ==================
Ports                              ``func``                      ``shift``
=================================  ============================  ==================
``phy_data``, ``phy_valid``        450 ps in                     6 ns in
``isp`` outputs                    650 ps out                    6 ns out
``isp_ready``                      650 ps in                     6 ns in
other registered ports             578.7 ps, 60% of the period   6 ns
=================================  ============================  ==================

7. Power
========

Each level has one supply pair, VDD and VSS. The supplies of both levels
are given in the table below. Power is at TT on the bench's workload in
``func``, and the current is taken at 0.70 V, the voltage of the sign-off
drop analysis.

=======================  ===========================  ===========================
Quantity                 ``ecrx_port``                ``ecrx_top``
=======================  ===========================  ===========================
Supply pins              M6, 19 straps a net, 0.288   M9, 60 straps a net, 1.6 um
                         um wide at 5.4 um pitch      wide at 10.8 um pitch
Grid layers              M1, M2, M5, M6               M1, M2, M5 to M9, with M7
                                                      onto the partitions' M6
Power                    28.99 mW (P-SO)              184.0 mW with the six
                                                      partitions (T-SO)
Current at 0.70 V        41.4 mA                      262.9 mA
Share of the 2% drop     1.2%                         0.8%
Drop on VDD              0.81% (P-SO)                 0.54% (T-SO)
Drop on VSS              0.82% (P-SO)                 0.64% (T-SO)
=======================  ===========================  ===========================

The top's figures hold the six partitions at 28.99 mW each, so the top's
own cells take 10.1 mW (14.4 mA). The static drop limit of 2% per rail is
shared out between the levels because their drops add. The partition's
analysis feeds its supplies at the 152 points where the top's M7 straps
land on its M6 pins, so the drop along M6 between them counts in the
partition's share. Both levels are within their shares.

8. Resets
=========

The block has three resets, given in the table below. What each reset does
alone, and what an access at a reset's edge does, are given in the
*Kunzum-ECRX interface specification*, sections 6.2, 7 and 8.

=============  ===========================  ===============================================
Reset          Assertion                    Release
=============  ===========================  ===============================================
``rst_n``      asynchronous, active low     two-flop synchronizer on ``clk``, outputs
                                            out of reset 6 ``clk`` edges later
``presetn``    asynchronous, active low     two-flop synchronizer on ``pclk``, outputs
                                            out of reset 3 ``pclk`` edges later
port reset     ``CTRL.PORT_RST``, per port  after the decoder has retired the port's
                                            codewords, at most 260 cycles
=============  ===========================  ===============================================

Every flop save the synchronizers resets synchronously, so both clocks must
run while their reset is asserted. The sequence below was simulated with
``make reset_sim``, which holds ``rst_n`` for 50.3 ns (52 ``clk`` cycles)
and ``presetn`` for 51.7 ns with both clocks running, and then finds all 33
control outputs known (``top-checks7``). A shorter reset was not simulated.

1. Hold ``test_mode`` and ``scan_en`` at 0, start ``clk`` and ``pclk``, and
   assert ``rst_n`` and ``presetn``.
2. Keep both asserted for at least 52 ``clk`` cycles and 5 ``pclk`` cycles.
   The interface specification, section 7, holds every assertion of
   ``rst_n`` in operation to the same 52 cycles.
3. Release them in either order.
4. Wait for ``STATUS.CORE_READY`` before any access to CTRL, SNAPSHOT or
   COUNT.
5. Set ``CTRL.PORT_EN`` for the ports in use. Every port is off after
   ``rst_n``.

With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins
reach the flops directly, so that scan controls them.

9. Test
=======

9.1 Scan chains
---------------

The block has full scan on 29 chains, given in the table below. Chains do
not mix clocks. Chain lengths are from the scan flush runs on the final
netlists (``make scan_flush scan_flush_top``) and the top's placement with
scan chains (run record *ecrx_top placement with scan chains*).

===========  ==============================  ==========  ===============
Chains       Flops                           Clock       Pins
===========  ==============================  ==========  ===============
0 to 23      chain C of port P is 4P + C,    ``clk``     ``scan_in[23:0]``,
             1,207 flops each                            ``scan_out[23:0]``
24 to 27     the top's own, 1,833 to 1,834   ``clk``     ``scan_in[27:24]``,
             flops each                                  ``scan_out[27:24]``
28           the top's own, 137 flops        ``pclk``    ``scan_in[28]``,
                                                         ``scan_out[28]``
===========  ==============================  ==========  ===============

All 29 chains shift through the final netlists of both levels, 36,436 scan
flops in all (scan flush runs, ``top-checks7``). Four flops of the reset
synchronizers have no scan twin and stay out of the chains. Inside the
partition the flops of one clock-tree leaf or clock gate follow each other
along a chain, so that most shift paths share their clock path.

9.2 Protocol
------------

``test_mode`` is held at 1 for the whole test. It bypasses the reset
synchronizers, holds the banks idle so that shifting cannot write them, and
makes every clock gate follow ``scan_en``. ``scan_en`` at 1 selects the
chains. Both clocks shift at 100 MHz. In ``shift`` every scan input and
output has a budget of 6 ns of the 10 ns period, and ``scan_en`` is held at
1 by case analysis, so its own timing is not checked there. Capture is not
timed as a mode of its own.

``scan_en`` must settle within 6 ns of the shift clock's mean arrival at the
top's pin. Flat timing of both levels (FT) meets ``shift`` setup, the
scan-enable paths through the top's and the partitions' trees included,
with 2.58 ns to spare at SS.

Timing ``shift`` with OpenSTA 3.1 and the kit's Liberty needs the line that
the handed-over ``shift`` constraints carry for every clock gate,
``set_logic_dc`` on its SE pin. Without it the timer turns off the rising
arc of a clock gate whose SE pin is held at 1, and every gated flop goes
untimed.

9.3 Spare cells
---------------

Both levels carry spare cells for a late fix in the metal layers alone. They
stand in clusters of 15 cells, 1.75 um2 each, given in the table below. The
design plan, section 12, gives how the flow places and keeps them.

==========================================  ============================================
Cells of one cluster                        Connection
==========================================  ============================================
2 ``NAND2x1``, 2 ``INVx1``, ``AOI22x1``,    every input on the cluster's low tie
``BUFx2``, ``BUFx4``
2 ``NOR2x1``, ``OAI22x1``, ``XOR2x1``       every input on the cluster's high tie
2 ``DFFHQNx1``                              D on the low tie, CLK on the clock tree, out
                                            of the scan chains
``TIELOx1``, ``TIEHIx1``                    drive ``spare_<NN>_low`` and
                                            ``spare_<NN>_high``
==========================================  ============================================

Every cell is LVT and named ``spare_<NN>_<kind>``, and every output is open.
The partition holds 21 clusters and the top 42, about 1% of each level's
cell area, placed so that every register lies within 30 um (Manhattan, to the
cluster's centre) of one. On the routed partition the farthest register lies
24.1 um from its cluster (``port-checks3``). ``runs/ecrx_port/spares.csv``
gives each of its clusters' centre, the clock of its flops and the count of
registers nearest to it, as ``make spare_coverage`` wrote it. A cluster of
the partition stands at the same place in all six copies. On the routed and
repaired top the farthest of its 7,472 registers lies 24.3 um from its
cluster, and its 42 clusters take 73.5 um2, 0.98% of its 7,521 um2 of
standard cells (``top-checks7``); ``runs/ecrx_top/spares.csv`` is its list,
written by ``make top-spare-coverage``. At the top, 34 clusters cover the
registers and 8 are shared by region: 6 in the decoder, 1 by the APB
registers and 1 by the error counters.

The spare flops hang on the clock tree behind its free leaf buffers, on the
clock of the nearest register, so a change that uses one adds no sink to the
tree. The gates, tie cells and tie nets are dont_touch from placement on,
and the flops from the clock tree on. A metal-only change must clear that
flag on each cell and net that it rewires, since the database refuses to
disconnect a pin of a dont_touch cell or net.

10. Timing views and derates
============================

The views assume the technology set-up of the *Kunzum-ECRX design plan*,
section 9: OCV and aging derates on every cell and net, a wider derate on
the SRAM, whose only view is typical, and transition limits of 60 ps on
clocks and 110 ps on data. The Liberty views of both levels carry
no derate: ``write_timing_model`` leaves ``set_timing_derate`` out of every
arc (``make test_view_derate``). Apply the hand-off's ``tech/derate.tcl`` to
the views as to every other cell, as the top's own constraints do for the
partition. The views' setup and hold values at the inputs are timing checks
and take no derate; they are optimistic by the derates' share of the paths
inside the level, which only flat timing with the level's netlist and SPEF
shows. Release 1.1's top constraints set a derate of 1.0 on the partition
instances, on the belief that the views were derated, and its sign-off was
optimistic by about 28 ps at ``isp5_data[5]``. Flat timing reads the
partition's netlist, whose cells take the top's derates.

Each Liberty view models ``func`` at one corner, with the tree's own
latency and no source latency. Its setup and hold values are scalars, taken
at one input transition: the partition's SS view at 60 ps on every data
input, its TT and FF views at an ideal input. Setup into the partition is
therefore not optimistic for inputs driven at up to 60 ps at SS, and hold is
not optimistic at FF for any drive. Written at an ideal input, the SS view
had read 16 to 20 ps less setup need on every input. For ``shift`` at the chip level, time the
netlist with its SPEF and ``LEVEL_shift_<corner>.sdc``. Sign-off judged the
partition's views (run T-SO reads them) but not the top's.

The hand-off check (HC) times each level for each mode at SS and FF in two
fresh sessions: ``openroad`` on the final database with its SPEF and the
level's own mode constraints, as sign-off reads them, and ``sta`` on the
handed-over netlist, SPEF, constraints of that mode and corner and Liberty,
the top with the handed-over partition view as its macro. It compares the
setup and hold WNS and TNS, the failing endpoints, the worst clock and data
transition and the counts of timed and excepted endpoints. Slacks and
transitions pass within 0.5 ps, TNS within 0.5 ps for each failing
endpoint, and counts must be equal; each WNS must also lie within 0.5 ps of
sign-off's, and the timed and excepted endpoints summed over the modes must
equal sign-off's. The table below gives the slacks of the current files
(HC), in ps.

=============  =====  ======  ===========  ==========  ===========  ==========
Level          Mode   Corner  Setup HC     Setup SO    Hold HC      Hold SO
=============  =====  ======  ===========  ==========  ===========  ==========
``ecrx_port``  func   SS      38.0         38.0        26.4         26.4
``ecrx_port``  func   FF      162.6        162.6       7.7          7.7
``ecrx_port``  shift  SS      3,723.5      3,723.5     26.4         26.4
``ecrx_port``  shift  FF      3,848.1      3,848.1     7.7          7.7
``ecrx_top``   func   SS      9.7          9.7         24.6         24.6
``ecrx_top``   func   FF      200.4        200.4       10.0         10.0
``ecrx_top``   shift  SS      2,971.3      2,971.4     24.6         24.6
``ecrx_top``   shift  FF      3,422.7      3,422.7     10.0         10.0
=============  =====  ======  ===========  ==========  ===========  ==========

Both levels pass. Every figure of the handed-over files equals the
database session's, and every slack equals sign-off's but the top's
``shift`` setup at SS, 0.1 ps under it. The handed-over constraints are
written for each corner, since the reference register of the port budgets
differs by corner (section 6), and they carry the mode constraints' derate
lines, which apply to the partition views' arcs in both sessions.

11. Estimates
=============

``fakeram7_256x32`` has one view, typical, with no corner of its own. The
figures in the table below rest on it and are estimates.

===================================  ============================================
Figure                               Reason
===================================  ============================================
Power of both levels (section 7)     the banks' power is what the model and
                                     3 mW a bank state, and 23.68 of the
                                     partition's 28.99 mW are its banks (P-SO)
Drop of both levels (section 7)      it rests on that power
Timing of paths at a bank            the typical view, derated by 1.144 late
                                     and 0.87 early, stands in for SS and FF
Margin of the banks' minimum period  807.5 ps at every corner (P-SO), from the
                                     typical view
===================================  ============================================

No arc of the partition's timing view passes through a bank, since every
boundary signal of the partition is driven and captured by a flop.

12. Conditions on the system
============================

The block relies on the conditions below, which lie outside it.

- The cameras' encoders use the generator polynomial whose roots are
  alpha^0 to alpha^15, as the *Kunzum-ECRX interface specification*,
  section 1.5, gives it. An encoder with another first root is not
  compatible.
- The PHY macros deliver each lane's words already retimed into ``clk``
  (section 1.1 of the specification), within the 390 ps input budget.
- ``test_mode`` is static, and 0 in functional operation.

13. Open items
==============

Release 1.2 is commit ``5298282``. A clean clone of ``798c998``, with
``build/`` empty, passed the sign-off command on both levels, and one
project check failed there for a fault of the Makefile (``release5``); the
fixed commit passed every check on the same databases (``release6``). Its
release bars passed (``port-release5``, ``top-release5``), and ``make
handoff`` passed with manifests of the clean commit (``handoff6``). The
files these notes describe are main's after it: the same partition, and
the top laid out again with its ``pclk`` trunk on M6 and M7, which passed
its sign-off (T-SO), every top check (``top-checks7``), ``make handoff``
(HC) and the release bars of both levels (``port-release6``,
``top-release6``). ``make signoff`` of that state from an empty ``build/``
in a clean clone repeated every figure of P-SO and T-SO and passed on both
levels with every project check (``release7``), and ``make handoff`` passed
in the same clone (``handoff9``). Main is not marked as a release. The
table below gives what integration should still know.

=========================================  =====================================================
Item                                       State
=========================================  =====================================================
Hand-off manifests                         ``handoff9``'s name ``7496303`` with no local
                                           change; HC's name ``f2360b5...-dirty``, since its
                                           run records were not yet committed
Estimates                                  the figures of section 11 rest on the SRAM's
                                           typical view
Hold at FF                                 +7.7 ps in flat timing (FT) and in the partition
                                           (P-SO): met, with little margin
Setup at SS                                +9.7 ps at the top (T-SO): met, with little
                                           margin
Partition inputs                           the views' setup and hold values at the inputs
                                           take no derate, so only flat timing times them
                                           in full (section 10); FT passes, +30.4 ps
                                           setup at SS in ``func``
Clock transition at SS                     at most 44.0 ps in the partition and 57.0 ps at
                                           the top (HC), within the specification's 60 ps;
                                           release 1.1 exceeds it at both levels
                                           (``clockslew1``)
Keep-out in the top's abstract             release 1.1 blocks it with the rest of the
                                           outline; release 1.2 and main cut it out
                                           (section 4)
Capture timing                             not timed as a mode of its own (section 9.2)
=========================================  =====================================================
