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

Release 1.1 is commit `efe8777`. `make signoff` was run on it from a clean
checkout with `build/` empty (`release4`, 4 h 27 min of wall time, exit
status 0, nothing run by hand; run record *Release 1.0: make signoff from
a clean checkout*, section 7): both levels passed the sign-off command,
`SIGNOFF PASS ecrx_port: 28 passed` and `SIGNOFF PASS ecrx_top: 29 passed`,
and every project check of that commit passed. `make handoff` then ran in
the same checkout and its view check passed on both levels (`handoff5`),
and the command's release bars printed `SIGNOFF PASS ecrx_port: 29 passed`
(`port-release4`) and `SIGNOFF PASS ecrx_top: 30 passed` (`top-release4`).
Release 1.1 misses one target of the specification that no check of that
commit measured: at most 60 ps of transition on clock nets at SS, which the
sign-off command judges only at typical. Its partition reads 68.7 ps and
its top 82.1 ps at SS (`clockslew1`, `make clock_slew top-clock-slew`), so
release 1.1 is not signed off against the specification.

Release 1.2 is in progress and not yet released. Main adds spare cells at
both levels, the top's abstract with the keep-out open, the wider hand-off
view check, manifests of every stage, `make signoff-record`, better bench
runs for the mutant survivors, the check of clock transition at SS, clock
trees changed for it, a setup round after the top's last slew pass, the
derate of the partition views' arcs at the top, and the spine's west arms
paired from the channel (run record *Release 1.2: spare cells and clock
transition at SS*, section 5). `write_timing_model` applies no derate, so
the top's constraints, which had set 1.0 on the views, were optimistic by
about 30 ps through a view's delay arcs; that is why flat timing failed
main's earlier top. Both levels were rebuilt on a new machine with these changes. On
the rebuilt databases both pass the sign-off command with `--record`,
`SIGNOFF PASS ecrx_port: 28 passed` (`port-record3`) and `SIGNOFF PASS
ecrx_top: 29 passed` (`top-record2`: setup +9.6 ps at SS, hold +10.0 ps at
FF), whose figures `runs/signoff.csv` holds; every project check passes,
flat timing at +30.1 ps at SS among them (`port-checks2`, `top-checks5`);
and `make handoff` passes both view checks and the keep-out check
(`handoff-check2`). The release run from a clean checkout, `make handoff`
in it and the release bars have not run yet. The RTL is frozen at
commit `69c1eca` (design plan, section 11).

Release 1.0 (`391beb8`, `release1`) was not signed off: both levels passed
the sign-off command there, but the top's clock trunk share (15.12% below
M6) and the routed repair's wire comparison (15 untouched nets moved)
failed. Release 1.1 closes both: the top's trunk is routed alone on M6 and
M7 ahead of the signal nets, and the routed repair routes its nets with
every untouched net held as special wires, checks its own markers over the
die and routes both nets of a marker that two checks in a row find (run
records *ecrx_top: trunk route on M6 and M7, repair with held nets* and
*ecrx_top: corner spacing of the repair route, hand-off SDC*).

