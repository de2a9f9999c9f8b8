.. ----------------------------------------------------------------------------
.. release_1_2.rst    Run record: spare cells and clock transition at SS
.. ----------------------------------------------------------------------------

=====================================================
Release 1.2: spare cells and clock transition at SS
=====================================================

1. Spares in the partition
==========================

The partition was rebuilt from synthesis with the spare clusters of commit
``fe0eec2`` (run ``port-spares1``), in the build folder of release 1.1's
``release4``. Synthesis ran again because the placement hook's name in the
flow settings changed, and it gave the same netlist: the floorplan again
printed a core of 93.91 x 100.44 um and a die of 96.07 x 102.60 um. The
placement hook printed::

    spare_sites: 16 clusters cover 4828 registers within 24.0 um, 5 shared by region
    spares: 21 clusters of 15 cells

Its global route stopped in the trunk route, whose scratch copy of the
database removes every other net and was refused one of the spares' tie
nets::

    [ERROR ODB-0364] Attempt to destroy dont_touch net spare_01_high

Both trunk routes now clear the flags in their scratch copy only
(``d92a1f0``), and the partition was routed to its views. Its sign-off
(``port-signoff6``) then failed on clock slew alone::

    FAIL  clocks       8 of 10 items passed, 113 s
            fail slew/func/TT: 61.789 ps (at most 60), g_lane[2].u_bank/read_data[10]$_DFFE_PP_/CLK; 7 of 4870 pins over

The leaf buffer ``clk_leaf_52`` drove 30 flops in release 1.1 (56.8 ps)
and 31 here, three of them spare flops, over the same 17 x 20 um. The same
leaves read 68.7 ps at SS in release 1.1 already, against the
specification's 60 ps at SS, which the sign-off command judges only at
typical, and gates of type ``ICGx3`` on 9 to 12 flops read 61.9 ps. Until
then no check of the project measured clock transition at SS.
``scripts/clock_slew.tcl`` (``make clock_slew top-clock-slew``) now does,
on every clock pin of the routed level. On release 1.1's partition it
printed::

    clock_slew: FAIL, 60 of 5617 clock pins over 60 ps at this corner, worst 68.7 ps at g_lane[2].u_bank/read_data[10]$_DFFE_PP_/CLK

The free leaves now take at most 24 flops, which the halving of the groups
makes about 15 (128 leaf buffers in place of 64), and gates on more than 8
flops are ``ICGx5`` (``47a3f2d``). The partition was built again from its
clock tree (``port-slew1``, clock tree 96 s, global route 359 s, detailed
route 759 s, finishing 116 s, views 59 s), and its checks ran on it
(``port-signoff7``)::

    SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_slew: PASS, 5855 clock pins at 60 ps or less

The bench items of that run were those of the working tree at the time, in
which the new mutant runs were still being written, so ``port-signoff7`` is
a trial and not the record.

The figures before and after are given in the table below. Before is
``port-signoff5`` (release 1.1), after is ``port-signoff7``.

==============================  ================  ================
Figure                          Release 1.1       Spares, 24-flop
                                                  leaves
==============================  ================  ================
Setup slack, func SS            +28.8 ps          +38.0 ps
Hold slack, SS and FF           +25.0, +6.3 ps    +26.4, +7.7 ps
Shift setup, SS                 +3.71 ns          +3.72 ns
Clock slew, TT (sign-off)       56.8 ps           30.3 ps
Clock slew, SS (own check)      68.7 ps           44.0 ps
Clock skew, port skew           21.7, 9.8 ps      36.4, 17.2 ps
Clock power                     1.80 mW           2.31 mW
Power                           28.47 mW          28.99 mW
Static drop, worst rail         0.82%             0.82%
Placed cells                    25,249            25,745
Cell area                       3,730.6 um2       3,799.2 um2
Utilization, start and routed   52.0%, 55.0%      52.4%, 55.7%
Die                             96.07 x 102.60    96.07 x 102.60
Trunk wire below M5             3.40%             2.98%
Stage time, clock tree to       1,412 s           1,389 s
views
==============================  ================  ================

