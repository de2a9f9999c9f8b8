.. ----------------------------------------------------------------------------
.. closure_trunk_eco.rst    Run record: the top's trunk and the routed repair's held nets
.. ----------------------------------------------------------------------------

==========================================================
ecrx_top: trunk route on M6 and M7, repair with held nets
==========================================================

This record follows the run record "ecrx_top rebuilt on the partition with
its trunk route", whose section 5 left two of the project's checks failing:
the top's clock trunk share below M6 (15.12% against the specification's 5%)
and the routed repair's wire comparison (15 untouched nets moved). Both were
traced to their cause on the databases of that build, tried on copies, and
then put into the flow; the top was rebuilt from its global route.

1. Top clock trunk, third attempt
=================================

Cause
  The trunk report of top-eco4 was split by net kind with the report's own
  definition of the trunk (nets from ``clk`` that reach no register clock
  pin, 177 nets):

  ===========================  ==========  ===========  ========
  Nets                         Wire um     Below M6 um  Share %
  ===========================  ==========  ===========  ========
  Spine and register tree      3,075.1     231.4        7.5
  Nets into clock gates        1,279.4     392.1        30.6
  Gated nets to leaf buffers   2,448.6     404.8        16.5
  ===========================  ==========  ===========  ========

  The global route kept the guides of the nets into clock gates on the
  signal layers (370 um of M5 guide beyond the pin cells), and their
  detailed route ran along M5 for up to 27 um (``clk_trunk_0_3_out``: 110.8
  of 222.0 um below M6). The router applies its clock layer range
  (``set_routing_layers -clock M6-M7``) only to a net that reaches no
  register clock pin, and it counts a clock gate's clock pin as one, so a
  net into a gate is a leaf to it. The remaining share, on the spine and the
  register tree, is pin access made beside the signal nets.

Trial on a copy of top-grt5 (top-trunk-trial2)
  Every other signal net removed, the trunk's 177 nets routed globally on
  M6 and M7 only (one overflow on M7, accepted), then in detail on M2 to M7
  with no obstruction: 5.41% below M6 (M2 30.9, M3 123.0, M4 114.8, M5 96.4,
  M6 3,817.0, M7 2,563.8 um), 0 violations after two router iterations.
  The guides below M6 covered whole pin cells, where the router joined
  neighbouring leaf buffers' pins on M3 (runs of 2 to 2.5 um at the taps).

Trial with pin windows (top-trunk-trial3)
  As trial 2, with each guide below M6 cut to a window around the net's
  pins in it: 0.1 um beyond the pin on M1 to M4, and on M5 0.1 um across
  and 0.8 um along, which reaches past an M6 strap pair over the pin. 5,037
  guides became 5,198 windows. 4.11% below M6 (M2 16.2, M3 66.9, M4 66.0, M5
  128.3, M6 3,879.1, M7 2,587.5 um), 0 violations after two iterations, 9.5
  minutes on six threads.

In the flow (top-grt6)
  ``flow/ecrx_top/top_trunk_route.py`` runs trial 3 at the end of the
  global-route stage, on four threads, and writes the trunk into the
  database as FIXED wire, as the partition's trunk route does. It gave the
  same figures as trial 3 (277.5 of 6,744.0 um below M6, 4.11%). The
  signal nets' detailed route (top-route4, 20.2 minutes on 12 threads, 0
  violations) kept the trunk: on the finished top (top-finish4) the same
  split reads 93.9 um below M6 on the spine and register tree, 45.1 um on
  the nets into gates and 138.5 um on the gated nets, 4.11% in all.

2. Routed repair with every untouched net held
==============================================

Cause
  The repair's detailed route ran on the whole database and moved the wires
  of neighbours to make room for the new cells' nets (15 untouched nets on
  top-eco4). A FIXED wire type does not stop that.

Change
  ``flow/ecrx_top/eco_route.py`` now routes the repair's nets. It loads the
  repaired database in a session of its own and turns every routed net that
  the repair did not touch into a special net whose wire becomes special
  wires of the same shapes: each segment and via of its paths, and each
  patch (its offsets counted from the last point of its path, checked
  against the DEF of ``_0000_``). The detailed router then routes only the
  touched nets around the held shapes. Their wires are copied into a second,
  untouched copy of the repaired database, and every copy is checked shape
  for shape. ``eco_finish.tcl`` then fills the rows and writes the results.

