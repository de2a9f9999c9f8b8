.. ----------------------------------------------------------------------------
.. clock_trunk_attempt3.rst    Run record: clock trunk routed before the nets
.. ----------------------------------------------------------------------------

=================================================
ecrx_port clock trunk routed ahead of the nets
=================================================

1. Wire below M5
================

The routed trunk of ``port-leaf-final1`` (the tree of the leaf-order
record) was read path by path from its database with the odb wire decoder.
The shapes are those that the clock trunk report counts, and they add up to
262.3 um below M5 against the report's 262.2 um. Each segment below M5 was
put with the nearest trunk pin. The wire falls into two kinds, given in the
table below for that run and for ``port-leaf-final2``, the same tree with
BUFx6f leaves.

================================  ================  ================
Wire below M5                     port-leaf-final1  port-leaf-final2
================================  ================  ================
Runs more than 1 um from a pin    100.3 um          94.6 um
  of which on M4                  96.3 um           94.5 um
  in segments, on nets            27, 12            22, 9
Within 1 um of a pin              161.9 um          154.9 um
  M2, M3, M4                      16.9, 83.9, 61.1  18.3, 80.5, 56.1
Total, share of the trunk         262.3 um, 15.8%   249.5 um, 15.1%
================================  ================  ================

The runs are trunk wire laid on M4 over 0.4 to 11.5 um, parallel to the M6
that global routing planned. In ``port-leaf-final1``, global routing gave
four of the 45 trunk nets M4 guides of their own (``clk_trunk_0_3``,
``0_5``, ``0_14`` and ``1_5``), and these hold 80.8 of the 100.3 um. Why it
did so, against the clock layer range, was not traced. The other 19.6 um
lie where the global routes are on M5 and M6. The rest is pin access: jogs
on M2 along the clock gates' M2 pin, M3 risers of 0.1 to 0.5 um and M4 jogs
from the access point to wherever the net's own M5 or M6 passes.

Both come from the detailed router. It takes the global routes as a cost,
not a bound, and ``set_routing_layers -clock`` binds only the global
router. Its maze search charges a via as four pitches of wire, so that a
path on M4 saves two vias at each end against one on M6, and a pin joins
the nearest piece of its own net through the lower layers rather than
climbing straight to M5. This reading rests on the router's source and on
the routed wire, not on a trace of its search. Congestion is not the
cause: the trunk of ``port-leaf-final1`` routed alone on its global routes,
every other net removed, gave 15.4% after the first router iteration and
16.6% after five.

2. Change
=========

``trunk_route.py`` runs at the end of the global-route stage, after its
timing report. It routes the trunk first and alone, in a copy of the
database that holds only the trunk nets, the cells and the grid. M2, M3 and
M4 are closed by obstructions everywhere except a window around each trunk
pin, 0.15 um wider than the pin on either side and 0.09 um taller. A window
that meets an M5 strap pair is widened 0.25 um past it, so that a free M5
track lies above the pin (131 of 436 windows). The router then finds no
lower path other than a short stack at each pin, and no other net competes
for the upper tracks. The routed trunk is copied into the stage's database
with every path FIXED, which the detailed router of the route stage keeps
and routes the signal nets around. Any router violation left on the trunk
stops the stage and leaves its database as global routing wrote it. With
windows of the pins' own size and no strap clearance, on the global routes
of ``port-leaf-grt2``, the stage stopped as it must::

    trunk_route: 2023 router violations on the trunk, see /tmp/t3/bad_drc.rpt

That case was cut to three router iterations (``--iterations 2``). Left to
the router's own end, it still held 1,895 violations after 19 iterations
and was stopped by hand.

The trunk is every net from the clk port whose loads all drive clock nets,
which is the trunk of the clock trunk report (45 nets), found without the
timing engine. The stage printed::

    trunk_route: 45 trunk nets, 436 pin windows, 131 widened past M5 straps, 1486 obstructions on each of M2,M3,M4
    trunk_route: M2      5.6 um
    trunk_route: M3     18.0 um
    trunk_route: M4     33.2 um
    trunk_route: M5    866.2 um
    trunk_route: M6    744.5 um
    trunk_route: total 1667.4 um, fixed

The trunk's own route took 3 minutes on 4 threads and ended with no
violation after six iterations (203 after the first). The rest of the flow
is unchanged.

3. Run
======

