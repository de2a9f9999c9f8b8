.. ----------------------------------------------------------------------------
.. closure_corner.rst    Run record: corner spacing of the repair route, hand-off constraints
.. ----------------------------------------------------------------------------

==========================================================
ecrx_top: corner spacing of the repair route, hand-off SDC
==========================================================

This record follows the run record "ecrx_top: trunk route on M6 and M7,
repair with held nets", whose section 4 left the top's ``routing`` and
``drc`` checks failing on ``top-eco-slew2`` (sign-off ``top-signoff6``), and
the run record "Hand-off files and their check", whose section 7 left the
top's hand-off check failing on setup.

1. Corner spacing after the held-net repair route
=================================================

Cause
  Sign-off's routing check found 18 corner-spacing markers and the deck 15
  (M2.S.6 6, M3.S.6 9), 17 distinct net pairs. Each pair is one net that
  ``eco_route.py`` routed and one that it held as special wires. Measured on
  the database, the pairs' Euclidean gaps were 18.2 to 19.7 nm on M2 and M3
  (rule 20 nm) and 24.2 nm on M4 (rule 40 nm). The detailed router keeps
  its new wires clear of special-net shapes for shorts and side spacing,
  but not for corner spacing, and it reports no violation for them.

Check used to find them
  The router's own rule check (``drt::check_drc`` over the die, about 215 s
  at 8 threads) on the final database of ``top-eco-slew2`` found 45
  two-net corner-spacing markers, which include all 17 of sign-off's pairs.
  The same check on ``top-finish`` (before any repair) found 30 such
  markers, 27 of them also on ``top-eco-slew2``; sign-off flags none of
  them, so markers between two nets that the repair did not change are not
  acted on.

Trials on copies of ``top-eco6`` (the repair of the same build), not in the flow
  ==========================================  =====================================
  Way                                          Result
  ==========================================  =====================================
  Release the held nets of the pairs that a    152 pairs after the first attempt,
  geometric corner test finds, route every     271 after the second: not converging
  touched net again
  Route both nets of each pair again, every    112 nets gave 252 pairs
  other net held
  Check's markers: route the new net again,    23, 5 and 8 markers in three
  its partner an ordinary net, every other     attempts; the router moved about a
  net held                                     third of the partners next to held
                                               shapes
  ==========================================  =====================================

Change (commit "Repair route: a die-wide rule check ...")
  ``eco_route.py`` now runs its first attempt as before, every untouched
  net held, and then the die-wide check in a session of its own with every
  net ordinary again. Each marker between two nets of which the attempt
  changed one sends the changed net to a further attempt. In that attempt no
  net is held: every other net keeps its wires as an ordinary net, so that
  the router keeps every rule against it, and any net whose wires the
  router changes is released, named in the touched list that the wire
  comparison reads, and its new wires are kept. The route ends when an
  attempt's check leaves no such marker; six attempts at most, 20 router
  iterations each, 8 threads.

Result
  See sections 3 and 4.

2. Hand-off check of the top
============================

Cause
  The top's mode constraints set a cell derate of 1.0 on the partitions'
  timing views, which carry the derates inside them. ``write_sdc`` leaves
  out a derate of exactly 1.0 as the default, so the handed-over SDC
  derated the views' arcs again with the global late factor of 1.092: the
  arc to ``u_port5/isp_data[5]`` read 332.9 ps in the check against 304.8
  ps in sign-off, and setup at func SS 13.1 against 29.6 ps. With the two
  derate lines appended to a copy of the SDC, the check read 29.6 against
  29.6 ps.

  At FF the difference of 9.0 ps (setup, both modes) had another cause: the
  port budgets count from the register nearest the mean clock arrival, and
  the handed-over constraints fixed the register chosen at SS
  (``u_decoder/u_chien_forney/even_low[3][0]``), while sign-off chooses it
  at each corner (at FF ``u_apb_regs/event_pending[7]``, 9 ps earlier).

Change (commit "Hand-off constraints: ...")
  ``flow/handoff/constraints.tcl`` appends the two derate lines of the
  partitions' views, and ``make handoff`` writes the constraints of each
  mode at SS, TT and FF, each with the reference register chosen at its
  corner; the check reads each corner's own file.