Trials on the repaired database of top-eco4, func FF pass repeated
  - Held nets keep their global-route guides: the router stops with
    DRT-0218 (a guide not connected to the design). Their guides are
    cleared.
  - 236 violations after the first iteration, 11 after the third and
    still 11 after the fifth, all shorts on M2 between a new net and a held
    one, at a new cell's pins. Stopped.
  - The router crashed (SIGSEGV in ``updateDbAccessPoints``) when it wrote
    its access points back over those that the flow's route had stored. The
    stored access points are cleared first; the crash did not come back.
  - After six iterations, 10 violations, each against a held net. Those 10
    nets are released (named as touched and routed again). A second route
    in the same session stopped with DRT-0218 on exactly those nets, since
    the router keeps the first route's special nets, so each attempt now
    runs in a session of its own.
  - Attempt 2, with the 10 released nets: 0 violations; 1,150 nets routed
    and copied (1,140 touched by the repair, 10 released), no other net
    changed.

The released nets are routed again on purpose and are listed in
``touched.txt``, so the wire comparison treats them as touched; the stage's
log names them. The comparison still judges every other net.

3. Rebuild from global route
============================

The top was rebuilt from its global route with both changes (the stages
before it unchanged and current), on the thread counts that the makefiles
fix. Figures of the flow's stage reports, sign-off constraints, one corner a
session:

==================  ===========  ==========  ==========  ===========  ========
Stage               SS setup ps  SS hold ps  FF hold ps  Slew misses  Cells
==================  ===========  ==========  ==========  ===========  ========
top-finish3 (old)   21.7         3.4         -0.5        1            52,810
top-finish4         29.8         9.3         1.5         1            52,810
top-eco5            30.0         18.7        10.1        1            53,428
top-eco-slew1       29.5         18.7        10.1        0            53,433
==================  ===========  ==========  ==========  ===========  ========

top-grt6
  The global route as before (5.35% usage, no overflow), then the trunk
  route of section 1: 0 violations, 4.11% below M6.