The figures below come from `release4`, the run of release 1.1, save the
clock transition at SS, under the names that `runs/runs.csv` gives its parts: the partition's
sign-off `port-signoff5` (the same figures as `port-signoff4`), the top's
sign-off `top-signoff9` and the top checks `top-checks3`.
`runs/signoff.csv` holds the figures that each level's sign-off run wrote
with `--record` in `release4`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +28.8 ps; top: +28.9 ps; flat: +12.9 ps | `port-signoff5`, `top-signoff9`, `top-checks3` |
| Hold at SS and FF | no negative slack | partition: +25.0 ps at SS, +6.3 ps at FF; top: +18.7 ps at SS, +10.1 ps at FF in both modes; flat: +3.1 ps at FF | `port-signoff5`, `top-signoff9`, `top-checks3` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.71 ns; top: +2.86 ns; flat: +2.57 ns, scan enable included | `port-signoff5`, `top-signoff9`, `top-checks3` |
| Clock slew at registers (TT) | 60 ps | partition: 56.8 ps; top: 48.6 ps | `port-signoff5`, `top-signoff9` |
| Clock transition at SS | 60 ps | not met by release 1.1: partition 68.7 ps, top 82.1 ps (`clockslew1`); main: partition 44.0 ps (`port-signoff7`), top 57.0 ps (`top-checks5`, `handoff-check2`) | `clockslew1`, `port-signoff7`, `top-checks5` |
| Data slew | 110 ps | partition: no violation; top: no violation | `port-signoff5`, `top-signoff9` |
| Clock trunk wire below M5 (partition) | at most 5% | 3.40%, the trunk routed ahead of the signal nets | `make clock_trunk` in `release4` |
| Clock trunk wire below M6 (top) | at most 5% | 4.17%, the trunk routed ahead of the signal nets | `make top-clock-trunk` in `top-checks3` |
| SLVT share | at most 32% | partition 18.8%, top 27.7% | `make slvt` in `top-checks3` |
| Starting utilization (partition) | 52% | 52.0%, 55.0% after routing | `make check_floorplan` in `release4`, `port-signoff5` |
| Keep-out gap under the northeast corner | at least 20 um | met | `make check_top_floorplan` in `top-checks3` |
| Channels between partitions | at most 12 um | met | `make check_top_floorplan` in `top-checks3` |
| Routing layers | partition M1-M6, top M1-M7 | partition routed with no marker; top routed with no marker | `port-signoff5`, `top-signoff9` |
| Static IR drop | partition 1.2%, top 0.8% | partition 0.81% VDD, 0.82% VSS; top 0.63% (worst rail) | `port-signoff5`, `top-signoff9` |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 0 judged markers (besides 409,764 in 19 rules that stock blocks break too), LVS traced clean | `port-signoff5`, `top-signoff9` |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops, in clock-leaf order; 29 chains of 36,436 flops shift through the final netlists | `release4`, `top-checks3` |
| Control outputs after reset | none unknown | 33 of 33 known | `top-checks3` |
| Routed repair's untouched nets | keep their wires | 0 of 53,339 moved; 645 touched nets routed again, 623 new | `top-checks3` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` in `top-signoff9` |
| Bench and gate-level runs | every run passes | top 14 bench items, 20 gate-level runs; partition 11 and 16 | `top-signoff9`, `port-signoff5` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `top-signoff9` |
| Mutants | 85% and 70% | partition 86.7% and 85.0%; top 93.3% and 95.0% | `port-signoff5`, `top-signoff9` |
| Power | reported, no limit | partition 28.47 mW; top 180.2 mW with its six partitions | `port-signoff5`, `top-signoff9` |
| Cells | plan: 22,000 a partition, 24,000 top | 25,249 a partition, 53,433 top (after the routed repair) | `port-signoff5`, `top-signoff9` |