The spares cost 36.7 um2 and 315 cells. The rest of the growth, about
32 um2 and 180 cells, and 0.5 mW of clock power, comes from the smaller
leaves. The abstract keeps its 250 pins exactly as in release 1.1 and its
SIZE of 96.066 x 102.6 um. The spare check on the routed partition
printed::

    pass  no spare cell in the keep-out or in a channel (0 areas)
    pass  42 routed spare nets keep clear of 79 trunk nets (2299 shapes)
    pass  4828 registers, each within 30 um of a cluster: farthest 24.1 um, g_lane\[1\].u_bank/g_queue\[0\].value\[27\]$_DFF_P_ from spare_14
    info  21 clusters of 15 cells, 36.7 um2, 0.97% of 3799 um2 of standard cells
    spare_coverage: PASS

``runs/ecrx_port/spares.csv`` is the cluster list that it wrote.

2. Spares and the tree at the top
=================================

The top was built on that partition twice side by side: with its release
1.1 tree (``top-spares1``) and with a tree changed for the 60 ps at SS
(``top-exp1``, in a second checkout). On release 1.1's top the new check
printed::

    clock_slew: FAIL, 66 of 9230 clock pins over 60 ps at this corner, worst 82.1 ps at clk_branch_u_port2/A

The worst pins were the branch buffers at the end of the spine's two arms,
each arm on three branches over about 300 um, the clock inputs of the
key-equation gates' copies and of the taps, on level-0 trunk buffers of 12
loads, and the leaves behind ``ICGx3`` gates on three or four leaves. The
trial tree has ``BUFx16f`` trunk buffers, level-0 buffers on 8 loads, arms
on two branches at most and ``ICGx5`` gates for three leaves or more.

Both placements put the spares alike::

    spare_sites: 34 clusters cover 7472 registers within 24.0 um, 8 shared by region

The results by stage are given in the table below, at SS unless marked.

============================  ======================  ======================
Stage                         ``top-spares1``         ``top-exp1``
============================  ======================  ======================
Clock tree, setup and hold    -7.9 ps, +13.5 ps;      -46.9 ps, +12.6 ps;
                              FF hold -17.6 ps        FF hold -17.7 ps
Global route, setup, hold     -0.0 ps, +14.3 ps;      -42.7 ps, +20.0 ps;
                              FF hold +10.7 ps        FF hold +11.9 ps
Detailed route                stopped, signal 9       1,415 s
Finished, setup and hold      -                       +1.8 ps, +11.1 ps;
                                                      FF hold +3.9 ps
Clock pins over 60 ps at SS   -                       4 of 9,440, worst
                                                      87.3 ps
============================  ======================  ======================

Release 1.1's global route read -31.6 ps at SS. The trial's one failing
path at clock tree and global route is the input ``isp2_ready`` into
``u_port2``, whose capture clock at the partition's pin came earlier with
the faster spine, and it met timing once routed and extracted.

``top-spares1``'s detailed route was killed by the kernel when the two
tops' detailed routes ran at once: it had reached 24.6 GB beside the
trial's route, on the machine's 47 GB. Only one top detailed route may
run at a time. ``top-exp1``'s repair (``top-eco``) stopped in its route::

    eco_route: marker net VSS is not a signal net of the database

The repair route now routes only the changed net of a marker against a
supply net (``55a2d14``), and the repair was started again on
``top-exp1``'s finished top. On the trial's finished top the four pins
over 60 ps at SS are the inputs of the level-1 trunk buffers and one tap::

     87.3 ps  clk_trunk_1_3/A
     81.8 ps  clk_trunk_1_2/A
     70.7 ps  clk_trunk_1_0/A
     62.8 ps  clk_tap_31/A

They sit on the nets of the two level-2 trunk buffers, four loads each,
which need a stage more or a shorter reach.

