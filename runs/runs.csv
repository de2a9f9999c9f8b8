run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
portbe-cts-stock,ecrx_port,cts,-127.3,-8408.8,-270.2,,,,"trial of TritonCTS with BUFx12 only on the earlier placement, before repair: skew 165 ps at SS, 854 BUFx12"
portbe-cts1,ecrx_port,cts,25.5,0.0,9.1,,,3959.8,"own tree; hold margin 10 ps took 4698 hold buffers"
portbe-cts2,ecrx_port,cts,25.5,0.0,4.1,,,3885.1,"own tree; hold margin 5 ps took 3666 hold buffers"
portbe-grt1,ecrx_port,grt,36.6,0.0,-13.1,0,,3890.8,"70 hold buffers at global route; hold read again from the guides in a session of its own"
portbe-route1,ecrx_port,route,,,,0,0,,"detailed route clean after six iterations in 1132 s"
portbe-final1,ecrx_port,finish,27.3,0.0,0.2,0,0,3890.8,"extracted; trunk below M5 7.9%; skew 62 ps at SS without derates"
portbe-grt2,ecrx_port,grt,36.6,0.0,-4.3,0,,3959.4,"hold margin 11 ps at global route took 1011 hold buffers; hold read again from the guides in a session of its own"
portbe-final2,ecrx_port,finish,28.2,0.0,6.0,0,0,3959.4,"extracted; detailed route clean in 1194 s"
portbe-signoff2,ecrx_port,signoff,25.9,0.0,6.0,0,0,3959.4,"SIGNOFF PASS; IR drop 1.19% of the 1.2% share; clock skew 47 ps, port skew 16 ps; trunk below M5 7.85% (own report) open"
portbe-final3,ecrx_port,finish,28.0,0.0,6.7,0,0,3955.5,"rebuilt with the ISP mark reset; 17 data pins up to 13 ps over the slew limit on one deskew net after extraction"
portbe-final4,ecrx_port,finish,28.2,0.0,6.4,0,0,3958.9,"slew margin of 20% at global route; no slew violation; views rebuilt"
top-place2,ecrx_top,place,-3.9,-3.9,-37.2,,,6744.8,"own scan chains 24 to 28; flops swapped before the floorplan reads the constraints; 26 slew misses, most at scan outputs beside port 0; SLVT 32.1%"
top-place3,ecrx_top,place,0.0,0.0,-35.8,,,6771.5,"west pins above the partitions, a repeater every 60 um; no slew miss; SLVT 32.2%"
top-cts1,ecrx_top,cts,-12.3,,12.2,,,,"own clk tree with gate copies; 3405 hold buffers; FF hold -16.6 ps; 56 slew misses at SS before global routing"
top-grt1,ecrx_top,grt,,,,0,,,"no overflow, 403350 um; repair added 523 buffers; detailed placement failed on 77 of them in the decoder region (DPL-0036)"
top-place4,ecrx_top,place,0.0,0.0,,,,6771.4,"rebuilt with scan ports false in func and the APB crossings' hold cut; 3 slew misses up to 11 ps; SLVT 32.2%; 45718 cells"
top-cts2,ecrx_top,cts,-9.8,,11.6,,,,"rebuild on the committed constraints; 3505 hold buffers; FF hold -22.1 ps; 22 slew misses at SS before global routing"
top-grt2,ecrx_top,grt,0.0,0.0,5.0,0,,,"rebuild on the committed constraints: no overflow; 549 slew buffers, 1504 hold buffers, WNS 0.0 ps over both corners; the stage then stopped in the flow's power recovery (STA-0103 from report_power with two corners)"
top-cts3,ecrx_top,cts,-9.8,,11.6,,,,"rerun for the power recovery setting, same result as top-cts2; report figures read the constraints before the parasitics"
top-grt3,ecrx_top,grt,4.6,0.0,10.8,0,,7344.7,"completed with power recovery off: no overflow; 52091 cells, SLVT 28.4%; one corner a session with the constraints read after the parasitics: SS setup 4.6 ps and hold 17.0 ps, FF hold 10.8 ps"
top-route1,ecrx_top,route,,,,,0,,"87 min on 8 threads; 10072 markers after the first pass, 0 at the end; 323411 um"
top-finish1,ecrx_top,finish,32.5,0.0,-14.0,,,7344.7,"SS setup 32.5 ps, SS hold 2.0 ps, FF hold -14.0 ps over the partitions' PHY pins, 10 slew misses at SS up to 166.5 ps"
top-eco1,ecrx_top,eco,,,,,,,"four passes added 31, 1, 365 and 68 cells; the detailed route began to route every net again (461216 markers at 30% of the first pass) and was stopped"
top-signoff1,ecrx_top,signoff,32.5,,-92.2,,0,7344.7,"SIGNOFF FAIL with 22 checks passed on top-finish1: hold -14.0 ps func FF and -92.2 ps shift SS, 10 slew pins, IR 1.54%, gate-level runs and RTL comparison; DRC 0 judged markers on 291 of 1452 windows; 179.3 mW"
flat-final1,ecrx_top,flat,-8.9,-8.9,-19.7,,,,"flat timing on both levels' final netlists: func SS setup -8.9 ps at one clock-gate enable, func FF hold -19.7 ps over 126 endpoints into the partitions, shift SS scan enable -1063 ps over 8473 pins"
flat-final2,ecrx_top,flat,-8.9,-8.9,-19.7,,,,"flat-final1 again with endpoints under a false path or case analysis counted apart: 0 unconstrained and 29 excepted in func, the chains' first SI pins; slack unchanged"
port-leaf-grt1,ecrx_port,grt,3.3,0.0,10.2,0,,3731.0,"gates drive their flops, chains in clock-leaf order, scan-enable tree; 1058 hold buffers after the tree, 330 at global route; same figures as the trial run porttrial"
port-leaf-final1,ecrx_port,finish,24.9,0.0,6.3,0,0,3731.0,"8 threads, detailed route 7 min, 25286 cells; trunk below M5 15.80% (limit 5%), skew 34.5 ps SS and 21.7 ps FF; scan enable 386.6 ps SS"
port-leaf-signoff1,ecrx_port,signoff,24.9,0.0,6.3,0,0,3731.0,"SIGNOFF FAIL, 27 passed: clock slew at TT 62.8 ps (limit 60) on 15 flops of one BUFx4f leaf of 32 (clk_leaf_63), 60.9 ps on clk_leaf_11; IR and the rest passed"
port-leaf-grt2,ecrx_port,grt,8.7,0.0,9.9,0,,,"BUFx6f free leaves, rebuilt from the tree"
port-leaf-final2,ecrx_port,finish,28.0,0.0,6.3,0,0,3730.6,"25249 cells; worst leaf clock slew at TT 58.1 ps (clk_leaf_52), the rest at most 46.0 ps; trunk below M5 15.05%, skew 33.9 ps SS and 17.7 ps FF"
port-leaf-signoff2,ecrx_port,signoff,28.0,0.0,6.3,0,0,3730.6,"SIGNOFF PASS, 28 passed, on port-leaf-final2: clock slew 58.1 ps at TT, clock skew 20.9 ps, port skew 9.7 ps, IR drop 0.82% of the 1.2% share, 28.48 mW; shift setup +3.71 ns"
top-place5,ecrx_top,place,0.0,0.0,-21.4,,,6809.9,"rebuild on the partition of port-leaf-signoff2 with the new grid, scan-enable tree and port buffers: 46087 cells, SLVT 31.8%, 3 slew misses up to 11.4 ps at scan_out[0]; check_top_floorplan met every target"
top-cts4,ecrx_top,cts,-7.6,-44.6,-17.3,,,7169.2,"balance to the partitions' flops: 2 delay stages, estimate +31.8 ps SS and +14.9 ps FF; 3222 hold buffers in func, 7 in shift; scan_en reaches the partitions' pins with 143.5 ps of its 1.5 ns to spare; 53 slew misses at SS before global routing"
top-grt4,ecrx_top,grt,-0.5,-0.5,11.5,0,,7388.5,"hold margin 12 ps with the PHY inputs timed 15 ps early: 2101 endpoints, 2301 hold buffers, converged in 27 min; 439 slew buffers; no overflow (5.3% usage); SS setup -0.5 ps from cfg_err_limit[17] to u_port5 through 12 repeaters, SS hold 13.9 ps, FF hold 11.5 ps, no slew miss; 52887 cells"
top-route2,ecrx_top,route,,,,,0,,"28 min on 12 threads; 0 markers at the end; 324966 um"
top-finish2,ecrx_top,finish,32.0,0.0,0.2,,,7388.5,"extracted: SS setup 32.0 ps, SS hold 3.7 ps, FF hold 0.2 ps, one data pin 1.1 ps over the slew limit at SS (u_err_counters/place13671/A); 52887 cells"
top-eco2,ecrx_top,eco,,,,,,,"first pass stopped in check_placement (DPL-0033): repair_design had resized 7 locked cells in place, which the detailed placer could not move; resized cells are now legalised with the new ones"
port-trunk3-grt1,ecrx_port,grt,8.7,0.0,9.9,0,,3730.6,"port-leaf-grt2's clock tree database on 4 threads; the clock trunk then routed alone with M2-M4 open only around its pins and kept fixed: 56.8 of 1667.4 um below M5 (3.41%)"
port-trunk3-final1,ecrx_port,finish,28.8,0.0,6.3,0,0,3730.6,"signal nets routed around the fixed trunk, 0 violations after 6 iterations, 871 s on 4 threads; trunk below M5 3.40% (limit 5%), skew 34.6 ps SS and 19.0 ps FF"
port-trunk3-signoff1,ecrx_port,signoff,28.8,0.0,6.3,0,0,3730.6,"SIGNOFF PASS, 29 passed, on port-trunk3-final1: clock slew 56.8 ps, clock skew 21.7 ps, port skew 9.8 ps, IR drop 0.82%, 28.47 mW"
port-trunk3-final2,ecrx_port,finish,28.8,0.0,6.3,0,0,3730.6,"make clock_trunk from synthesis through the stamped stages on 4 threads, 46 min; every database up to the clock tree equal to port-leaf-final2's and the final database to port-trunk3-final1's, byte for byte; trunk below M5 3.40%"
top-signoff2,ecrx_top,signoff,32.0,,0.2,,0,7388.5,"SIGNOFF FAIL on top-finish2 (run with -D final on the flow's variant), 24 passed: setup and hold met in both modes at every corner, RTL comparison passes (the pending rows of both then failed as stale); clock slew 62.3 ps at TT on 6 pclk pins; 1 data pin 111.1 ps at SS; IR 1.08% VDD and 0.63% VSS; DRC 0 judged markers; 180.2 mW"
top-trunk2,ecrx_top,finish,,,,,,,"clock trunk report on top-finish2: 13.45% of 6719 um below M6; insertion 388.3-533.5 ps SS, 231.8-313.5 ps FF without derates"
flat-final2,ecrx_top,flat,-5.2,-5.2,-8.5,,,,"flat timing of top-finish2 with port-leaf-final2: func SS setup -5.2 ps (cfg_err_limit[17] to u_port5), func FF hold -8.5 ps over 121 PHY inputs, shift SS setup +2593 ps (scan enable met), shift FF hold -8.1 ps; two derate lines matched nothing"
scan-top2,ecrx_top,flat,,,,,,,"scan flush of top-finish2 and port-leaf-final2: 29 chains, 36436 scan flops shifted through; reset_sim 33 of 33 outputs known"
top-eco3,ecrx_top,eco,37.7,,10.0,,0,,"four passes: 62, 0, 139 and 767 new cells; detailed route of 1946 touched nets in 49.7 min on 4 threads, 0 markers; 22 untouched nets moved by the router (wire comparison FAIL); the earlier try was killed for memory beside sign-off"
top-eco-signoff1,ecrx_top,signoff,37.7,,10.0,,,,"--only slack,electrical,clocks on top-eco3: setup and hold met in both modes at every corner, no data slew miss; clock slew 62.3 ps at TT on 6 pclk pins"
flat-eco1,ecrx_top,flat,-1.2,-1.2,6.3,,,,"flat timing on top-eco3: not valid, the SPEF of nets that the repair created did not apply to the stage's netlist (1830 problems, 18 unconstrained endpoints)"
port-final3,ecrx_port,finish,28.8,0.0,6.3,0,0,3730.6,"make views from the clock tree on with the trunk route in the flow, 4 threads: 25249 cells, the same area as port-trunk3-final2; trunk below M5 3.40% (make clock_trunk), skew 34.6 ps SS and 19.0 ps FF; check_floorplan met"
port-signoff3,ecrx_port,signoff,28.8,,6.3,,0,,"full sign-off of port-final3: SIGNOFF PASS, 28 passed; IR 0.82%, clock slew 56.8 ps at TT, 28.47 mW"
top-trunk-trial1,ecrx_top,grt,,,,,,,"trunk_route.py on a copy of top-grt4 with M2-M5 closed outside 1018 pin windows: first router iteration 13.3 min with 1482 violations, second not done after 12 more min; stopped, not in the flow"
top-place6,ecrx_top,place,0.0,0.0,-20.7,,,,"rebuild on port-final3's views (slow view at a 60 ps input transition) with the new grid halo: SLVT 31.8%, 2 slew misses"
top-cts5,ecrx_top,cts,-27.0,-69.6,-17.1,,,7171.1,"far pclk loads moved to buffer chains on 2 stock leaves; 2 delay stages, estimate +31.4 ps SS and +14.6 ps FF; 3163 hold buffers in func, 12 in shift; SS setup misses at u_port2 and u_port5 isp_ready, 18 slew misses at SS before global routing"
top-grt5,ecrx_top,grt,-31.6,-44.0,11.7,0,,,"no overflow (5.35% usage); 471 slew buffers, 2218 hold buffers; SS setup -31.6 ps at u_port2/isp_ready and -12.4 ps at u_port5/isp_ready, five repeaters over 107 um from the north ports, all else met; FF hold 11.7 ps; 52810 cells"
top-route3,ecrx_top,route,,,,,0,,"18.3 min on 12 threads; 0 violations at the end; 327955 um"
top-finish3,ecrx_top,finish,21.7,0.0,-0.5,,,7388.0,"extracted: SS setup 21.7 ps, SS hold 3.4 ps, FF hold -0.5 ps at one scan input, one data pin 0.8 ps over the slew limit at SS; highest register clock transition at TT 49.0 ps (own STA script, 62.3 ps on top-eco3); 52810 cells"
top-eco4,ecrx_top,eco,23.1,,10.0,,0,,"make top-eco end to end, 46 min: four passes with 47, 0, 109 and 459 new cells; detailed route of 1232 touched nets, 32 min on 4 threads, 0 violations; SS setup 23.1 ps, SS hold 15.9 ps, FF hold 10.0 ps, no slew miss"
make-signoff1,both,signoff,,,,,,,"make signoff on the built tree of port-final3 and top-eco4, 47.3 min: ecrx_port SIGNOFF PASS; ecrx_top SIGNOFF FAIL only on the pending rows of clocks and ir, which the command asked to remove (top-signoff3); wire comparison FAIL (15 untouched nets moved); top trunk below M6 15.12% FAIL; partition trunk 3.40% pass; floorplan checks met; SLVT 18.8% and 27.7%; reset_sim 33 of 33; scan flush 4 and 29 chains; flat timing PASS"
top-signoff3,ecrx_top,signoff,23.1,,10.0,,0,,"full sign-off of top-eco4 within make-signoff1: 27 passed, clocks and ir failed only on their stale pending rows; clock slew 49.0 ps at TT, static drop 0.63%, 180.1 mW, clock skew 113.5 ps"
flat-eco2,ecrx_top,flat,15.7,0.0,6.3,,,,"flat timing of top-eco4 with port-final3, within make-signoff1: PASS; func SS setup 15.7 ps, func FF hold 6.3 ps, shift SS setup 2575.7 ps, shift FF hold 6.3 ps; no SPEF warning; 29 excepted endpoints, none unconstrained"
top-signoff4,ecrx_top,signoff,23.1,,10.0,,0,,"make top-signoff on top-eco4 after the clocks and ir rows were removed, 25.3 min on 12 jobs: SIGNOFF PASS, 29 passed; setup +23.1 ps at SS, hold +10.0 ps at FF, clock slew 49.0 ps at TT, static drop 0.53% VDD and 0.63% VSS, 180.1 mW, clock skew 113.5 ps, 0 judged DRC markers"
port-release1,ecrx_port,signoff,28.8,,6.3,,0,,"signoff run signoff/ecrx_port.toml --release on port-final3, 9.0 min on 8 jobs: SIGNOFF PASS ecrx_port, 29 passed (record 16 of 16 against runs/signoff.csv); not a clean-checkout run"
top-release1,ecrx_top,signoff,23.1,,10.0,,0,,"signoff run signoff/ecrx_top.toml --release on top-eco4, 24.8 min on 12 jobs: SIGNOFF PASS ecrx_top, 30 passed; the project's own pending rows (top trunk, wire comparison) are not sign-off items; not a clean-checkout run"
top-trunk-trial2,ecrx_top,trunk,,,,,0,,"trial on a copy of top-grt5: the top's 177 trunk nets alone, global route on M6-M7 only (one overflow on M7, accepted), detailed route on M2-M7 with no obstruction; 5.41% of trunk wire below M6 (365.1 of 6745.9 um); the stock route's guides had kept the nets into clock gates on M4 and M5"
top-trunk-trial3,ecrx_top,trunk,,,,,0,,"as top-trunk-trial2 with each guide below M6 cut to a window around the net's pins (0.1 um; M5 0.8 um along): 4.11% below M6 (277.5 of 6744.0 um), 0 violations after two iterations, 9.5 min on 6 threads"
eco-route-trial1,ecrx_top,eco,,,,,,,"eco_route.py on the repaired database of the func_FF pass of top-eco4 (1,140 touched nets, 53,459 held as special wires): guides of held nets stopped the router (DRT-0218); after clearing them, 236 -> 11 violations stuck at M2 shorts with held nets, stopped; writing access points crashed the router until the flow's stored ones were cleared"
eco-route-trial2,ecrx_top,eco,,,,,0,,"eco_route.py as in the flow: attempt 1 left 10 violations, each against a held net; the 10 nets were released and attempt 2, in a session of its own, routed 1,150 nets with 0 violations; a second route in the same session had stopped with DRT-0218 on the released nets"
top-grt6,ecrx_top,grt,-31.6,,11.7,0,,7388.0,"global route as top-grt5 (5.35% usage, no overflow; isp_ready at -31.6 ps on the flow's constraints), then top_trunk_route.py: the trunk routed alone on M6-M7 with pin windows and kept as FIXED wire, 4.11% below M6, 0 violations, 4 threads"
top-route4,ecrx_top,route,,,,,0,,"detailed route of the signal nets around the fixed trunk, 20.2 min on 12 threads (the release run was stopped meanwhile), 10,747 violations after the first iteration, 0 at the end"
top-finish4,ecrx_top,finish,29.8,0.0,1.5,,,7388.0,"sign-off constraints, one corner a session: SS setup +29.8 ps (top-finish3 +21.7), SS hold +9.3 ps, FF hold +1.5 ps (top-finish3 -0.5), 1 slew miss at SS; trunk 4.11% below M6 on the finished top"
top-eco5,ecrx_top,eco,30.0,0.0,10.1,,0,7433.8,"make top-eco with eco_route.py: passes func_SS 43 cells, shift_SS 0, shift_FF 22, func_FF 553; attempt 1 left 5 violations (64 iterations), 5 held nets released, attempt 2 routed 1,245 nets with 0; SS hold +18.7 ps, FF hold +10.1 ps; one data slew miss, wire18913/A 133 ps at SS (a new BUFx2 driving 83 um of M2 and M3)"
top-eco-slew1,ecrx_top,eco,29.5,0.0,10.1,,0,7433.8,"make top-eco-slew: repair_design on top-eco5's extracted parasitics, 1 cell resized, 5 buffers, 10 nets; 1 held net released, 11 nets routed with 0 violations; no slew miss at SS or FF; 53,433 cells"
make-signoff2,both,signoff,,,,,,,"make signoff on the rebuilt top (flow of commit 2013498) and port-final3, 31 min: ecrx_port SIGNOFF PASS (port-signoff4, 28 passed); top-signoff killed by the out-of-memory killer with three sign-off runs on the machine; wire comparison PASS (0 untouched nets moved, 631 touched routed again, 623 new); top trunk 4.11% below M6 (pass); partition trunk, floorplan checks, SLVT 18.8% and 27.7%, reset simulation 33 of 33, scan flush of 4 and 29 chains, flat timing all PASS"
port-signoff4,ecrx_port,signoff,28.8,,6.3,,0,,"sign-off of port-final3 within make-signoff2: SIGNOFF PASS, 28 passed; figures as port-signoff3"
flat-eco3,ecrx_top,flat,9.7,0.0,3.7,,,,"flat timing of top-eco-slew1 with port-final3 within make-signoff2: PASS; func SS setup 9.7 ps, func FF hold 6.3 ps, shift SS setup 2572.3 ps, shift FF hold 3.7 ps; 29 excepted endpoints, none unconstrained"
release1,both,signoff,,,,,,,"make signoff from a clean clone of commit 391beb8 with build/ empty: 3 h 13 min wall time, of which 22.5 min stopped by SIGSTOP for another run's route; outer make killed at about 03:12 by a mistaken pkill, the inner make ran every top target; ecrx_port SIGNOFF PASS (28), ecrx_top SIGNOFF PASS (29), flat timing, scan flush, reset simulation, SLVT, floorplan checks and partition trunk pass; top trunk 15.12% and wire comparison (15 nets) FAIL; figures equal to port-signoff3, top-signoff4 and flat-eco2"
port-release2,ecrx_port,signoff,28.8,,6.3,,0,,"signoff run signoff/ecrx_port.toml --release -j 4 on the release1 checkout, 15.1 min: SIGNOFF PASS ecrx_port, 29 passed (record 16 of 16)"
top-release2,ecrx_top,signoff,23.1,,10.0,,0,,"signoff run signoff/ecrx_top.toml --release -j 8 on the release1 checkout, 38.6 min beside other runs: SIGNOFF PASS ecrx_top, 30 passed; the two project checks that fail in release1 are not sign-off items"
top-signoff5,ecrx_top,signoff,,,,,,,"make top-signoff on top-eco-slew1, run alone after make-signoff2: lvs FAIL on one short, clk_tap_8_out to u_scheduler/net16086 on M2 (a fixed trunk wire over the access via of u_scheduler/_2562_ A, which the router did not report); every check that ended passed (slack, electrical, clocks, ir, rtl, gatesim, power, sdc); stopped after 13 min to repair the short"
top-eco-slew2,ecrx_top,eco,29.6,0.0,9.8,,0,7433.8,"make top-eco-slew with trunk_shorts.py: the slew pass as in top-eco-slew1 (10 nets) and clk_tap_8_out, whose fixed M2 wire touched u_scheduler/net16086, routed again; 1 held net released (net18932), 12 nets routed with 0 violations; no slew miss; 11.3 min"
top-checks1,ecrx_top,checks,,,,,,,"make -k top-eco-wires top-clock-trunk slvt scan_flush_top flat_timing on top-eco-slew2, 12.7 min: wire comparison PASS (0 of 53,352 untouched nets moved, 632 touched routed again, 623 new); top trunk 280.9 of 6743.2 um below M6, 4.17% (pass); SLVT 27.7%; scan flush of 29 chains PASS; flat timing PASS (flat-eco4)"
flat-eco4,ecrx_top,flat,9.6,0.0,3.8,,,,"flat timing of top-eco-slew2 with port-final3 within top-checks1: PASS; func SS setup 9.6 ps, func FF hold 6.3 ps, shift SS setup 2572.5 ps, shift FF hold 3.8 ps; 29 excepted endpoints, none unconstrained"
top-signoff6,ecrx_top,signoff,29.6,,9.8,,15,,"make top-signoff on top-eco-slew2, alone, 27.5 min: SIGNOFF FAIL, 27 passed; failed routing (18 corner-spacing markers: M2 7, M3 10, M4 1) and drc (M2.S.6 6, M3.S.6 9), each between a net that the held-net repair routed again and a held net; lvs clean; setup +29.6 ps at SS, hold +18.7 ps at SS and +9.8 ps at FF, shift setup +2.87 ns, clock slew 48.6 ps at TT, worst data slew 105.9 ps, static drop 0.53% VDD and 0.63% VSS, 180.2 mW, clock skew 115.4 ps"
handoff3,both,handoff,,,,,,,"make handoff on port-final3 and top-eco-slew2: partition view check PASS; top FAIL on setup, views against sign-off -16.5 ps at func SS (13.1 against 29.6, worst at output isp5_data[5]), -9.0 ps at func and shift FF; hold equal"
release2,both,signoff,,,,,,,"make signoff from a clean checkout of 73fa46d, 2 h 25 min, exit 2: partition SIGNOFF PASS (27 passed, setup +28.8 ps, hold +6.3 ps, same as port-signoff4), partition trunk 3.40%, floorplans, scan flush and reset simulation pass; top-eco failed after 2286 s: repair route attempt 1 (1240 nets, 53362 held) left 23 check markers, attempt 2 (14 nets, none held, 16 other nets changed) stopped copying clknet_0_pclk's non-default rule; top sign-off and top checks not run"
eco-route-a2,ecrx_top,eco,,,,,,,"eco_route.py of c0d227e by hand from attempt 2 on release2's saved attempt 1: 14 nets routed, 1 violation, 16 other nets changed and released (2 clock nets); check: 1 marker caused by the route (23 after attempt 1); attempt 3 unfinished at the session's end"
release3,both,signoff,,,,,,,"make signoff from a clean checkout of b426078 from 16:06:33 UTC: partition SIGNOFF PASS (27 passed, lock not compared: no locked limits beside the clone), trunk 3.40%, floorplan, scan flush pass; top built to its finish stage; repair route attempts 2 and 3 left one short (u_scheduler/net16086 against the trunk net clk_tap_8_out's fixed M2 wire over the net's pin); stopped by hand at 19:29:27 in attempt 4; continued by hand with the route of e67f39e, see eco-route-a4"
port-release3,ecrx_port,release,28.8,,6.3,,0,,"signoff run signoff/ecrx_port.toml --release -j 4 on release3's clone with the locked limits beside it, 16.3 min: SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults"
eco-route-a4,ecrx_top,eco,,,,,,,"release3's repair route continued by hand from the check of attempt 3 with eco_route.py of e67f39e: the repeated pair sent clk_tap_8_out with u_scheduler/net16086 to attempt 4; 2 nets routed, 0 router violations; check 683 markers, 0 caused by the route; 1259 nets touched in 4 attempts; top-eco's remaining steps as make -n printed them; top-eco-slew-steps: 2 resized, 5 new cells, no trunk short, 12 nets routed with 54595 held, check 2 caused, attempt 2 with 2 nets, 0 caused"
top-signoff7,ecrx_top,signoff,28.9,0.0,10.0,,0,,"make -o top-handoff top-signoff on release3's top (eco-route-a4), 32.5 min beside the top checks: SIGNOFF FAIL, 27 passed; routing and drc failed only on their pending rows (nothing fails under them); lvs clean; setup +28.9 ps at SS, hold +18.7 ps at SS and +10.0 ps at FF, shift setup +2.86 ns, clock slew 48.6 ps, static drop 0.63%, 180.2 mW, clock skew 115.4 ps, 0 judged DRC markers, 409,766 stock markers in 19 rules"
top-checks2,ecrx_top,checks,12.9,0.0,3.1,,,,"top checks of release3 (make -o top-eco-slew): wire comparison 0 untouched nets moved of 53,337, 647 touched routed again, 623 new; top trunk 4.16% below M6 (280.5 um), skew 318.7 ps SS and 202.8 ps FF; check_top_floorplan met; SLVT 18.8% and 27.7%; reset_sim 33 known; scan flush 29 chains of 36,436 flops; flat timing PASS: func SS +12.9, func FF hold +6.3, shift SS +2571.8, shift FF hold +3.1 ps, 29 excepted, 0 unconstrained"
top-signoff8,ecrx_top,signoff,28.9,0.0,10.0,,0,,"signoff run signoff/ecrx_top.toml -j 12 --record on release3's top (eco-route-a4) at 968d936, pending rows removed, 30 min 57 s: SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; routing 6 of 6, drc 3 of 3, lvs clean"
release4,both,signoff,,,,,,,"make signoff from a clean checkout of efe8777 with the locked limits beside it, 22:00:33 to 02:28:05 UTC, 4 h 27 min, exit 0, nothing run by hand: partition SIGNOFF PASS (28 passed), trunk 3.40%, floorplan, scan flush pass; top repair route clean in 3 attempts (1257 nets touched), slew pass clean in 2; top SIGNOFF PASS (29 passed); every top check passes; release 1.1"
port-signoff5,ecrx_port,signoff,28.8,0.0,6.3,,0,,"partition sign-off in release4 (make signoff_port, --record): SIGNOFF PASS ecrx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; hold +25.0 ps at SS, +6.3 ps at FF, shift +3.71 ns, drop 0.82%, 28.47 mW, same figures as port-signoff4"
port-release4,ecrx_port,release,28.8,,6.3,,0,,"signoff run signoff/ecrx_port.toml --release -j 4 on release4's clone, beside the top's build, 14.6 min: SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults"
top-signoff9,ecrx_top,signoff,28.9,0.0,10.1,,0,,"top sign-off in release4 (make top-signoff, --record): SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; hold +18.7 ps at SS, +10.1 ps at FF, shift setup +2.86 ns, clock slew 48.6 ps, clock skew 115.4 ps, drop 0.63%, 180.2 mW, 53433 cells, 0 judged DRC markers (409,764 stock), LVS clean"
top-checks3,ecrx_top,checks,12.9,0.0,3.1,,,,"top checks in release4: wire comparison 0 untouched nets changed, 645 touched routed again, 623 new; trunk 4.17% below M6 (281.2 um), skew 318.7 ps SS and 202.8 ps FF; check_top_floorplan met; SLVT 18.8% and 27.7%; reset_sim 33 known; scan flush 29 chains of 36,436 flops; flat timing PASS: func SS +12.9, func FF hold +6.3, shift SS +2571.8, shift FF hold +3.1 ps, 29 excepted, 0 unconstrained"
handoff5,both,handoff,,,,,,,"make handoff and make test_handoff_check in release4's clone after make signoff: every stage current, 16 files and a manifest with stage stamps for each level, view check PASS on both levels with every figure equal to sign-off's; failing cases rejected"
top-release4,ecrx_top,release,28.9,,10.1,,0,,"signoff run signoff/ecrx_top.toml --release -j 12 on release4's clone, started after the top's sign-off, beside the top checks and the hand-off, 25.9 min: SIGNOFF PASS ecrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults"
keepout1,ecrx_top,handoff,,,,,,,"top-handoff-steps on release 1.1's final top with the keep-out cut out of the abstract: 24 layers blocked outside the keep-out, footprint on OVERLAP; check_abstract_keepout PASS, nine failing cases rejected; keepout_placement: stand-in in the corner with no footprint overlap"
handoff-check1,both,handoff,,,,,,,"wider view check on release 1.1's hand-off files: database and views sessions equal to 1 fs in every mode at SS and FF, timed and excepted endpoints equal to sign-off's (20,402 and 0; 32,288 and 5,036); nine failing cases rejected"
port-spares1,ecrx_port,views,,,,,,,"partition with 21 spare clusters (16 covering, 5 by region); first global route stopped in the trunk route (ODB-0364 on a spare tie net), then routed to views with the flags cleared in the trunk route's scratch copy"
port-signoff6,ecrx_port,signoff,,,,,,,"sign-off of port-spares1: SIGNOFF FAIL, clocks: slew/func/TT 61.8 ps at clk_leaf_52's flops, 7 of 4870 pins over 60 ps; clock_slew at SS 73.5 ps, 107 of 5659 pins over"
clockslew1,both,checks,,,,,,,"clock_slew on release 1.1's routed levels at SS: partition 60 of 5617 clock pins over 60 ps, worst 68.7 ps; top 66 of 9230, worst 82.1 ps at clk_branch_u_port2/A"
port-slew1,ecrx_port,views,,,,,,3799.2,"partition rebuilt from the clock tree with 24-flop free leaves (128 leaf buffers) and ICGx5 on gates over 8 flops; clock tree 96 s, global route 359 s, detailed route 759 s, finish 116 s, views 59 s"
port-signoff7,ecrx_port,signoff,38.0,0.0,7.7,,0,3799.2,"sign-off of port-slew1 with the bench of the working tree at the time: SIGNOFF PASS ecrx_port: 29 passed; hold +26.4 SS, +7.7 FF; clock slew TT 30.3 ps; skew 36.4 ps; 28.99 mW; 25,745 cells; drop 0.82%; trunk 2.98% below M5; check_floorplan met (52.4%); scan flush 4 chains of 4,828; spare_coverage PASS, farthest 24.1 um; clock_slew PASS, worst 44.0 ps at SS"
top-spares1,ecrx_top,grt,-0.0,-0.0,10.7,,,,"top on port-slew1 with 42 spare clusters (34 covering, 8 by region) and release 1.1's tree: clock tree SS -7.9, FF hold -17.6 ps; global route SS -0.0, hold +14.3 SS and +10.7 FF; detailed route killed by the kernel at 24.6 GB beside top-exp1's"
top-exp1,ecrx_top,finish,1.8,0.0,3.9,,,7439.3,"top on port-slew1 with the tree of 55a2d14: clock tree SS -46.9 ps; global route SS -42.7 ps (isp2_ready into u_port2); route 1,415 s; finished SS +1.8, hold +11.1 SS and +3.9 FF, 52,959 cells; clock_slew at SS 4 of 9440 pins over 60 ps, worst 87.3 ps at clk_trunk_1_3/A; repair stopped in its route on a marker against VSS"
port-record1,ecrx_port,signoff,38.0,0.0,7.7,,0,3799.2,"signoff run signoff/ecrx_port.toml -j 8 --record on port-slew1 with the bench as committed (8a7e527), 8 min 47 s: SIGNOFF PASS ecrx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; runs/signoff.csv rewritten for the partition"
top-tree2,ecrx_top,finish,7.4,0.0,6.9,,,7470.6,"top on port-slew1 in the main build with the trunk in pairs above level 0 and level-0 groups within 120 um (a0d6dae): 32, 16, 8, 4 and 2 trunk buffers, 1 delay stage; clock tree 346 s, SS -32.6 ps, FF hold -10.5 ps; global route 1,950 s, SS -33.3 ps, FF hold +11.7 ps; route 1,427 s; finish 507 s, SS +7.4 ps, hold +23.2 SS and +6.9 FF, 53,318 cells; clock_slew at SS PASS on 9,476 pins, worst 53.7 ps"
top-slack1,ecrx_top,signoff,-0.8,-1.4,,,,,"signoff run --only slack,clocks on top-tree2 after its repair and one-round slew pass: output_setup func SS -0.843 ps at isp5_data[4] from u_port5, 2 of 256 endpoints, behind two BUFx2 of the slew pass; clocks passed"
top-tree2-eco,ecrx_top,eco,6.8,0.0,9.9,,,7511.1,"top-tree2 repaired (3,875 s: 461 cells for FF hold, 32 at SS, 56 in shift, 1,119 nets routed, no other net changed) and slew stage in two rounds (72de8ba, 960 s): slew round 4 buffers and 2 resized, setup round 2 Vt swaps; SS +6.8 ps, hold +25.3 SS and +9.9 FF, 53,871 cells"
top-record1,ecrx_top,signoff,6.8,0.0,9.9,,0,7511.1,"signoff run signoff/ecrx_top.toml -j 12 --record on top-tree2-eco, 31 min 25 s: SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; hold +25.3 SS, +9.9 FF; shift setup +2.96 ns; clock slew TT 39.5 ps; skew 77.5 ps, port skew 23.1 ps; drop 0.64%; 184.0 mW; 53,871 cells; 0 judged DRC markers (410,602 stock); LVS clean; runs/signoff.csv rewritten for the top"
top-checks4,ecrx_top,checks,-11.9,-61.4,7.7,,,,"top checks on top-tree2-eco: clock_slew at SS PASS, worst 58.4 ps at wire19208/A; spare_coverage PASS, farthest 24.3 um, 42 clusters 73.5 um2 (0.98%); wire comparison PASS; check_top_floorplan met; SLVT 18.5% and 27.4%; trunk 4.25% below M6, skew 317.5 ps SS and 195.2 ps FF; reset_sim 33 known; scan flush 29 chains of 36,436; flat timing FAIL: func SS -11.9 ps over 9 endpoints (isp5_data[4], [5] from u_port5; isp2_ready into 7 clock gates of u_port2), func FF hold +7.7, shift SS +2591.3"
port-record2,ecrx_port,signoff,38.0,0.0,7.7,,0,3799.2,"partition rebuilt from committed files at 0d5eaec on a new machine (build empty), 33 min to views; signoff run signoff/ecrx_port.toml --record -j 6: SIGNOFF PASS ecrx_port: 28 passed; runs/signoff.csv rewritten byte for byte as by port-record1"
port-checks2,ecrx_port,checks,,,,,,,"make clock_trunk check_floorplan scan_flush spare_coverage clock_slew on the rebuilt partition: all pass; trunk 2.98% below M5; utilization 52.4% with 36.7 um2 of spares; clock slew at SS 5,855 pins at 60 ps or less"
top-derate1,ecrx_top,finish,5.7,0.0,0.1,,,7471.1,"top at 0d5eaec, views' arcs derated at the top: clock tree SS -32.6 ps, global route SS -42.0 ps under the flow's budgets (u_port2/isp_ready, 1,994 s); route 1,424 s; finished SS +5.7 ps at u_port2/isp_ready, isp5_data[5] +46.7 ps, hold +23.2 SS, +0.1 FF, 53,329 cells; repair's setup step at SS changed no cell (-54.3 ps under the flow's budgets); repair route stopped with DRT-1231 in attempt 2; superseded by top-arms1"
flat-derate1,ecrx_top,checks,-8.5,-30.2,23.2,,,,"flat timing of top-derate1's finished top (base), func SS only: FAIL -8.5 ps, isp2_ready into 4 clock gates of u_port2; early clock pin arrivals at SS 193.3, 195.1, 116.6, 178.8, 179.0, 203.3 ps for u_port0 to u_port5"
top-arms1,ecrx_top,finish,19.3,0.0,6.1,,,7464.7,"top with the spine's west arms paired from the channel (18722e5), built in a checkout of its own: clock tree SS +4.5 ps under the flow's budgets; global route SS +1.6 ps (1,663 s); route 1,196 s; finish 441 s, SS +19.3 ps, hold +23.6 SS, +6.1 FF, 53,231 cells"
flat-arms1,ecrx_top,checks,39.4,0.0,23.6,,,,"flat timing of top-arms1's finished top (base), func SS only: PASS +39.4 ps; crossing setup 88.3, hold 57.2; return setup 182.4, hold 90.0"
top-arms1-eco,ecrx_top,eco,9.6,0.0,10.0,,0,7520.4,"top-arms1 repaired (5,476 s: 627 cells for func FF hold, 39 at SS, 93 shift FF; route 1,491 nets, attempt 2 run three times for DRT-1231, 8 nets released; repaired SS -4.2 ps at isp5_data[5]) and slew stage (948 s: 2 slew misses, then setup round 4 resized, -23.3 to +9.6 ps); hold +24.7 SS, +10.0 FF; 53,992 cells"
port-record3,ecrx_port,signoff,38.0,0.0,7.7,,0,3799.2,"signoff run signoff/ecrx_port.toml --record -j 4 in top-arms1's checkout with the locked limits beside it: SIGNOFF PASS ecrx_port: 28 passed; figures as port-record1"
top-record2,ecrx_top,signoff,9.6,0.0,10.0,,0,7520.4,"signoff run signoff/ecrx_top.toml -j 12 --record on top-arms1-eco, 26 min 31 s: SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; hold +24.7 SS, +10.0 FF; shift +2.97 ns; clock slew TT 38.6 ps; skew 76.2 ps; port skew 23.3 ps; drop 0.64%; 184.0 mW; 0 judged DRC (409,708 stock); LVS clean"
top-checks5,ecrx_top,checks,30.1,0.0,7.7,,,,"top checks on top-arms1-eco: flat_timing PASS (func SS +30.1, hold +24.7; func FF hold +7.7; shift SS +2,582.3); clock_slew at SS PASS 9,478 pins; spare_coverage PASS 24.3 um, 42 clusters 73.5 um2 0.98%; wire comparison PASS; check_top_floorplan met; SLVT 18.5%/27.4%; trunk 4.20% below M6; reset_sim 33 known; scan flush 29 chains 36,436"
handoff-check2,both,handoff,9.6,,10.0,,,,"make handoff in top-arms1's checkout after top-record2: view check PASS on both levels (every figure equal, 0.0 ps), keep-out check PASS on the top's LEF and GDS; manifests name 5bf2ac2-dirty (the record's runs/signoff.csv not yet committed)"
release5,both,release,,,,,,,"make signoff of 798c998 in a clean clone with the locked limits beside it and build empty, 06:11:31 to 10:58:19 UTC (4 h 46 min 48 s): exit status 2; SIGNOFF PASS on both levels with record judged, every project check passed except the partition's clock_slew, which stopped on STA-0453 with no Liberty (liberty.mk not read in the first make of an empty build); stage times and figures equal to top-arms1's"
port-signoff8,ecrx_port,signoff,38.0,0.0,7.7,,0,3799.2,"signoff run signoff/ecrx_port.toml in release5: SIGNOFF PASS ecrx_port: 29 passed (record judged); hold +26.4 SS; shift +3.72 ns; clock slew TT 30.3 ps; drop 0.82%; 28.99 mW; 25,745 cells"
port-release5,ecrx_port,release,38.0,0.0,7.7,,0,3799.2,"signoff run signoff/ecrx_port.toml --release -j 4 on release5's partition (798c998), 15.9 min: SIGNOFF PASS ecrx_port: 29 passed; survivors 16, 22, 95, 98"
top-signoff10,ecrx_top,signoff,9.6,0.0,10.0,,0,7520.4,"signoff run signoff/ecrx_top.toml -j 12 in release5: SIGNOFF PASS ecrx_top: 30 passed (record judged); hold +24.7 SS; shift +2.97 ns; clock slew TT 38.6 ps; skew 76.2 ps; port skew 23.3 ps; drop 0.64%; 184.0 mW; 53,992 cells; 0 judged DRC (409,708 stock); LVS clean"
top-checks6,ecrx_top,checks,30.1,0.0,7.7,,,,"top checks in release5: flat_timing PASS (func SS +30.1, hold +24.7; FF hold +7.7; shift SS +2,582.3); clock_slew at SS PASS 9,478 pins; spare_coverage PASS 24.3 um, 42 clusters 73.5 um2 0.98%; wire comparison PASS (0 untouched changed, 746 touched, 761 new); check_top_floorplan met; SLVT 18.5%/27.4%; trunk 4.20% below M6; reset_sim 33 known; scan flush 29 chains 36,436"
top-release5,ecrx_top,release,9.6,0.0,10.0,,0,7520.4,"signoff run signoff/ecrx_top.toml --release -j 8 on release5's top (798c998), 10:40:17 to 11:27:32 UTC beside the top checks: SIGNOFF PASS ecrx_top: 30 passed; survivors 23, 29, 101"
release6,both,release,,,,,,,"clone of release5 fast-forwarded to 5298282 (Liberty lists in the first make), make signoff 11:30:22 to 12:26:12 UTC: every stage current, exit status 0; SIGNOFF PASS ecrx_port 29 passed and ecrx_top 30 passed with record judged; every project check passed, the partition's clock_slew 5,855 pins at 60 ps or less"
handoff6,both,handoff,9.6,,10.0,,,,"make handoff after release6 on 5298282, 7 min, exit 0: view check PASS on both levels, keep-out check PASS on the top's LEF and GDS; manifests name 5298282 with no local change"
port-signoff9,ecrx_port,signoff,38.0,0.0,7.7,,0,3799.2,"signoff run signoff/ecrx_port.toml -j 4 on the partition built again from an empty build at f2360b5 on a new machine (stages and views as release 1.2): SIGNOFF PASS ecrx_port: 29 passed (record judged); figures equal to port-signoff8; make clock_trunk 63.4 um, 2.98% below M5, skew 47.3 SS / 24.9 FF"
top-trunks1,ecrx_top,eco_slew,9.7,0.0,10.0,0,,7520.5,"top built from synthesis at f2360b5 with the clk and pclk trunks routed together on M6-M7 ahead of the signal nets: trunk route 219 clk and 6 pclk nets, 7,667.8 um fixed, 0 violations; grt SS +1.6; finish SS +19.2, hold +23.8 SS / +6.1 FF; repair 1,539 touched nets, SS -4.1; slew stage SS +9.7, hold +24.6 SS / +10.0 FF; stage times grt 2,172 s, route 1,513 s, eco 4,489 s, eco_slew 1,098 s"
top-record3,ecrx_top,signoff,9.7,0.0,10.0,,0,7520.5,"signoff run signoff/ecrx_top.toml -j 10 --record on top-trunks1, 03:14 to 03:47:52 UTC: SIGNOFF PASS ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; hold +24.6 SS, +10.0 FF; shift +2.97 ns; clock slew TT 38.6 ps; skew 76.2 ps; port skew 23.2 ps; drop 0.64%; 184.0 mW; 53,994 cells; 0 judged DRC (409,710 stock); LVS clean; mutants 93.3/95.0, survivors 23, 29, 101"
top-checks7,ecrx_top,checks,30.4,0.0,7.7,,,,"top checks on top-trunks1: trunk clk 4.20% (311.5 of 7,412.2 um) and pclk 2.57% (7.9 of 308.0 um) below M6, both pass; top-test-clock-trunk rejects top_clk_only.toml (pclk left out); flat_timing PASS (func SS +30.4, hold +24.6; FF hold +7.7; shift SS +2,581.9); wire comparison PASS (0 of 53,109 untouched changed, 748 touched, 763 new); clock_slew 9,478 pins; spare_coverage PASS 24.3 um, clear of 225 trunk nets of both clocks; check_top_floorplan met; SLVT 18.5%/27.4%; reset_sim 33 known; scan flush 29 chains 36,436"
handoff7,both,handoff,9.7,,10.0,,,,"make handoff on port-signoff9 and top-record3 (top-trunks1), 03:50 to 03:58:05 UTC, exit 0: view check PASS on both levels (every figure equal, 0.0 ps), keep-out check PASS on the top's LEF and GDS; manifests name f2360b5-dirty (the records not yet committed)"
port-checks3,ecrx_port,checks,,,,,,,"make -k spare_coverage test_spare_coverage_routed check_floorplan scan_flush clock_slew on port-signoff9's partition (f2360b5 build), exit 0: spare_coverage PASS 24.1 um, 21 clusters 0.97% (changed --trunk-clock option); test_spare_coverage_routed rejects its case; check_floorplan met (52.4%); scan_flush PASS 4 chains 4,828; clock_slew PASS 5,855 pins"
port-release6,ecrx_port,release,38.0,0.0,7.7,,0,3799.2,"signoff run signoff/ecrx_port.toml --release -j 4 on port-signoff9's partition (main, 46b8591: stages as f2360b5), 05:01:39 to 05:19:33 UTC beside release7's first stages: SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; survivors 16, 22, 95, 98"
handoff8,both,handoff,9.7,,10.0,,,,"make handoff at 0e6fd88 with the trunk reports handed over (56eb924's handoff.mk and manifest), on port-signoff9 and top-record3 (top-trunks1), 05:19:40 to 05:29:01 UTC, exit 0: both trunk reports ran again and pass, ecrx_port_clock_trunk.txt and ecrx_top_clock_trunk.txt in the folders and manifests (17 and 18 files); view check PASS on both levels, keep-out check PASS; with the partition's trunk report replaced by false, make handoff-port stopped (exit 2) before copying any view"
top-release6,ecrx_top,release,9.7,0.0,10.0,,0,7520.5,"signoff run signoff/ecrx_top.toml --release -j 8 on top-record3's top (top-trunks1, main 46b8591), 05:29:16 to 06:13:14 UTC beside release7's top stages: SIGNOFF PASS ecrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults; survivors 23, 29, 101"
release7,both,release,,,,,,,"make signoff of 46b8591 in a clean clone with the locked limits beside it and build empty, 04:59:43 to 09:12:12 UTC (4 h 12 min 29 s), exit status 0: every stage built (partition 1,960 s, top 9,886 s; repair route recovered once from DRT-1231, 0 violations); the top's 5_route.odb byte-equal to the working build's and every stage report equal; SIGNOFF PASS ecrx_port 29 passed and ecrx_top 30 passed with record judged, every report figure equal to port-signoff9 and top-record3; every project check passed (trunks 2.98%, 4.20%, 2.57%; flat timing func SS +30.4; wire digest; floorplans; reset_sim 33; scan flush 4,828 and 36,436; spares; clock slew 5,855 and 9,478 pins)"
handoff9,both,handoff,9.7,,10.0,,,,"make handoff in release7's clone brought to 7496303 (no stage input changed), 09:12:36 to 09:23:16 UTC, exit 0: every stage current; view check PASS on both levels, every figure equal to handoff8's; keep-out check PASS; trunk reports handed over; manifests name 7496303 with no local change; netlists, Liberty views and trunk reports byte-equal to handoff8's, the top's GDS not (no layout comparison run)"
