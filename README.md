# Kunzum-ECRX

Kunzum-ECRX is a six-port SLVS-EC camera receiver with a shared RS(255,239)
decoder, built in ASAP7 for 1.0368 GHz at the slow corner with aging derates.
Each port takes four lanes at 1.152 Gb/s with 8b/10b coding, aligns and
deskews them, and writes every lane's codewords into four 256x32 SRAM banks.
One shared decoder (four symbols a cycle, a 16-element modified-Euclidean
array, an even/odd Chien/Forney scan) corrects every codeword by
read-modify-write, and each port streams its corrected payload to the ISP
on a 32-bit valid/ready stream. The block has two levels: the partition
`ecrx_port`, hardened once and placed six times, and the top `ecrx_top`.

![Routed top level](runs/ecrx_top/routed.png)

The interface specification is `doc/interface.rst`, the design plan with
its budgets is `doc/plan.rst`, the review findings with their fixes are
in `doc/design_review.rst`, and the integration notes for the chip team are
in `doc/integration.rst`.

## Status

Release 1.0 is commit `391beb8`. `make signoff` was run on it from a clean
checkout with `build/` empty (`release1`, 3 h 13 min of wall time, run
record *Release 1.0: make signoff from a clean checkout*): both levels passed the sign-off command
(SIGNOFF PASS), and so did every project check but two, the top's clock
trunk share (15.12% below M6 against the specification's 5%) and the routed
repair's wire comparison (15 untouched nets moved). Release 1.0 is therefore
not signed off. The command's release bars on that checkout printed
`SIGNOFF PASS ecrx_port: 29 passed` and `SIGNOFF PASS ecrx_top: 30 passed`.

After the release, main closes both items on a rebuild of the top from
its global route (run record *ecrx_top: trunk route on M6 and M7, repair
with held nets*): the
top's trunk is routed alone on M6 and M7 ahead of the signal nets (4.17%
below M6), and the routed repair routes its nets with every untouched net
held as special wires (0 untouched nets moved), with a last slew pass on its
extracted parasitics and a new route of any trunk net whose fixed wire
touches another net. On that build every project check passes
(`make-signoff2`, `top-checks1`) and `ecrx_port` passes the sign-off
command (`port-signoff4`), but `ecrx_top` fails its `routing` and `drc`
checks (`top-signoff6`, SIGNOFF FAIL, 27 passed): 18 corner-spacing
markers of the routing check and 15 corner-to-corner spacing markers of the
deck, each between a net that the repair routed again and a held one, since
the detailed router does not hold its new wires to corner spacing against
special-net shapes. Both items stood in `signoff/pending` until the run
described next. The RTL is frozen at commit `69c1eca` (design plan,
section 11).

Main now follows each repair route with the router's own rule check over
the die, routes again the nets of any marker that the route caused with no
net held, and routes both nets of a marker that two checks in a row find
(run record *ecrx_top: corner spacing of the repair route, hand-off SDC*,
sections 3 to 5). A `make signoff` from a clean checkout of `b426078`
(`release3`) passed the partition again and built the top to its repair
route, where one short (a signal pin under the trunk's fixed M2 wire of
`clk_tap_8_out`) stood after two attempts; the run was stopped by hand, the
check changed (`e67f39e`), and the top finished by hand in the same clone
with that commit (`eco-route-a4`). Its sign-off (`top-signoff7`) found
nothing under the pending rows of the top's `routing` and `drc` checks, so
both rows are removed, and every project check passed on it (`top-checks2`).
Run again with the rows removed, the top's sign-off printed
`SIGNOFF PASS ecrx_top: 29 passed` (`top-signoff8`), so both levels of that
build pass the sign-off command. The top of `release3` was finished by hand,
however, and no `make signoff` of main has run through from a clean
checkout: the design is not yet signed off, and the open items below say
what is left.