``top-exp1``'s repair, started again, ended after 3,030 s. Before it the
extracted top read -58.2 ps of setup at SS and -4.2 ps of hold at FF; it
added 569 cells for FF hold, 35 at SS and 89 in shift, and its report read
+1.8 ps at SS and +10.0 ps of hold at FF. Its slew pass and sign-off were
not run, since the tree changed again.

3. The top's trunk in pairs
===========================

The level-2 buffers of ``top-exp1`` stood at the centre of four level-1
buffers spread over 170 um and reached them over up to 108 um of wire; the
buffer ``clk_trunk_0_29`` took the two taps east of the decoder, 117 um
apart, and the flow's repair put a buffer on its long branch. A reach of
79 um (``clk_trunk_1_7``) stayed under 60 ps. The clock tree script now
pairs the buffers above level 0 and halves a level-0 group while the half
perimeter of its loads exceeds 120 um (``a0d6dae``). On ``top-exp1``'s
placement that keeps every trunk net within about 66 um of its buffer, a
figure from a script that repeats the grouping on the placed tap and gate
positions and was not committed. The global route's estimate of clock
transition did not show the trunk inputs on ``top-exp1`` (its ten pins over
60 ps were leaf pins, which met the limit once routed), so the tree was
judged on the routed top.

The top was built again from its clock tree in the main build folder on
``port-slew1`` (``top-tree2``). The tree printed::

    clock_tree: 32 trunk buffers at level 0
    clock_tree: 16 trunk buffers at level 1
    clock_tree: 8 trunk buffers at level 2
    clock_tree: 4 trunk buffers at level 3
    clock_tree: 2 trunk buffers at level 4
    clock_tree: 1 delay stages, registers minus partitions' flops 20.5 ps slow, 7.1 ps fast

The two extra levels took the place of one of ``top-exp1``'s two delay
stages. On the finished top, before its repair, the clock transition check
printed::

    clock_slew: PASS, 9476 clock pins at 60 ps or less

and at a limit of 45 ps its worst pin was 53.7 ps, a syndrome
accumulator's clock pin on a leaf; the trunk inputs no longer lead.

============================  ======================  ======================
Stage                         ``top-exp1``            ``top-tree2``
============================  ======================  ======================
Clock tree, setup and hold    -46.9 ps, +12.6 ps;     -32.6 ps, +13.0 ps;
                              FF hold -17.7 ps        FF hold -10.5 ps
Global route, setup, hold     -42.7 ps, +20.0 ps;     -33.3 ps, +28.9 ps;
                              FF hold +11.9 ps        FF hold +11.7 ps
Finished, setup and hold      +1.8 ps, +11.1 ps;      +7.4 ps, +23.2 ps;
                              FF hold +3.9 ps         FF hold +6.9 ps
Finished cells, area          52,959, 7,439.3 um2     53,318, 7,470.6 um2
Clock pins over 60 ps at SS   4 of 9,440, worst       0 of 9,476, worst
                              87.3 ps                 53.7 ps
Stage time, tree to finish    -                       346 + 1,950 + 1,427
                                                      + 507 s
============================  ======================  ======================

The repair (``top-eco``, 3,447 s the first time) read the extracted top at
-52.6 ps of setup at SS under the flow's constraints, whose ISP ready
budget is 60 ps tighter than the specification's, and -2.6 ps of hold at
FF. It added 461 cells for FF hold, 32 at SS and 56 in shift, resized 7,
and routed 1,119 nets in two attempts with no other net changed. Its report
read +7.1 ps at SS and +9.9 ps of hold at FF, with two slew misses (129.3
and 123.0 ps at ``wire18927/A`` and ``wire18926/A``). The slew pass
repaired them with four buffers, and the sign-off command's timing then
failed (``top-slack1``, ``--only slack,clocks``)::

    fail output_setup/func/SS: -0.000843 ns (at least 0), u_port5/isp_data[4] to isp5_data[4]; 2 of 256 endpoints miss, by 0.001361 ns in all

