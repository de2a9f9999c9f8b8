.. ----------------------------------------------------------------------------
.. clock_trunks.rst    Run record: both clock trunks of the top
.. ----------------------------------------------------------------------------

=============================================
ecrx_top: the pclk trunk on M6 and M7
=============================================

The requirements hold each level's clock trunks, from the clock port to the
last-level buffers, to at most 5% of their wire below the level's trunk
layers, M6 and M7 at the top. ``pclk`` is a clock port of ``ecrx_top``, but
the top's trunk settings named ``clk`` alone: ``make top-clock-trunk``
reported ``clk``, ``top_trunk_route.py`` routed the ``clk`` trunk alone,
and the ``pclk`` tree, the stock TritonCTS tree with the far-load chains of
``cts_post.tcl``, was routed by the signal router with only the global
router's M6-M7 clock layer range. The run record of release 1.0 shows
that this range alone left 15.12% of the ``clk`` trunk below M6
(``top-eco4``). The share of ``pclk`` below M6 had never been measured.
The README's row for the top's trunk gave the figure of ``clk`` without
saying so.

1. Change
=========

Commit ``f2360b5``:

- The trunk settings of both levels (``flow/*/clock_trunk.toml``) list
  every clock of the level under ``clocks``: ``clk`` and ``pclk`` at the
  top, ``clk`` in the partition.
- ``scripts/clock_trunk_report.py`` reads the clocks with a port source
  from the level's constraints. It fails when the settings leave one out,
  when they name a clock that the level lacks, or when they still use the
  one-clock key, and it reports each clock's trunk wire by layer with its
  own verdict against the limit, and its insertion and skew.
- ``flow/ecrx_top/top_trunk_route.py`` routes the trunks of every clock of
  the settings together and alone on M6 and M7, as it routed ``clk``'s, and
  fixes them before the signal nets' route. The stock tree gives the nets
  ``pclk`` and ``clknet_0_pclk`` the non-default rule ``CTS_NDR_0``, which
  the router writes after each path; the first trial on a copy of this
  build's clock-tree database stopped there (``wire operation 11, which is
  not copied``), so the top's copy of the fixed wire now keeps a path's
  rule. The second trial on the same copy routed 91 ``clk`` and 6 ``pclk``
  trunk nets, 3,997.1 um, with 0 router violations.
- ``trunk_shorts.py`` checks the fixed wires of every clock of the
  settings, and ``make top-spare-coverage`` keeps spare wires clear of both
  trunks.
- Failing cases: ``make top-test-clock-trunk`` runs the report on the
  routed top with settings that name ``clk`` alone
  (``tests/cases/clock_trunk/top_clk_only.toml``) and must see it fail on
  the left-out ``pclk``; ``make test_clock_trunk`` runs three cases on the
  partition (its trunk held to M6, ``pclk`` named in the partition, the
  one-clock key), each of which must fail for its own reason.

Before the change, the report of ``79fe832`` with the top's settings of
that commit (``clock = "clk"``) passed on this build's finished top, exit
status 0, with the one line ``Trunk wire below M6: 311.5 um, 4.20%``; that
is the failing case's input in the old form, so the failing case fails
there. After it, the report with ``top_clk_only.toml`` on the same database
ended with exit status 1 and ``FAIL  clock pclk of ecrx_top is left out``.

2. Layout run
=============

The machine was new, so both levels were built from committed files with
``build/`` empty, at ``f2360b5``, eight threads at most a step as the flow
pins them (``top-trunks1``). The partition's stages were those of release
1.2 and gave the same figures: its trunk 63.4 um below M5 of 2,126.0 um,
2.98%, skew 47.3 ps at SS and 24.9 ps at FF, and its sign-off
(``port-signoff9``) ``SIGNOFF PASS ecrx_port: 29 passed`` with ``record``
judged against the committed ``runs/signoff.csv``.

The top ran from synthesis to its views in one make (``make top-handoff``):
synthesis 92 s, floorplan 78 s, placement 361 s, clock tree 355 s, global
route with the trunk route 2,172 s, detailed route 1,513 s, finishing
483 s, repair 4,489 s, slew stage 1,098 s, views 125 s. An earlier start of
the same make was stopped at its global route once the trunk route's trial
on a copy of the clock-tree database had stopped on the non-default rule,
and was started again after the fix; the stages before it were current.

==============================  ==========================================
Step                            Result (``top-trunks1``)
==============================  ==========================================
global route, before the trunk  0 overflow on every layer; SS setup
                                +1.6 ps, hold +28.9 ps SS, +11.6 ps FF,
                                as in release 1.2
trunk route                     219 ``clk`` and 6 ``pclk`` trunk nets,
                                7,667.8 um fixed, 0 router violations;
                                315.9 um of it below M6
finished top                    SS setup +19.2 ps, hold +23.8 ps SS,
                                +6.1 ps FF (release 1.2: +19.3, +23.6,
                                +6.1)
repair (``top-eco``)            1,539 touched nets routed again in two
                                attempts, the router's DRT-1231 recovery
                                once; SS setup -4.1 ps, hold +24.6 ps SS,
                                +10.0 ps FF
slew stage (``top-eco-slew``)   SS setup +9.7 ps, hold +24.6 ps SS,
                                +10.0 ps FF, shift +2,974.8 ps
==============================  ==========================================

The routed top's trunks, from ``make top-clock-trunk`` on the slew stage's
result, each corner in a session of its own::

    Trunk wire of clk below M6: 311.5 um, 4.20% (limit 5.0%)  pass
    Trunk wire of pclk below M6: 7.9 um, 2.57% (limit 5.0%)  pass

``pclk`` has 8 trunk nets by the report's count (nets from the port that
reach no register clock pin), 308.0 um of wire: 227.0 um on M6, 73.1 um on
M7, and 7.9 um on M2 to M5, the drops to the pins of its buffers. The route
fixes 6 of them, the nets from the port to the last-level buffers of the
stock tree. The report also counts two nets behind ``clkbuf_4_10_0_pclk``,
all of whose flops ``cts_post.tcl`` moved to a far-load chain of two
buffers: ``clknet_4_10_0_pclk``, which now drives the chain's first buffer
and the stock tree's dummy load ``clkload7``, and the net between the
chain's buffers. The signal route laid both on M6 and M7 under the clock
layer range, with 1.6 and 1.9 um below M6. The same
report on the finished top, before the repair, gave the same figures for
both clocks, so the repair left the trunks as they were. ``clk`` gave
311.5 um below M6 against 311.3 um in release 1.2; its insertion at SS,
346.8 to 438.2 ps, and skew of 91.4 ps at SS and 54.5 ps at FF equal
release 1.2's. ``pclk``'s insertion at SS is 119.4 to 170.6 ps, its skew
51.2 ps at SS and 30.9 ps at FF.

3. Sign-off and checks
======================

``signoff run signoff/ecrx_top.toml -j 10 --record`` on the slew stage's
result, into ``build/signoff/ecrx_top_full`` as ``make signoff-record``
writes it (``top-record3``, 03:14 to 03:47:52 UTC)::

    SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It rewrote the top's rows of ``runs/signoff.csv``: setup slack 9.677 ps
(release 1.2: 9.564), hold slack 10.001 ps (9.992), cell area 7,520.51 um2
(7,520.36) and wire length 327,804 um (327,796); its other rows are
unchanged. The partition's sign-off on this machine's build of the same
files (``port-signoff9``, ``-j 4``) printed ``SIGNOFF PASS ecrx_port: 29
passed`` with ``record`` judged, and its figures equal the committed ones.

The top's checks, in one make beside the sign-off run (``top-checks7``),
all passed:

=============================  =============================================
Target                         Result (``top-checks7``)
=============================  =============================================
``top-eco-wires``              PASS: 0 of 53,109 untouched nets changed,
                               748 touched nets routed again, 763 new
``top-clock-trunk``            pass for each clock: ``clk`` 311.5 of
                               7,412.2 um below M6, 4.20%, skew 91.4 ps at
                               SS and 54.5 ps at FF; ``pclk`` 7.9 of
                               308.0 um, 2.57%, skew 51.2 and 30.9 ps
``top-test-clock-trunk``       ``top_clk_only.toml`` rejected: ``clock
                               pclk of ecrx_top is left out``
``check_top_floorplan``        all targets met
``slvt``                       pass, 18.5% of 25,745 and 27.4% of 53,994
                               cells
``reset_sim``                  PASS, 33 control outputs known after reset
``scan_flush_top``             PASS, 29 chains of 36,436 scan flops
``flat_timing``                PASS: func SS setup +30.4 ps, hold +24.6 ps;
                               func FF hold +7.7 ps; shift SS setup
                               +2,581.9 ps, FF hold +7.7 ps; 29 excepted
                               endpoints, 0 unconstrained
``top-spare-coverage``         PASS, farthest of 7,472 registers 24.3 um
                               from its cluster; 84 routed spare nets clear
                               of 225 trunk nets of both clocks; 42
                               clusters, 73.5 um2, 0.98%
``top-clock-slew``             PASS, 9,478 clock pins at 60 ps or less
=============================  =============================================

The top's sign-off figures: setup +9.7 ps at SS, hold +24.6 ps at SS and
+10.0 ps at FF in both modes, shift setup +2.97 ns, clock slew at typical
38.6 ps, clock skew 76.2 ps, port skew 23.2 ps, static drop 0.64%,
184.0 mW, 53,994 cells, 7,520.5 um2, 0 judged DRC markers (409,710 in the
rules that stock blocks break too), LVS traced clean, mutants 93.3% and
95.0% with survivors 23, 29 and 101, coverage 99.3% of lines and 97.6% of
branches. Against release 1.2 (``top-signoff10``): setup +0.1 ps, hold at
SS -0.1 ps, two more cells, two more stock markers; every other figure
equal.

``make handoff`` then ran on these databases (``handoff7``, 03:50 to
03:58:05 UTC, exit status 0): the view check passed on both levels
(``handoff_check: ecrx_port PASS``, ``handoff_check: ecrx_top PASS``; at
the top func SS setup +9.7 ps and hold +24.6 ps, func FF hold +10.0 ps,
every figure of the views equal to the database's and to sign-off's, 0.0 ps
apart), and the keep-out check passed on the top's LEF and GDS. Both
manifests name ``f2360b5...-dirty``: the run's records, ``runs/signoff.csv``
among them, were not yet committed.

4. State
========

Each of the top's two clocks has at most 5% of its trunk wire below M6,
each trunk is routed ahead of the signal nets, and the report fails when a
clock of the level is left out. The partition's single clock is reported
as before (2.98% below M5). The layout run changed the top's layout from
release 1.2's; no ECO script or metal patch was written for it, and none
that the flow had before became unneeded.

The partition's own checks ran on this machine's build after the records
above (``port-checks3``, ``make -k spare_coverage
test_spare_coverage_routed check_floorplan scan_flush clock_slew``, exit
status 0): ``spare_coverage`` PASS, farthest of 4,828 registers 24.1 um
from its cluster, with the changed ``--trunk-clock`` option;
its failing case rejected (``1 spare nets touch the clock trunk``);
``check_floorplan`` all targets met; ``scan_flush`` PASS, 4 chains of 4,828
scan flops; ``clock_slew`` PASS, 5,855 clock pins at 60 ps or less. All
equal release 1.2's figures.

The release bars, the hand-off with its trunk reports and a ``make
signoff`` from an empty ``build/`` in a clean clone ran on this state
afterwards (section 5).

The trunk route and the report define the trunk differently: the route
takes the nets from the port whose every load drives a clock net, and
stops at a net with any other load; the report takes every net from the
port that reaches no register clock pin. The report's ``pclk`` trunk has
two nets more than the route's (section 2), and its ``clk`` trunk more nets
than the route's 219, which the signal route lays under the clock layer
range.

5. Release bars, hand-off and a clean build
===========================================

The release bars ran in the working checkout at ``46b8591``, whose stages
were built at ``f2360b5`` with the same inputs, each with its own output
folder: ``signoff run signoff/ecrx_port.toml --release -j 4``
(``port-release6``, 05:01:39 to 05:19:33 UTC) printed ``SIGNOFF PASS
ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, and ``signoff run signoff/ecrx_top.toml --release -j 8``
(``top-release6``, 05:29:16 to 06:13:14 UTC) printed ``SIGNOFF PASS
ecrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``.
Their mutant draws left the same survivors as release 1.2's: 16, 22, 95
and 98 in the partition's, 23, 29 and 101 in the top's, each kept with its
argument in the run record of the bench and mutants.

The requirements list a per-level report of clock trunk wire by layer among
the deliverables, and the hand-off folders did not carry it. ``make
handoff`` now runs each level's trunk report again, stops if it fails, and
copies it as ``LEVEL_clock_trunk.txt``, which the manifest lists with the
database, SPEF, constraints and trunk settings it comes from (``56eb924``).
``handoff8`` (05:19:40 to 05:29:01 UTC, exit status 0) passed the view
check on both levels and the keep-out check with both reports in place,
17 files in the partition's folder and 18 in the top's. With the
partition's report replaced by ``false`` on the command line,
``make handoff-port`` stopped with exit status 2 before copying any view.

``make signoff`` of ``46b8591`` ran in a clean clone with the locked limits
beside it and ``build/`` empty (``release7``, 04:59:43 to 09:12:12 UTC,
4 h 12 min 29 s), beside the release bars above. It built every stage:
the partition's in 1,960 s (synthesis 64, floorplan 54, placement 168,
tree 107, global route 451, route 875, finish 141, views 78), the top's in
9,886 s (synthesis 113, floorplan 77, placement 346, tree 366, global route
2,267, route 1,347, finish 476, repair 3,931, slew stage 915, views 118).
The repair's route stopped once with ``DRT-1231`` on
``cw_slot[25]$_DFF_P_/SI``, routed that net again, and ended with 0
router violations. The top's routed database before the repair is the same
file, byte for byte, as the working build's; every stage report of the top
(tree, global route, repair, slew stage at SS and FF) and the partition's
final database are the same too. The top's final database has the working
build's size, 158,901,977 bytes, but 13,633,544 of its bytes differ; which
records differ was not examined. Both levels passed the sign-off command
with ``record`` judged against the committed ``runs/signoff.csv``,
``SIGNOFF PASS ecrx_port: 29 passed`` and ``SIGNOFF PASS ecrx_top: 30
passed``, with every figure of their reports equal to ``port-signoff9``'s
and ``top-record3``'s. Every project check passed: the trunk reports
(2.98% below M5; ``clk`` 4.20% and ``pclk`` 2.57% below M6), flat timing
(``func`` SS +30.4 ps, ``shift`` SS +2,581.9 ps), the wire comparison,
both floorplan checks, the reset simulation (33 control outputs known),
scan flush (4 chains of 4,828 and 29 chains of 36,436 flops), spare
coverage and clock transition at SS (5,855 and 9,478 clock pins at 60 ps or
less). The run ended with exit status 0 and left the checkout clean.

The clone was then brought to ``7496303``, which changes the hand-off and
the records but no stage's inputs, and ``make handoff`` ran in it
(``handoff9``, 09:12:36 to 09:23:16 UTC): every stage current, exit status
0, the view check PASS on both levels with every figure equal to
``handoff8``'s, the keep-out check PASS, 17 and 18 files listed, and both
manifests name ``7496303`` with no local change. The handed-over netlist,
Liberty views and trunk reports are byte-equal to ``handoff8``'s; the top's
GDS differs in its bytes, and no layout comparison of the two was run.