The figures below come from the runs named in the last column, recorded in
`runs/runs.csv`: the partition of `release3` (the same figures as
`port-final3` and `port-signoff4`) and the top of `release3` finished by
hand (`eco-route-a4`, `top-signoff7`, `top-checks2`). `runs/signoff.csv`
holds the figures that each level's sign-off run wrote with `--record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +28.8 ps; top: +28.9 ps; flat: +12.9 ps | `port-signoff4`, `top-signoff7`, `top-checks2` |
| Hold at SS and FF | no negative slack | partition: +25.0 ps at SS, +6.3 ps at FF; top: +18.7 ps at SS, +10.0 ps at FF in both modes; flat: +3.1 ps at FF | `port-signoff4`, `top-signoff7`, `top-checks2` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.71 ns; top: +2.86 ns; flat: +2.57 ns, scan enable included | `port-signoff4`, `top-signoff7`, `top-checks2` |
| Clock slew at registers (TT) | 60 ps | partition: 56.8 ps; top: 48.6 ps | `port-signoff4`, `top-signoff7` |
| Data slew | 110 ps | partition: no violation; top: no violation | `port-signoff4`, `top-signoff7` |
| Clock trunk wire below M5 (partition) | at most 5% | 3.40%, the trunk routed ahead of the signal nets | `make clock_trunk` on `port-final3` |
| Clock trunk wire below M6 (top) | at most 5% | 4.16%, the trunk routed ahead of the signal nets | `make top-clock-trunk` in `top-checks2` |
| SLVT share | at most 32% | partition 18.8%, top 27.7% | `make slvt` in `top-checks2` |
| Starting utilization (partition) | 52% | 52.0%, 55.0% after routing | `make check_floorplan`, `port-signoff4` |
| Keep-out gap under the northeast corner | at least 20 um | met | `make check_top_floorplan` on `top-place6` |
| Channels between partitions | at most 12 um | met | `make check_top_floorplan` on `top-place6` |
| Routing layers | partition M1-M6, top M1-M7 | partition routed with no marker; top: nothing fails under the pending row of the routing check, row removed | `port-signoff4`, `top-signoff7` |
| Static IR drop | partition 1.2%, top 0.8% | partition 0.81% VDD, 0.82% VSS; top 0.63% (worst rail) | `port-signoff4`, `top-signoff7` |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 0 judged markers (besides 409,766 in 19 rules that stock blocks break too), LVS traced clean | `port-signoff4`, `top-signoff7` |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops, in clock-leaf order; 29 chains of 36,436 flops shift through the final netlists | `release3`, `top-checks2` |
| Control outputs after reset | none unknown | 33 of 33 known | `top-checks2` |
| Routed repair's untouched nets | keep their wires | 0 of 53,337 moved; 647 touched nets routed again, 623 new | `top-checks2` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` in `top-signoff7` |
| Bench and gate-level runs | every run passes | top 14 bench items, 20 gate-level runs; partition 11 and 16 | `top-signoff7`, `port-signoff4` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `top-signoff7` |
| Mutants | 85% and 70% | partition 86.7% and 85.0%; top 93.3% and 95.0% | `port-signoff4`, `top-signoff7` |
| Power | reported, no limit | partition 28.47 mW; top 180.2 mW with its six partitions | `port-signoff4`, `top-signoff7` |
| Cells | plan: 22,000 a partition, 24,000 top | 25,249 a partition, 53,433 top (after the routed repair) | `port-final3`, `top-signoff7` |