Two ``BUFx2`` of the slew pass, in series on that output's 129 ps net,
had taken it from +30.4 to -0.8 ps. The slew pass had timed them on
unrouted nets, and read +7.1 ps. The stage now runs two rounds
(``72de8ba``): the slew repair, routed, finished and extracted, and then a
setup repair in the func mode at SS, against the specification's
constraints, on paths under 5 ps of slack. On the routed top the second
round printed::

    eco setup_SS before: setup -0.8 ps, hold 25.3 ps, hold tns 0.0 ps, slew misses 0
    eco setup_SS: 2 cells resized in place
    eco setup_SS: 0 new cells, 4 nets to route again

Both cells changed their threshold voltage only, and the top's report
then read +6.8 ps at SS. Since ``eco.tcl`` changed, the repair ran again
(3,875 s) and gave the same cells and routes; the slew stage took 960 s.
The results were checked as given in section 4.

4. Sign-off and checks of the repaired top
==========================================

The sign-off command ran on the repaired top with ``--record``
(``top-record1``)::

    SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 31 min 25 s. Its figures: setup +6.8 ps at SS, hold +25.3 ps at
SS and +9.9 ps at FF, shift setup +2.96 ns, clock slew at typical 39.5 ps,
clock skew 77.5 ps, port skew 23.1 ps, static drop 0.64%, 184.0 mW, 53,871
cells and 7,511.1 um2, 0 judged DRC markers (410,602 stock), LVS clean.
Release 1.1's top (``top-signoff9``) read +28.9 ps, +18.7 and +10.1 ps,
48.6 ps of clock slew, 180.2 mW and 53,433 cells. The spares cost the top
73.5 um2. The three worst setup endpoints at SS are the outputs
``isp5_data[5]`` (+6.8 ps) and ``isp5_data[4]`` and the input ``isp2_ready``
into ``u_port2``; no spare cell lies on their paths in the report.

The top checks ran on it (``top-checks4``). Each passed but flat timing:

=============================  =============================================
Check                          Result
=============================  =============================================
``top-clock-slew``             PASS, 9,476 clock pins at 60 ps or less;
                               worst 58.4 ps at ``wire19208/A``
``top-spare-coverage``         PASS, farthest register 24.3 um from its
                               cluster; 42 clusters, 73.5 um2, 0.98%
``top-eco-wires``              PASS
``check_top_floorplan``        all targets met
``slvt``                       partition 18.5%, top 27.4%
``top-clock-trunk``            4.25% of trunk wire below M6; skew 317.5 ps
                               at SS, 195.2 ps at FF
``reset_sim``                  PASS, 33 control outputs known after reset
``scan_flush_top``             PASS, 29 chains of 36,436 scan flops
``flat_timing``                FAIL, func SS -11.9 ps over 9 endpoints
=============================  =============================================

The worst clock pin at SS moved from 52.0 to 58.4 ps at ``wire19208/A``,
a repair buffer of the flow on the spine's net towards the east arm,
between the finished top and the repaired one, which leaves 1.6 ps. The
cause was not looked for.

Flat timing, both netlists with each partition's SPEF once per instance,
printed::

    Run         Setup WNS  Setup TNS  Hold WNS  Crossing S  Crossing H  Return S  Return H
    func SS         -11.9      -61.4      25.3        75.3        54.3     179.7     163.4
    func FF         186.4        0.0       7.7       464.2        13.2     525.8      68.6
    FAIL  func SS: violation setup -11.9 ps  u_port5/u_port_io/isp_data[5]$_SDFF_PN0_/QN -> isp5_data[5]
    FAIL  func SS: violation setup -10.4 ps  isp2_ready -> u_port2/u_port_io/u_skid_gate/u_icg/ENA