top-route4
  The signal nets routed around the fixed trunk: 10,747 violations after
  the first iteration (10,776 in the release run's route without it), 0 at
  the end, 327,371 um of wire, 20.2 minutes on 12 threads.

top-eco5
  The four repair passes added 43, 0, 22 and 553 cells. ``eco_route.py``'s
  first attempt ended its 64 iterations with 5 violations, each against a
  held net (``clk_gated_leaf_7_6_out``, ``fix_mask[15]``, ``net16507``,
  ``net18806``, ``rd_data[160]``); the second attempt routed 1,245 nets with
  0 violations. The stage took 56 minutes. On the extracted result one pin
  broke the data slew limit: ``wire18913/A`` at 133 ps against 110 ps at SS.
  Its driver, ``wire25104``, is a BUFx2 that the repair's slew step had
  inserted on its estimated wire; the routed net runs 83.1 um on M2 and M3,
  as long as the distance between its pins, so it was the estimate and not
  a detour around held wires that missed.

top-eco-slew1
  A last slew pass (``make top-eco-slew``) on top-eco5's extracted
  parasitics found 15 pins inside the 20% margin, resized one cell and added
  5 buffers on 10 nets. Its route released one held net (``net18932``) and
  routed 11 nets with 0 violations. No slew miss is left at either corner.
  11 minutes.

``make signoff`` then ran on this build (make-signoff2, 31 minutes):

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
Partition sign-off          SIGNOFF PASS, 28 passed (port-signoff4)
Top sign-off                ended by the kernel's out-of-memory killer (the sign-off
                            command's process at 14.5 GB) while the release run's two
                            release bars ran beside it; run again alone, see below
Repair's wire comparison    PASS: 53,353 untouched nets with the same wires, 0 changed;
                            631 touched nets routed again, 623 new, 0 lost their wires
Top clock trunk             PASS: 277.5 of 6,744.0 um below M6, 4.11%; insertion
                            212.7 to 530.6 ps at SS, 130.5 to 332.6 ps at FF
Partition clock trunk       PASS: 3.40% below M5
Flat timing (flat-eco3)     PASS: func SS setup +9.7 ps, func FF hold +6.3 ps, shift
                            SS setup +2,572.3 ps, shift FF hold +3.7 ps; no
                            unconstrained endpoint, 29 excepted ones
Scan flush                  PASS: 4 chains of 4,828 flops; 29 chains of 36,436
Reset simulation            PASS: 33 of 33 control outputs known after reset
SLVT share                  PASS: partition 18.8%, top 27.7%
Floorplan checks            every target met at both levels
==========================  ===========================================================

Top sign-off, run alone (top-signoff5)
  ``make top-signoff`` on top-eco-slew1 failed ``lvs`` on one short,
  ``clk_tap_8_out`` to ``u_scheduler/net16086``, on M2 at (250.80, 114.28)
  um. Every check that had ended passed (slack, electrical, clocks, ir,
  rtl, gatesim, power, sdc among them); the run was stopped after 13
  minutes to repair the short. The trunk route had run a 1.1 um M2 wire of
  ``clk_tap_8_out`` east from the tap's output over the pin A of
  ``u_scheduler/_2562_``, and the signal route later put that pin's access
  via (VIA12, with its M2 pad) under the wire. The router reported no
  violation: both the fixed wire and the pin's access via are fixed to it.

Repair of the short (top-eco-slew2)
  ``flow/ecrx_top/trunk_shorts.py`` now runs in the last slew stage after
  the slew pass. It indexes every metal rectangle below M6 of the other
  routed nets (segments, each metal layer of each via, patches) and finds
  each trunk net with a rectangle that overlaps or touches one on the same
  layer. Such a trunk net loses its wires and is named as touched, and
  ``eco_route.py`` routes it again with the slew pass's nets, every other
  net held. On top-eco-slew1 it found exactly the one short that LVS had
  found, in 12 seconds.

Top sign-off and checks on top-eco-slew2 (top-signoff6, top-checks1)
  ``make top-signoff``, alone, 27.5 minutes: ``SIGNOFF FAIL ecrx_top (not
  signed off): 27 passed; failed: routing, drc``. LVS is clean. The
  routing check found 18 corner-spacing markers (M2 7, M3 10, M4 1) and the
  deck 15 corner-to-corner spacing markers (M2.S.6 6, M3.S.6 9) at the same
  places. Each of the 18 pairs holds one net that the repair routed again
  (touched, new or released) and one that it held, for example
  ``clk_tap_8_out`` and ``scan_en_leaf_196_out`` on M4, and
  ``rd_data[103]`` and ``u_scheduler/net25074`` on M2 and M3. The router
  reported none of them: it holds its new wires to shorts and spacing
  against special-net shapes (attempt 1's 10 shorts), but not to corner
  spacing. Every other check passed: setup +29.6 ps at SS, hold +18.7 ps at
  SS and +9.8 ps at FF, shift setup +2.87 ns, clock slew 48.6 ps at TT, worst
  data slew 105.9 ps, static drop 0.53% on VDD and 0.63% on VSS, 180.2 mW,
  clock skew 115.4 ps.

  ``make -k top-eco-wires top-clock-trunk slvt scan_flush_top flat_timing``
  (top-checks1, 12.7 minutes) passed every target: 0 of 53,352 untouched
  nets moved (632 touched nets routed again, 623 new); 280.9 of 6,743.2 um
  of trunk wire below M6, 4.17%, insertion 212.7 to 530.4 ps at SS and
  130.5 to 332.5 ps at FF; SLVT 27.7%; 29 chains of 36,436 flops shifted;
  flat timing func SS setup +9.6 ps, func FF hold +6.3 ps, shift SS setup
  +2,572.5 ps, shift FF hold +3.8 ps (flat-eco4). The partition's checks,
  the floorplan checks and the reset simulation, whose inputs did not
  change, passed in make-signoff2.

The clock trunk report of top-eco-slew2 (``make top-clock-trunk`` within
top-checks1), each corner in a session of its own::

    Clock trunk of ecrx_top, clock clk
    Trunk nets 177, leaf nets 662
    Layer        Wire um   Share %
    M2              15.4       0.2
    M3              68.4       1.0
    M4              66.9       1.0
    M5             130.3       1.9
    M6            3877.7      57.5
    M7            2584.6      38.3
    Total         6743.2     100.0
    Trunk wire below M6: 280.9 um, 4.17% (limit 5.0%)  pass
    Corner    Insertion min ps  Insertion max ps   Skew ps
    SS                   212.7             530.4     317.8
    FF                   130.5             332.5     202.1

``make handoff`` on this build (handoff3) passed the partition's view check
and failed the top's on setup, 16.5 ps below sign-off at func SS (run
record *Hand-off files and their check*, section 7).

4. Left open
============

- The top's routing and DRC checks: 18 and 15 corner-spacing markers left
  by the held-net repair route (section 3). They stand in
  ``signoff/pending``. Ways to close them, not tried: a step like
  ``trunk_shorts.py`` that finds corner-spacing pairs between a routed-again
  net and a held one and releases the held net for another attempt; or
  held shapes drawn as routing obstructions widened by the corner spacing
  in the route's session of its own.
- The top's hand-off check: setup from the views 16.5 ps below sign-off at
  func SS, worst at the output ``isp5_data[5]``; cause not found.
- The partition's trunk and the top's share now pass, and the wire
  comparison passes, but ``make signoff`` on this build fails on the two
  sign-off items above, and no run from a clean checkout was made of this
  commit.
- The flow's constraints still time ``isp*_ready`` 60 ps tighter than the
  view asks (-max 540): the repair passes read -30.2 ps on them where
  sign-off reads +29.6 ps.
- ``eco_route.py``'s first attempt runs the router's 64 iterations even
  when a few violations against held nets stay from the fourth on (40
  minutes on top-eco5); a lower count for the first attempt would save most
  of that.