| Closed | Open |
|---|---|
| sign-off of the partition (SIGNOFF PASS, again in `release3`, and its release bars, `port-release3`); the top's `routing` and `drc` checks (nothing fails under their pending rows on `release3`'s top, `top-signoff7`, rows removed); the hand-off check of both levels (every figure equal to sign-off's, `handoff4`); flat timing in both modes at SS and FF; top clock slew, static IR drop, data slew, hold and RTL comparison; derates applied once; scan-enable budget; both trunk shares; the routed repair keeping every untouched net's wires; release 1.0 (not signed off) | `make signoff` and `make handoff` run through from a clean checkout of main (`release3` was stopped in the top's repair route and finished by hand); the top's hand-off manifest on a hand-run stage; the top's release bars |

## Tools

The project needs the `signoff` command (the sign-off checks), OpenROAD
flow scripts with OpenROAD, OpenSTA (`sta`) and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11
with pytest, and, for `make model` only, rumur from Debian. `.ci/run`
installs pytest if it is missing; the other tools are those of the chip
machine image.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` |
| `make ci` | model and unit tests, the four-state reset simulation and the failing cases of the scan flush, the reset simulation and the wire comparison, the lock, design, bench, mutant and coverage checks of `ecrx_top`, the partition through placement with `signoff --early` and its floorplan check, and the top through global placement on stand-in partition views with `signoff --early` on its synthesized netlist and its floorplan and scan check, all but the decoder region's containment, which `make check_top_floorplan` judges on the legal placement |
| `make tech` | derate and limit file and Liberty copies in `build/tech/` |
| `make synth floorplan place cts grt route finish` | partition stages, each redone when its inputs' content changes |
| `make views` | partition hand-off views: LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-finish` | top stages; `top-grt` ends with the clock trunk's own route on M6 and M7 (`top_trunk_route.py`), kept as fixed wire |
| `make top-eco` | repair of hold, slew and port buffers on the finished top, one mode and corner a session; the changed nets are routed with every other net held as special wires (`eco_route.py`) |
| `make top-eco-slew` | a last slew pass on the repair's extracted parasitics, with every trunk net whose fixed wire touches another net's shape routed again (`trunk_shorts.py`), routed the same way; its result, the flow variant `eco_slew`, is what the hand-off, the checks and sign-off read |
| `make top-eco-wires` | the routed repair's wire comparison: every net that the two repair stages did not touch must keep its wires (failing case `make test_wire_digest`) |
| `make top-handoff` | top hand-off views, as for the partition |
| `make handoff` | both levels' views, collected with a manifest into `build/handoff/`, and timed again against sign-off (`make handoff_check`, failing case `make test_handoff_check`) |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make clock_trunk top-clock-trunk` | clock trunk wire by layer, skew and insertion of each level |
| `make slvt check_floorplan check_top_floorplan` | SLVT share, and the floorplan and scan targets of each level |
| `make check_top_global_place` | the top's floorplan and scan targets on its global placement, as CI runs them |
| `make scan_flush scan_flush_top reset_sim flat_timing` | scan shift through every chain, four-state reset simulation, flat timing of the top with its partitions |
| `make directed` | the directed tests of the review findings C1 to C5: top bench runs, partition, decoder and integration benches, model tests |
| `make test_<check>` | each of the project's own checks on its failing case |
| `make model` | the Murphi models of the slot protocol and the bank arbiter (outside CI) |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere.

## Open items

`signoff/pending` is empty at this commit.

| Item | State |
|---|---|
| Sign-off of main | on `release3`'s top, finished by hand, the sign-off with the rows removed printed `SIGNOFF PASS ecrx_top: 29 passed` (`top-signoff8`, run record *Release 1.0: make signoff from a clean checkout*, section 6); not yet from one `make signoff` of a clean checkout |
| Release of main | `make signoff` from a clean checkout of `b426078` (`release3`) was stopped in the top's repair route, whose check could not clear a short at a pin under a trunk wire; the top was finished by hand with the changed check of `e67f39e` (`eco-route-a4`). No `make signoff` of main has run through from a clean checkout, and main is not released; release 1.0 (`391beb8`) is not signed off |
| Top's hand-off manifest | not written on `release3`'s top, since the views stage run by hand wrote no stamp (`handoff4`); the files and their check are complete |