The nine endpoints are the outputs ``isp5_data[4]`` and ``[5]`` from
``u_port5`` and the input ``isp2_ready`` into the enables of seven clock
gates of ``u_port2``. The sign-off command, which times each partition by
its view, passed them: its worst setup slack at SS is +6.8 ps, at ``isp5_data[5]``.
Release 1.1 read +12.9 ps flat. On ``isp5_data[5]`` the two reports
differ at the partition's pin: sign-off, by the view, reaches
``u_port5/isp_data[5]`` at 553.8 ps, and flat timing reaches the
partition's output buffer ``u_port5/output201/Y`` at 584.0 ps, 30.2 ps
later; the required times differ by 11.8 ps. Why the view's clock to
output is shorter than the flat path was not traced. A second lead, not
checked: no repair stage after the clock tree repairs setup under the
flow's ISP ready budget, 60 ps tighter than the specification's, which the
repair read at -52.6 ps before it ran. Flat timing fails ``make signoff``.

5. Derates of the views and the west arms of the spine
=====================================================

The machine was new at this step: ``build/`` was empty, and both levels were
built again from committed files at ``0d5eaec``. The partition came out
equal to ``port-slew1``: its sign-off with ``--record`` (``port-record2``,
``signoff run signoff/ecrx_port.toml --record -j 6``) printed ``SIGNOFF PASS
ecrx_port: 28 passed`` and wrote ``runs/signoff.csv`` byte for byte as
``port-record1`` had, and ``make clock_trunk check_floorplan scan_flush
spare_coverage clock_slew`` passed (``port-checks2``; clock slew at SS, 5,855
pins at 60 ps or less).

The views carry no derate
-------------------------

The 30.2 ps by which flat timing reached ``u_port5/output201/Y`` after the
view's ``u_port5/isp_data[5]`` (section 4) are the derates. The top's
constraints set a derate of 1.0 on the partition views, on the ground that
the views are written with the partition's derates applied.
``write_timing_model`` applies none: a flop behind two clock buffers,
driving an output through a buffer, gives the same model with and without
``build/tech/derate.tcl`` while its own report moves from 135.472 to
147.936 ps (``make test_view_derate``, whose failing case is the derated
model scaled by 1.092). On the rebuilt partition, timed in a session of its
own with the views' constraints, ``isp_data[5]`` is reached at 333.7 ps
without the derates and at 363.7 ps with them, 30.0 ps apart, and the SS
view's clock to output at 10 fF reads 332.7 ps. Release 1.1 and the work of
sections 1 to 5 were timed so by the sign-off command at the top, which was
therefore optimistic on every path through a partition view's delay arcs.

The top's mode constraints now derate the views' arcs like every other cell
(``0d5eaec``), the sign-off configuration no longer gives a reason for
instance derates under 5%, since there are none, and the hand-off
constraints no longer append derate lines of 1.0. A view's setup and hold
values at the partition's inputs are timing checks, which take no derate,
so they stay optimistic by the derates' share of the paths inside the
partition; flat timing covers them. The repair of the routed top also
repairs setup at SS under the flow's budgets now.

The west arms of the spine
--------------------------

The top rebuilt with these changes (``top-derate1``) finished at +5.7 ps at
SS by the views, its worst path the input ``isp2_ready`` into ``u_port2``,
and every ISP output 23.7 ps or more (``isp5_data[5]`` +46.7 ps). Flat timing
of the finished top, func at SS only, read -8.5 ps on ``isp2_ready`` into
four clock gates of ``u_port2`` (``flat-derate1``), and the repair's setup
step at SS changed no cell on it (-54.3 ps under the flow's budgets before
and after). The cause is the clock: the early arrival at each partition's
clock pin at SS was 193.3, 195.1, 116.6, 178.8, 179.0 and 203.3 ps for
``u_port0`` to ``u_port5``. The spine pairs its branches into arms of two.
The east side paired them from the channel outwards, ``u_port3`` with
``u_port4``, behind two repair buffers on the long net from the spine; the
west side paired them from its far end, ``u_port0`` with ``u_port1``, which
left ``u_port2``, the partition beside the channel, an arm of its own with a
short net. Its input ``isp2_ready`` was captured 62 ps before ``u_port3``'s
and has been the top's worst path at every stage since release 1.1. The
west side is now paired from the channel outwards as well (``top-arms1``).