Result
  Not yet measured: ``make handoff`` needs the repaired top, which no run of
  this record finished (sections 3 and 4).

3. Run from a clean checkout (release2)
=======================================

Commit ``73fa46d`` (both changes above) was cloned afresh, with ``build/``
a link to an empty folder, and ``make signoff`` was run in it. It started
at 11:24:35 UTC and ended at 13:49:26 UTC (2 h 25 min) with exit status 2,
since the routed repair failed.

Stage times from the run's log: partition synthesis 57 s, floorplan 41 s,
placement 161 s, clock tree 109 s, global route 384 s, detailed route 780 s,
finishing 112 s, views 60 s; top synthesis 84 s, floorplan 69 s, placement
305 s, clock tree 368 s, global route with the trunk route 1,634 s,
detailed route 1,404 s, finishing 469 s, routed repair failed after 2,286 s.

==========================  =====================================================
Target                      Result
==========================  =====================================================
``signoff_port``            ``SIGNOFF PASS ecrx_port: 27 passed``; setup +28.8 ps
                            at SS, hold +6.3 ps at FF, 25,249 placed cells, the
                            same figures as ``port-signoff4``
``clock_trunk``             pass, 56.8 um, 3.40% of the partition's trunk below M5
``check_floorplan``         all targets met
``scan_flush`` (partition)  PASS, 4 chains of 4,828 scan flops
``top-eco``                 FAIL, see below; so ``top-signoff``,
                            ``top-eco-wires``, ``top-clock-trunk``, ``slvt``,
                            ``scan_flush_top`` and ``flat_timing`` did not run
                            or stopped on the missing repaired top
``check_top_floorplan``     all targets met
``reset_sim``               PASS, 33 control outputs known after reset
==========================  =====================================================

The repair passes gave the same figures as before (func SS: 5 cells
resized, 43 new, 93 nets; shift SS none; shift FF 22 new cells; func FF 553
new cells, 1,106 nets). The repair route then ran as follows
(``build/ecrx_top/eco/route.log``):

- attempt 1: 53,362 nets held as 863,449 special shapes, 1,240 routed, 5
  router violations;
- check of attempt 1: 703 markers over the die, 23 of them between two nets
  of which the attempt changed one; 14 nets to route again;
- attempt 2: no net held, 54,588 ordinary nets with wires, 14 to route;
  1 router violation, 16 of the 54,588 ordinary nets changed by the router
  (18 min 23 s of routing, 29.5 GB peak);
- the copy of the routed wires then stopped on ``clknet_0_pclk``, whose
  path carries a non-default rule: the copy did not handle the decoder's
  rule operation.

The copy now takes the rule over to the same non-default rule of the
written database (commit "Repair route: copy the non-default rule of a
routed path"); copying both rule nets of the attempt-1 database into a
second copy of it gave equal shapes.

4. Attempt 2 again, on the saved attempt 1 (eco-route-a2)
==========================================================

``eco_route.py`` of ``c0d227e`` was run by hand from attempt 2 on a copy of
``release2``'s saved first attempt (8 threads):

- attempt 2: 14 nets routed, 1 router violation, 16 of 54,588 other nets
  changed and released (among them ``clknet_0_pclk`` and
  ``clk_gated_leaf_7_6_out``, clock nets whose wires the trunk figures
  count); the copy with the non-default rule passed its shape check;
- check of attempt 2: 684 markers over the die, 1 between two nets of which
  the attempt changed one (was 23 after attempt 1); 1 net to route again;
- attempt 3 had started when the session ended; its result is not known.

No repaired top of this route has been finished, signed off or compared.
That clock nets are released by the open attempts is a weakness for the
trunk share, not yet measured.

5. Run from a clean checkout of main (release3)
===============================================

Commit ``b426078`` was cloned afresh, with ``build/`` a link to an empty
folder, and ``make signoff`` was run in it from 16:06:33 UTC. The partition
passed again with the figures of ``release2`` (``SIGNOFF PASS ecrx_port: 27
passed``; the lock item was not applicable, since the clone had no locked
limits beside it at that time; trunk 3.40%, floorplan, scan flush of 4
chains of 4,828 flops). The top was built to its finishing stage with the
stage times of the release record (section 5 there), and its repair passes
gave the figures of ``release2`` again (func SS 5 cells resized and 43 new,
func FF 553 new, shift FF 22 new, shift SS none). The repair route then ran:

- attempt 1: 53,362 nets held, 1,240 routed, 5 router violations; check:
  703 markers over the die, 23 caused by the route;
- attempt 2: 14 nets routed, none held, 1 router violation, 16 other nets
  changed and released (as in ``eco-route-a2``); check: 684 markers, 1
  caused, a short on M2 between ``u_scheduler/net16086`` and the trunk net
  ``clk_tap_8_out``;
- attempt 3: ``u_scheduler/net16086`` routed again, 1 router violation, 2
  other nets released; check: the same short, 1 caused marker.

The short lies where the trunk's fixed M2 wire of ``clk_tap_8_out`` (from
x = 250.524 to 251.622 um at y = 114.282 um, between the tap buffer
``clk_tap_8`` and the leaf ``clk_leaf_57``) runs over the cell
``u_scheduler/_2562_`` (XNOR2x2), whose pin A is on
``u_scheduler/net16086``: the pin's access via on M2 overlaps the trunk wire
(read from ``routed_attempt3.odb``). Routing the signal net alone cannot
clear it, and attempts 4 to 6 would have repeated it and failed the stage
at its sixth attempt. ``make signoff`` was therefore stopped by hand at
19:29:27 UTC, in attempt 4, and the route's check was changed (commit
"Repair route: a marker that two checks in a row find is routed again with
both its nets"): a marker whose pair of nets the check before found as well
sends both nets to the next attempt.