The run ``port-trunk3-final1`` took the tree of ``port-leaf-final2``: its
database after the clock tree stage was copied byte for byte, and global
routing on it gave the same congestion report, 149,472 um of wire and the
same timing as ``port-leaf-grt2``. Its stages were run on 4 threads
(``NUM_CORES`` in ``backend.mk``, for this trial only). A copied build is
out of date in every stage in another worktree, since a stamp's hash
covers the ORFS command line with its absolute paths, so this run used the
stage recipes (``port-grt-steps``, ``port-route-steps``,
``port-finish-steps``, ``port-clock-trunk``). ``make clock_trunk`` was then
run from synthesis through the stamped stages (``port-trunk3-final2``, 46
minutes). Its synthesis, floorplan, placement and clock tree databases
equal those of ``port-leaf-final2`` and its final database equals that of
``port-trunk3-final1``, byte for byte. The detailed route of the signal
nets around the fixed trunk ended clean::

    [INFO DRT-0195] Start 0th optimization iteration.    Number of violations = 8060.
    [INFO DRT-0195] Start 3rd optimization iteration.    Number of violations = 17.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.  Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The clock trunk report (``make port-clock-trunk``) read::

    Trunk nets 45, leaf nets 348

    Layer        Wire um   Share %
    M2               5.6       0.3
    M3              18.0       1.1
    M4              33.2       2.0
    M5             866.2      51.9
    M6             744.5      44.6
    Total         1667.4     100.0

    Trunk wire below M5: 56.8 um, 3.40% (limit 5.0%)  pass

    Corner    Insertion min ps  Insertion max ps   Skew ps
    SS                   188.4             223.0      34.6
    FF                   107.1             126.1      19.0

Of the 56.8 um, 0.2 um lies more than 1 um from a pin. The access is
0.13 um a pin on average, against 0.35 um in ``port-leaf-final2``, and 295
of the 437 pins take less than 0.1 um.

4. Figures
==========

The figures of the trial are given in the table below, against the adopted
tree as the leaf-order record gives it (``porttrial``, section 4) and
against ``port-leaf-final2``, whose inputs the trial shares up to global
routing. Timing is the functional mode on the extracted parasitics, from
the stage reports (``final_SS.txt``, ``final_FF.txt``). Skew and insertion
are the clock trunk report's, without derates.

============================  ===============  ================  ==================
Figure                        porttrial        port-leaf-final2  port-trunk3-final1
============================  ===============  ================  ==================
Trunk wire below M5           15.80%           15.05%            3.40%
Trunk wire below M5, um       262.2            249.4             56.8
Trunk wire, total             1,659.0 um       1,656.9 um        1,667.4 um
Setup slack, SS               24.9 ps          28.0 ps           28.8 ps
Hold slack, SS                18.4 ps          24.1 ps           25.0 ps
Setup slack, FF               154.7 ps         156.0 ps          156.3 ps
Hold slack, FF                6.3 ps           6.3 ps            6.3 ps
Skew, SS                      34.5 ps          33.9 ps           34.6 ps
Skew, FF                      21.7 ps          17.7 ps           19.0 ps
Insertion, SS                 192.5-227.0 ps   188.5-222.4 ps    188.4-223.0 ps
Insertion, FF                 108.3-129.9 ps   107.7-125.4 ps    107.1-126.1 ps
Scan enable delay, SS         386.6 ps         387.8 ps          386.6 ps
Cell area                     3,731.0 um2      3,730.6 um2       3,730.6 um2
Cells                         25,286           25,249            25,249
Router violations             0                0                 0
Detailed route                2,377 s, 3 thr.  404 s, 8 thr.     871 s, 4 thr.
============================  ===============  ================  ==================

The trunk grew by 10 um, all of it on M5 and M6, and no timing figure
moved by more than 1.3 ps against ``port-leaf-final2``.

5. Outline, pins and grid
=========================

The abstract that ``make port-views-steps`` wrote from the trial's database
was compared with that of ``port-leaf-final2``. The two are equal line for
line, obstructions included: size, all 250 pins and the M6 straps of VDD
and VSS. The routed databases were also compared by odb with those of
``port-leaf-final2`` and ``port-leaf-final1``: the die and core areas, the
286 pin shapes and the 24,293 supply shapes and vias on M1 to M6 are equal
in all three. The change acts after global routing, so the floorplan and
grid scripts did not run differently.

6. Sign-off
===========

With the target met, the full sign-off run was made on the trial's
database on three cores (``signoff run signoff/ecrx_port.toml -j 3 --out
build/signoff/trunk3_full``, 27 minutes), without ``--record``. It passed::

    SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures against those of ``port-leaf-signoff2`` are given in the table
below.

=============================  ==================  ==================
Figure                         port-leaf-signoff2  port-trunk3-final1
=============================  ==================  ==================
Setup slack, func SS           28.0 ps             28.8 ps
Hold slack, func FF            6.3 ps              6.3 ps
Setup slack, shift SS          3.713 ns            3.714 ns
Clock slew                     58.1 ps             56.8 ps
Clock skew                     20.9 ps             21.7 ps
Port skew                      9.7 ps              9.8 ps
Static IR drop                 0.82%               0.82%
Power                          28.48 mW            28.47 mW
Wire, total                    106,325 um          106,061 um
Router and deck violations     0, 0                0, 0
=============================  ==================  ==================

7. Not run or open
==================

The trunk's route is judged by the detailed router alone. A trunk that it
cannot route inside the windows stops the stage, and there is no fallback
to the earlier flow. The pin windows (0.15 by 0.09 um) and the strap
clearance (0.25 um) were set on this floorplan and not varied, and the
figures come from one placement. The ``--iterations`` option was added
after both runs and is unset in the flow. The trunk's wire stays FIXED in
the final database, which extraction, the views and sign-off read as
routed wire. The sign-off run was not recorded in ``runs/signoff.csv``.
The trial's Liberty views were written but not compared with the current
ones, and the top was not rebuilt on them.
