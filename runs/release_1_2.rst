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

3. State
========

Release 1.2 is not closed. The partition with its spares passes the
sign-off command and every partition check. The top has not been routed to
sign-off with its spares. Its clock transition at SS stands in
``signoff/pending`` with its figures, and ``make signoff`` fails on it.
Not run: the top's repair and slew pass with the spares, the top's
sign-off, the top checks, ``make handoff`` on the new databases,
``make signoff-record``, and the release run.