The rest of the top was then run by hand in the same clone, pulled to that
commit, on the same build:

- the check of attempt 3 again with the changed script
  (``eco_route.py --attempt=3 --phase=check``): the pair was found by the
  check before, so ``clk_tap_8_out`` was released with the signal net;
- attempt 4: 2 nets routed, none held, 0 router violations, 1 other net
  changed (already named as touched); check: 683 markers over the die, 0
  caused by the route; 1,259 nets named as touched in 4 attempts;
- the rest of the ``top-eco`` steps, as ``make -n top-eco-steps`` printed
  them (finishing, extraction, GDS, reports), then ``make top-eco-slew-steps``,
  ``make top-handoff-steps``, ``make -o top-handoff top-signoff`` and the top
  checks with ``make -o top-eco-slew``, since the repair stage's stamp was
  not written by the stopped run and make would otherwise have redone it.

The last slew pass (``top-eco-slew``) resized 2 cells and added 5, and
``trunk_shorts.py`` found no trunk net to route again (177 trunk nets
checked). Its repair route held 54,595 nets and routed 12 with 1 router
violation; its check found 685 markers, 2 caused by the route
(``net25098`` and ``u_scheduler/net15948``), which went to a second
attempt.

Result (``top-signoff7``, ``top-checks2``)
  Sign-off of that top (``make -o top-handoff top-signoff``, 32.6 min beside
  the top checks) printed ``SIGNOFF FAIL ecrx_top (not signed off): 27
  passed; failed: routing, drc``, each failing only on its pending row:
  ``nothing fails under the pending row ecrx_top:routing: remove the row``,
  and the same for ``ecrx_top:drc`` (0 judged DRC markers; 409,766 markers
  in 19 rules that stock blocks break too, not judged). LVS traced clean.
  Setup +28.9 ps at SS, hold +18.7 ps at SS and +10.0 ps at FF, shift setup
  +2.86 ns, clock slew 48.6 ps, static drop 0.63%, 180.2 mW. Both rows were
  removed, naming this run. The checks: 0 of 53,337 untouched nets moved
  (647 touched nets routed again, 623 new), top trunk 4.16% below M6 (the
  released clock nets ``clknet_0_pclk`` and ``clk_tap_8_out`` left the
  share under 5%), floorplan, SLVT 18.8% and 27.7%, reset simulation, scan
  flush of 29 chains and flat timing (func SS +12.9 ps, func FF hold +6.3
  ps, shift FF hold +3.1 ps) all pass.

  This top is not the product of one ``make signoff``: the run was stopped
  and its top finished by hand with the commit that followed, as described
  above. A ``make signoff`` from a clean checkout of the present commit is
  still to be run; with the changed check it would take attempt 4 in its
  own course.