``top-arms1`` was built in a checkout of its own with that change, from
synthesis, beside ``top-derate1``'s repair. At SS, under the flow's
budgets, its clock tree read +4.5 ps and its global route +1.6 ps (1,663 s),
against -32.6 and -42.0 ps; its detailed route took 1,196 s. Finished, it
reads +19.3 ps at SS by the views, hold +23.6 ps at SS and +6.1 ps at FF,
53,231 cells and 7,464.7 um2. Flat timing of the finished top, func at SS
only, passed at +39.4 ps (``flat-arms1``).

Pins without access in the repair route
---------------------------------------

``top-derate1``'s repair stopped in the second attempt of its route::

    [ERROR DRT-1231] Pin u_err_counters/counts\[503\]$_SDFF_PN0_/SE does not have access point

The pin's net, a scan enable leaf, was not among the nets to route. The
repair route now reads such pins from its log, takes the wires off their
nets, names them as touched and runs the attempt again in a new session.
Replayed on ``top-derate1``'s first attempt, it released
``scan_en_leaf_81_out`` and ran the attempt again; that run was stopped
at 80% of an iteration to free memory for ``top-arms1``, so its end was not
seen. ``top-arms1``'s repair met the same stop twice in its second attempt,
on ``u_scheduler/port_request[3]`` (D) and ``cw_slot[25]`` (SI), and
released one net each time.

Repair, sign-off and checks of ``top-arms1``
---------------------------------------------

The repair (``top-eco``, 5,476 s) added 627 cells for hold at FF in func,
39 at SS and 93 in shift at FF; its route routed 1,491 nets in the first
attempt and 24, then 25 and 26, in the second, with 0 router violations, and
released 8 nets that the router changed. The repaired top read -4.2 ps at
SS at ``isp5_data[5]``. The slew stage (948 s) repaired two slew misses, which
took the paths through them to -23.3 ps once routed and extracted, and its
setup round resized four cells: the final top reads +9.6 ps at SS and
+200.4 ps at FF, hold +24.7 ps at SS and +10.0 ps at FF, with no slew miss,
53,992 cells and 7,520.4 um2 (``top-arms1-eco``).

In the same checkout, with the locked limits beside it, ``signoff run
signoff/ecrx_top.toml -j 12 --record`` (``top-record2``, 26 min 31 s) printed::

    SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +9.6 ps at SS, hold +24.7 ps at SS and +10.0 ps at FF,
shift setup +2.97 ns, clock slew at typical 38.6 ps, clock skew 76.2 ps,
port skew 23.3 ps, static drop 0.64%, 184.0 mW, 0 judged DRC markers
(409,708 stock), LVS clean. The partition's record run there
(``port-record3``) printed ``SIGNOFF PASS ecrx_port: 28 passed`` with the
figures of ``port-record1``. ``runs/signoff.csv`` holds both runs'
figures. The top's checks (``top-checks5``) all passed:

=============================  =============================================
Check                          Result
=============================  =============================================
``flat_timing``                PASS; func SS +30.1 ps, hold +24.7 ps; func
                               FF hold +7.7 ps; shift SS +2,582.3 ps, FF
                               hold +7.7 ps
``top-clock-slew``             PASS, 9,478 clock pins at 60 ps or less
                               (57.0 ps worst in the view check at SS)
``top-spare-coverage``         PASS, farthest register 24.3 um from its
                               cluster; 42 clusters, 73.5 um2, 0.98%
``top-eco-wires``              PASS
``check_top_floorplan``        all targets met
``slvt``                       partition 18.5%, top 27.4%
``top-clock-trunk``            4.20% of trunk wire below M6
``reset_sim``                  PASS, 33 control outputs known after reset
``scan_flush_top``             PASS, 29 chains of 36,436 scan flops
=============================  =============================================

``make handoff`` then ran there (``handoff-check2``): the view check passed
on both levels, every figure of the database equal to the handed-over
files' and to sign-off's (func SS +9.6 ps, func FF hold +10.0 ps at the
top), and the keep-out check passed on the top's LEF and GDS. Its manifests
name ``5bf2ac2...-dirty``, since that checkout held the record run's new
``runs/signoff.csv``, which is committed after it.

