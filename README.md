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
special-net shapes. Both items stand in `signoff/pending`, and main is not
signed off either. The RTL is frozen at commit `69c1eca` (design plan,
section 11).

Main now follows each repair route with the router's own rule check over
the die, and routes again the nets of any marker that the route caused,
with no net held, releasing every net whose wires that route changes (run
record *ecrx_top: corner spacing of the repair route, hand-off SDC*). The
hand-off constraints now carry the partition views' derate of 1.0, which
`write_sdc` had dropped (the cause of the top's hand-off check failing by
16.5 ps at func SS in `handoff3`), and are written for each corner. A
`make signoff` from a clean checkout of `73fa46d` (`release2`) passed the
partition again but stopped in the top's repair route, on a wire copy that
did not handle a non-default rule; that is fixed in `c0d227e`, and neither
change has yet been run through the top's sign-off or `make handoff`.

The figures below come from the runs named in the last column, recorded in
`runs/runs.csv`: the partition of `port-final3` (built from the flow inputs
of commit `da2da5f`, unchanged since) and the top rebuilt from its global
route on the flow of commit `bdd8907`. `make signoff` ran on the build of
commit `2013498` (`make-signoff2`, 31 min); its top sign-off was ended by
the kernel's out-of-memory killer while three sign-off runs shared the
machine, and a sign-off run alone (`top-signoff5`) then found one LVS
short, which commit `bdd8907` repairs in the last slew stage
(`top-eco-slew2`). The top's sign-off (`top-signoff6`) and its checks
(`top-checks1`) ran again on that result. `runs/signoff.csv` holds the
figures that each level's sign-off run wrote with `--record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +28.8 ps; top: +29.6 ps; flat: +9.6 ps | `port-signoff4`, `top-signoff6`, `flat-eco4` |
| Hold at SS and FF | no negative slack | partition: +25.0 ps at SS, +6.3 ps at FF; top: +18.7 ps at SS, +9.8 ps at FF in both modes; flat: +3.8 ps at FF | `port-signoff4`, `top-signoff6`, `flat-eco4` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.71 ns; top: +2.87 ns; flat: +2.57 ns, scan enable included | `port-signoff4`, `top-signoff6`, `flat-eco4` |
| Clock slew at registers (TT) | 60 ps | partition: 56.8 ps; top: 48.6 ps | `port-signoff4`, `top-signoff6` |
| Data slew | 110 ps | partition: no violation; top: no violation, worst 105.9 ps at SS | `port-signoff4`, `top-signoff6` |
| Clock trunk wire below M5 (partition) | at most 5% | 3.40%, the trunk routed ahead of the signal nets | `make clock_trunk` on `port-final3` |
| Clock trunk wire below M6 (top) | at most 5% | 4.17%, the trunk routed ahead of the signal nets | `make top-clock-trunk` on `top-eco-slew2` |
| SLVT share | at most 32% | partition 18.8%, top 27.7% | `make slvt` on `port-final3` and `top-eco-slew2` |
| Starting utilization (partition) | 52% | 52.0%, 55.0% after routing | `make check_floorplan`, `port-signoff4` |
| Keep-out gap under the northeast corner | at least 20 um | met | `make check_top_floorplan` on `top-place6` |
| Channels between partitions | at most 12 um | met | `make check_top_floorplan` on `top-place6` |
| Routing layers | partition M1-M6, top M1-M7 | partition routed with no marker; top: 18 corner-spacing markers of sign-off's routing check (open) | `port-signoff4`, `top-signoff6` |
| Static IR drop | partition 1.2%, top 0.8% | partition 0.81% VDD, 0.82% VSS; top 0.53% VDD, 0.63% VSS | `port-signoff4`, `top-signoff6` |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 15 judged markers (M2.S.6 6, M3.S.6 9, corner-to-corner spacing, open) besides 409,760 in 19 rules that stock blocks break too; LVS traced clean | `port-signoff4`, `top-signoff6` |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops, in clock-leaf order; 29 chains of 36,436 flops shift through the final netlists | `make-signoff2`, `top-checks1` |
| Control outputs after reset | none unknown | 33 of 33 known | `make-signoff2` |
| Routed repair's untouched nets | keep their wires | 0 of 53,352 moved; 632 touched nets routed again, 623 new | `top-checks1` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` in `top-signoff6` |
| Bench and gate-level runs | every run passes | top 14 bench items, 20 gate-level runs; partition 11 and 16 | `top-signoff6`, `port-signoff4` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `top-signoff6` |
| Mutants | 85% and 70% | partition 86.7% and 85.0%; top 93.3% and 95.0% | `port-signoff4`, `top-signoff6` |
| Power | reported, no limit | partition 28.47 mW; top 180.2 mW with its six partitions | `port-signoff4`, `top-signoff6` |
| Cells | plan: 22,000 a partition, 24,000 top | 25,249 a partition, 53,433 top (after the routed repair) | `port-final3`, `top-eco-slew2` |

| Closed | Open |
|---|---|
| sign-off of the partition (SIGNOFF PASS, again in `release2`); flat timing in both modes at SS and FF; top clock slew, static IR drop, data slew, hold and RTL comparison; derates applied once; scan-enable budget; both trunk shares; the routed repair keeping every untouched net's wires; `make signoff` from a clean checkout and release 1.0 (not signed off) | the top's `routing` and `drc` checks (18 and 15 corner-spacing markers after the held-net repair route; the rule-checked repair route of main not yet through sign-off); the top's hand-off check (cause found and fixed, not yet rerun); `make signoff` from a clean checkout of main (`release2` stopped in the top's repair route) |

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

Each open target stands in `signoff/pending` with its figure.

| Item | State |
|---|---|
| Top routing and DRC checks | 18 corner-spacing markers of the routing check (M2 7, M3 10, M4 1) and 15 of the deck (M2.S.6 6, M3.S.6 9) on `top-eco-slew2`, each between a net that the repair routed again and a held net; the router does not check corner spacing against special-net shapes (`top-signoff6`). Main's repair route checks the die after each attempt and routes the marked nets again with no net held; its second attempt ran in `release2` and again on the saved first attempt (run record *ecrx_top: corner spacing of the repair route, hand-off SDC*), but no repaired top of it has been through sign-off |
| Hand-off check of the top | on `top-eco-slew2` the views' setup read 16.5 ps below sign-off at func SS and 9.0 ps at FF (tolerance 5 ps), worst at the output `isp5_data[5]` (`handoff3`). Causes: the dropped derate of 1.0 on the partition views (with it, 29.6 against 29.6 ps at SS on a copy) and the reference register chosen at SS only; both fixed in main, `make handoff` not yet run on them |
| Release of main | release 1.0 (`391beb8`) fails the two checks that main closes; `make signoff` from a clean checkout of `73fa46d` (`release2`) stopped in the top's repair route (fixed in `c0d227e`, not yet rerun) |