| Closed | Open |
|---|---|
| sign-off of both levels from one `make signoff` of a clean checkout of the release commit (`release4`: SIGNOFF PASS on each, every project check passing); the release bars of both levels (`port-release4`, `top-release4`); `make handoff` with both manifests and the view check (every figure equal to sign-off's, `handoff5`); flat timing in both modes at SS and FF; top clock slew, static IR drop, data slew, hold and RTL comparison; derates applied once; scan-enable budget; both trunk shares; the routed repair keeping every untouched net's wires | clock transition at SS of release 1.1 at both levels; release 1.2: flat timing of the top (func SS -11.9 ps), `make handoff` on main's databases and the release run; the notes under *Open items* below |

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
| `make ci` | model and unit tests, the four-state reset simulation and the failing cases of the scan flush, the reset simulation, the wire comparison and the keep-out check, the lock, design, bench, mutant and coverage checks of `ecrx_top`, the partition through placement with `signoff --early`, its floorplan check and the spare check's failing case, and the top through global placement on stand-in partition views with `signoff --early` on its synthesized netlist and its floorplan and scan check, all but the decoder region's containment, which `make check_top_floorplan` judges on the legal placement |
| `make tech` | derate and limit file and Liberty copies in `build/tech/` |
| `make synth floorplan place cts grt route finish` | partition stages, each redone when its inputs' content changes |
| `make views` | partition hand-off views: LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-finish` | top stages; `top-grt` ends with the clock trunk's own route on M6 and M7 (`top_trunk_route.py`), kept as fixed wire |
| `make top-eco` | repair of hold, slew and port buffers on the finished top, one mode and corner a session; the changed nets are routed with every other net held as special wires (`eco_route.py`) |
| `make top-eco-slew` | a last slew round on the repair's extracted parasitics, then a setup round in the func mode at SS on the slew round's routed and extracted result, each with every trunk net whose fixed wire touches another net's shape routed again (`trunk_shorts.py`), routed the same way; its result, the flow variant `eco_slew`, is what the hand-off, the checks and sign-off read |
| `make top-eco-wires` | the routed repair's wire comparison: every net that the two repair stages did not touch must keep its wires (failing case `make test_wire_digest`) |
| `make top-handoff` | top hand-off views, as for the partition |
| `make handoff` | both levels' views, collected with a manifest into `build/handoff/`, and timed again against sign-off (`make handoff_check`, failing case `make test_handoff_check`) |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make signoff-record` | the sign-off command on each level with `--record`, which rewrites `runs/signoff.csv`; run once on the closing databases and committed ahead of a release commit |
| `make spare_coverage top-spare-coverage` | spare clusters whole, on their own ties, clear of the keep-out, the channels and the clock trunk, and every register within 30 um of one, on each routed level (failing cases `make test_spare_coverage test_spare_coverage_routed`) |
| `make clock_slew top-clock-slew` | every clock pin against 60 ps at SS on each routed level (failing case `make test_clock_slew`) |
| `make test_view_derate` | a flop and two buffers written by `write_timing_model` with and without the derates: the models must be equal, since the top derates the views' arcs (failing case inside: the derated model scaled by 1.092) |
| `make check_abstract_keepout keepout_placement` | the top's abstract and GDS against the keep-out, and a stand-in macro placed in the corner beside the block (failing cases `make test_check_abstract_keepout`) |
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

`signoff/pending` is empty. What remains to note:

| Item | State |
|---|---|
| Clock transition at SS | release 1.1 misses the specification's 60 ps at SS at both levels, which no check of that commit measured; main meets it at both levels (44.0 ps, `port-signoff7`; 9,478 clock pins at 60 ps or less, 57.0 ps worst in the view check at SS, `top-checks5`, `handoff-check2`) |
| Flat timing of the top | failed on main's earlier top (func SS -11.9 ps, `top-checks4`) because the top set a derate of 1.0 on the partition views, which carry none, and because the west arm of the spine clocked `u_port2` 62 ps early; both are changed, and the rebuilt top passes (func SS +30.1 ps, FF hold +7.7 ps, `top-checks5`) |
| Release 1.2 | both levels pass the sign-off command with `--record` on the rebuilt databases (`port-record3`, `top-record2`), every project check passes (`top-checks5`) and `make handoff` passes (`handoff-check2`, manifests of a dirty checkout, since the record's figures were committed after it); the release run from a clean checkout has not run |
| Hand-off manifests of release 1.1 | name the commit as `efe8777...-dirty`, because the release run's `--record` changed `runs/signoff.csv`; `make signoff` no longer records, `make signoff-record` does |
| Views and derates | the Liberty views of both levels carry no derate (`write_timing_model` applies none, `make test_view_derate`); the top derates the partition views' delay arcs, but their setup and hold values at the inputs take none, so only flat timing times the partition's inputs in full (integration notes, section 10) |
| Estimates | power, static drop and the bank paths rest on the SRAM's only view, typical (integration notes, section 11) |
| Thin margins | hold at FF: +3.1 ps in flat timing (`top-checks3`), +6.3 ps in the partition of release 1.1 (`port-signoff5`) and +7.7 ps in main's (`port-signoff7`); both pass, with little to spare |
| Capture | not timed as a mode of its own (integration notes, section 13) |
| Mutant survivors | seven of the ten of release4's draws remain, each with a written argument that no legal input reaches it or that it changes no output (run record of the bench and mutants, section 4) |
| Not judged | antenna (the kit has no antenna rules), frozen views and rebuilt views: the sign-off command printed each as not applicable |