6. State
========

Release 1.2 is the commit that records section 7. Its sign-off rests on
``release5`` and ``release6`` (section 7): every stage built from an empty
``build/`` in a clean clone of ``798c998``, and ``make signoff`` of
``5298282``, whose stage inputs are the same files, ending with exit status
0 on those databases. A ``make signoff`` of the fixed commit from an
empty ``build/`` has not run. The figures of sections 2 to 4
(``top-record1``, ``top-checks4``) were taken with the views' arcs
underived and are superseded.

7. Release run
==============

Commit ``798c998`` was cloned afresh into a folder of its own, with the
locked limits beside it and ``build/`` empty, and ``make signoff`` was run
in it from 06:11:31 UTC (``release5``). It ended at 10:58:19 UTC, 4 h 46 min
48 s of wall time, with exit status 2. Nothing was stopped, changed or run
by hand inside it. Both levels passed the sign-off command with ``record``
judged against the committed ``runs/signoff.csv``::

    SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every project check passed but one, which could not run: the
partition's ``clock_slew`` stopped on ``STA-0453`` (``BUFx4_ASAP7_75t_R``
not found), because it was handed no Liberty file (``CORNER_LIBS=" "``).
The Liberty lists come from ``build/tech/liberty.mk``, which the tech stage
writes; make reads it when it starts, so in the first make of an empty
``build/`` every recipe that uses the lists directly got none. The other
targets of that first make reach them through a second make, and the top's
checks run in a second make of their own, so only the partition's
``clock_slew`` met it; earlier runs of the check had all started with
``build/tech`` in place. ``5298282`` gives ``liberty.mk`` a rule, so that
make builds the tech stage and reads itself again before any goal. A probe
target in a fresh clone with an empty ``build/`` (``make --eval 'probe:
tech ; ...' probe``) counted 0 files in ``TECH_LIB_SS`` at ``798c998`` and
16 at ``5298282``. No stage's inputs changed.

Stage times from the stage stamps: partition synthesis 81 s, floorplan
47 s, placement 167 s, clock tree 107 s, global route 426 s, detailed route
963 s, finishing 148 s, views 78 s; top synthesis 93 s, floorplan 69 s,
placement 327 s, clock tree 349 s, global route with the trunk route
2,087 s, detailed route 1,348 s, finishing 429 s, repair (``top-eco``)
5,727 s, slew stage (``top-eco-slew``) 1,130 s, views 131 s. The finished
top read +19.3 ps at SS and hold +23.6 ps at SS and +6.1 ps at FF, the
repaired and slew-passed top +9.6 ps at SS and hold +24.7 ps at SS and
+10.0 ps at FF, as ``top-arms1``. The repair route stopped three times in
its second attempt on ``DRT-1231`` and routed the named nets again, then
ended with 0 router violations, released 8 nets that the router changed
and routed the 1,501 touched nets in 2 attempts, as in ``top-arms1``.

The clone was then fast-forwarded to ``5298282`` and ``make signoff`` run
again in it (``release6``, from 11:29 UTC): every stage printed
``current``, and it ended at 12:26:12 UTC with exit status 0 after 56 min: both levels passed the
sign-off command again (29 and 30 passed) and every project check passed,
the partition's ``clock_slew`` among them.

=============================  =====================================================
Target                         Result (``release5``, ``release6`` where it differs)
=============================  =====================================================
``signoff_port``               ``SIGNOFF PASS ecrx_port: 29 passed; not applicable:
                               frozen, antenna, rebuilt, levels, faults``
                               (``port-signoff8``)
``clock_trunk``                pass, 63.4 um, 2.98% below M5; skew 47.3 ps at SS,
                               24.9 ps at FF
``check_floorplan``            all targets met
``scan_flush`` (partition)     PASS, 4 chains of 4,828 scan flops; 42 spare flops
                               out of the chains
``spare_coverage``             PASS, farthest of 4,828 registers 24.1 um from its
                               cluster; 21 clusters, 36.7 um2, 0.97%
``clock_slew`` (partition)     ``release5``: could not run (STA-0453, no Liberty);
                               ``release6``: PASS, 5,855 clock pins at 60 ps or less
``top-signoff``                ``SIGNOFF PASS ecrx_top: 30 passed; not applicable:
                               frozen, antenna, rebuilt, faults`` (``top-signoff10``)
``top-eco-wires``              PASS: 0 untouched nets changed, 746 touched nets
                               routed again, 761 new
``top-clock-trunk``            pass, 311.3 um, 4.20% below M6; skew 91.4 ps at SS
                               and 54.5 ps at FF
``check_top_floorplan``        all targets met
``slvt``                       pass, 18.5% of 25,745 and 27.4% of 53,992 cells
``reset_sim``                  PASS, 33 control outputs known after reset
``scan_flush_top``             PASS, 29 chains of 36,436 scan flops
``flat_timing``                PASS: func SS setup +30.1 ps, hold +24.7 ps; func FF
                               hold +7.7 ps; shift SS setup +2,582.3 ps, FF hold
                               +7.7 ps; 29 excepted endpoints, 0 unconstrained
``top-spare-coverage``         PASS, farthest of 7,472 registers 24.3 um from its
                               cluster; 42 clusters, 73.5 um2, 0.98%
``top-clock-slew``             PASS, 9,478 clock pins at 60 ps or less
=============================  =====================================================

The sign-off figures (``port-signoff8``, ``top-signoff10``): partition setup
+38.0 ps at SS, hold +26.4 ps at SS and +7.7 ps at FF, shift setup
+3.72 ns, clock slew at typical 30.3 ps, static drop 0.82%, 28.99 mW,
25,745 cells, 3,799.2 um2; top setup +9.6 ps at SS, hold +24.7 ps at SS
and +10.0 ps at FF, shift setup +2.97 ns, clock slew at typical 38.6 ps,
clock skew 76.2 ps, port skew 23.3 ps, static drop 0.64%, 184.0 mW,
53,992 cells, 7,520.4 um2, 0 router violations, 0 judged DRC markers
(409,708 in the rules that stock blocks break too), LVS clean. Every figure
equals the record runs' (``port-record3``, ``top-record2``), and the
``record`` item passed at both levels, so ``runs/signoff.csv`` was left
as committed and the clone stayed clean.

Release bars, each with its own output folder outside the clone, on
``798c998``: ``signoff run signoff/ecrx_port.toml --release -j 4``
(``port-release5``, 06:45:31 to 07:01:25 UTC, beside the run) printed
``SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``; ``signoff run signoff/ecrx_top.toml --release
-j 8`` (``top-release5``, 10:40:17 to 11:27:32 UTC, beside the top's checks)
printed ``SIGNOFF PASS ecrx_top: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``. Their mutant draws printed as survivors
exactly the seven that section 4 of the run record of the bench and
mutants keeps as survivors, each with its argument: 16, 22, 95 and 98 in
the partition's draw, 23, 29 and 101 in the top's. Mutants 13, 14 and 107
were not among them. The bars were not run
again on ``5298282``, whose change touches no file that they read.

``make handoff`` then ran in the same clone on ``5298282`` (``handoff6``, 7 min,
exit status 0): both levels' view checks passed (``handoff_check: ecrx_port
PASS``, ``handoff_check: ecrx_top PASS``), the keep-out check passed on the
top's LEF and GDS (0 obstructions or pins in the keep-out, the OVERLAP
footprint equal to the outline less the keep-out, every GDS shape inside its
layer's obstructions and pins), and both manifests name commit
``5298282e78d2...`` with no local change. The clone was clean after it.

A ``make signoff`` of ``5298282`` from an empty ``build/`` has not run; the
evidence for that commit is ``release5`` (every stage from an empty
``build/``, stage inputs unchanged by the fix) and ``release6``.

