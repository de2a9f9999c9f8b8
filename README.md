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

Main after release 1.2 routes the top's `pclk` trunk on M6 and M7 with the
`clk` trunk, ahead of the signal nets, and its trunk report, route and
checks take every clock of a level, where release 1.2 named `clk` alone and
never measured `pclk` (run record *ecrx_top: the pclk trunk on M6 and M7*).
The top was laid out again from synthesis at `f2360b5` (`top-trunks1`):
`pclk` has 2.57% of its trunk wire below M6 and `clk` 4.20%, and the top's
sign-off passed with the figures that `runs/signoff.csv` now records
(`top-record3`, `SIGNOFF PASS ecrx_top: 29 passed`), as did every top check,
flat timing included (`top-checks7`), and `make handoff` passed both view
checks and the keep-out check (`handoff7`). The partition, built again on the same
machine from the same files, gave release 1.2's figures and passed its
sign-off with `record` judged (`port-signoff9`) and its own checks
(`port-checks3`). The release bars passed on both levels' databases:
`SIGNOFF PASS ecrx_port: 29 passed` (`port-release6`) and `SIGNOFF PASS
ecrx_top: 30 passed` (`top-release6`), with the same survivors as release
1.2's draws. `make handoff` now hands over each level's clock trunk report
too (`handoff8`). `make signoff` of main at `46b8591` in a clean clone,
with the locked limits beside it and `build/` empty (`release7`, 4 h 12 min),
built every stage of both levels, repeated every figure of `port-signoff9`
and `top-record3` exactly, passed the sign-off command on both levels with
`record` judged (`SIGNOFF PASS ecrx_port: 29 passed`, `SIGNOFF PASS
ecrx_top: 30 passed`) and every project check, and ended with exit status
0. `make handoff` in the same clone, brought to `7496303` (no stage input
changed), passed both view checks and the keep-out check with manifests of
the clean commit (`handoff9`).

Release 1.2 is commit `5298282`; its records are in the commits after it. Against release 1.1 it adds spare cells at
both levels (section *Spare cells* below), the top's abstract with the
northeast keep-out open and the L-shaped footprint on an OVERLAP layer, a
wider hand-off view check (worst slacks, total negative slack, failing
endpoints, worst clock and data transition, timed and excepted endpoints,
each against sign-off too), manifests that list every stage the views come
from, `eco_slew` included, `make signoff-record` in place of `--record` in
`make signoff`, bench runs and arguments for the mutant survivors, the own
check of clock transition at SS with clock trees changed to meet it, the
derate of the partition views' arcs at the top (`write_timing_model`
applies none), the spine's west arms paired from the channel, and the
repair route's recovery from `DRT-1231`. The RTL is frozen at commit
`69c1eca` (design plan, section 11).

Its sign-off (run record *Release 1.2: spare cells and clock transition at
SS*, section 7): `make signoff` of commit `798c998` in a clean clone with the
locked limits beside it and `build/` empty (`release5`, 4 h 47 min) built
every stage, and both levels passed the sign-off command with `record`
judged, `SIGNOFF PASS ecrx_port: 29 passed` (`port-signoff8`) and `SIGNOFF
PASS ecrx_top: 30 passed` (`top-signoff10`); every project check passed but
the partition's `clock_slew`, which could not run because the first make of
an empty `build/` handed it no Liberty files, so the run ended with exit
status 2. Commit `5298282` fixes the Makefile and changes no stage's
inputs; `make signoff` of it in the same clone on those databases
(`release6`, 57 min) ended with exit status 0, every stage current and every check passing. The release bars passed on `798c998`:
`SIGNOFF PASS ecrx_port: 29 passed` (`port-release5`) and `SIGNOFF PASS
ecrx_top: 30 passed` (`top-release5`). `make handoff` then ran in that clone (`handoff6`): the view check passed on both levels, the keep-out check passed on the top's LEF and GDS, and both manifests name `5298282` with no local change. A `make signoff` of
the fixed commit from an empty `build/` has not run (*Open items*).

Release 1.1 is commit `efe8777`, signed off by the sign-off command on both
levels from a clean checkout (`release4`, run record *Release 1.0: make
signoff from a clean checkout*, section 7). It misses one target of the
specification that no check of that commit measured: at most 60 ps of
transition on clock nets at SS, which the sign-off command judges only at
typical. Its partition reads 68.7 ps and its top 82.1 ps at SS
(`clockslew1`), so release 1.1 is not signed off against the specification.
Release 1.0 (`391beb8`, `release1`) was not signed off: the top's clock
trunk share (15.12% below M6) and the routed repair's wire comparison
failed there.

The figures below come from the build of main on this machine: the
partition's sign-off `port-signoff9` (equal to `port-signoff8` of
`release5`), the top's sign-off `top-record3` and the top checks
`top-checks7`, and the partition's own checks `port-checks3`, save the
partition's scan order and trunk figure, from `release5`, which this build
reproduced. `runs/signoff.csv` holds the figures of the record
runs `port-record3` and `top-record3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +38.0 ps; top: +9.7 ps; flat: +30.4 ps | `port-signoff9`, `top-record3`, `top-checks7` |
| Hold at SS and FF | no negative slack | partition: +26.4 ps at SS, +7.7 ps at FF; top: +24.6 ps at SS, +10.0 ps at FF in both modes; flat: +24.6 ps at SS, +7.7 ps at FF | `port-signoff9`, `top-record3`, `top-checks7` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.72 ns; top: +2.97 ns; flat: +2.58 ns, scan enable included | `port-signoff9`, `top-record3`, `top-checks7` |
| Clock slew at registers (TT) | 60 ps | partition: 30.3 ps; top: 38.6 ps | `port-signoff9`, `top-record3` |
| Clock transition at SS | 60 ps | partition: 5,855 clock pins at 60 ps or less; top: 9,478 | `port-checks3`, `top-checks7` |
| Data slew | 110 ps | partition: no violation; top: no violation | `port-signoff9`, `top-record3` |
| Clock trunk wire below M5 (partition) | at most 5% | 2.98%, the trunk routed ahead of the signal nets | `make clock_trunk` in `release5` |
| Clock trunk wire below M6 (top), each clock | at most 5% | `clk` 4.20% (311.5 of 7,412.2 um), `pclk` 2.57% (7.9 of 308.0 um), both trunks routed ahead of the signal nets | `make top-clock-trunk` in `top-checks7` |
| SLVT share | at most 32% | partition 18.5%, top 27.4% | `make slvt` in `top-checks7` |
| Starting utilization (partition) | 52% | 52.4% with 36.7 um2 of spares, 55.7% after routing | `make check_floorplan` in `port-checks3`, `port-signoff9` |
| Keep-out gap under the northeast corner | at least 20 um | 21.1 um; the top's abstract leaves the keep-out open | `make check_floorplan` in `release5`, `make handoff` (`handoff7`) |
| Channels between partitions | at most 12 um | 11.934 um each | `make check_top_floorplan` in `top-checks7` |
| Routing layers | partition M1-M6, top M1-M7 | partition routed with no marker; top routed with no marker | `port-signoff9`, `top-record3` |
| Static IR drop | partition 1.2%, top 0.8% | partition 0.81% VDD, 0.82% VSS; top 0.64% (worst rail) | `port-signoff9`, `top-record3` |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 0 judged markers (besides 409,710 in the rules that stock blocks break too), LVS traced clean | `port-signoff9`, `top-record3` |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops, in clock-leaf order; 29 chains of 36,436 flops shift through the final netlists; the spare flops in none | `release5`, `top-checks7` |
| Control outputs after reset | none unknown | 33 of 33 known | `top-checks7` |
| Routed repair's untouched nets | keep their wires | 0 of 53,109 moved | `top-checks7` |
| Spare cells | about 1% of each level's cell area, every register within 30 um of a cluster | partition 0.97%, 24.1 um; top 0.98%, 24.3 um | `port-checks3`, `top-checks7` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` in `top-record3` |
| Bench and gate-level runs | every run passes | top 14 bench items, 20 gate-level runs; partition 13 and 20 | `top-record3`, `port-signoff9` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `top-record3` |
| Mutants | 85% and 70% | partition 93.3% and 90.0%; top 93.3% and 95.0% | `port-signoff9`, `top-record3` |
| Power | reported, no limit | partition 28.99 mW; top 184.0 mW with its six partitions | `port-signoff9`, `top-record3` |
| Cells | plan: 22,000 a partition, 24,000 top | 25,745 a partition, 53,994 top (after the routed repair) | `port-signoff9`, `top-record3` |

| Closed | Open |
|---|---|
| both levels through the sign-off command from an empty `build/` in a clean clone, with `record` judged (`release5`); the release bars of both levels (`port-release5`, `top-release5`); every project check, the partition's clock transition at SS on the same databases under the fixed Makefile (`release6`); `make handoff` with both view checks, the keep-out check and manifests of the clean commit (`handoff6`); flat timing in both modes at SS and FF; clock transition at SS at both levels; spare cells at both levels; on main, the `pclk` trunk on M6 and M7 with the top's sign-off, checks and hand-off again (`top-record3`, `top-checks7`, `handoff7`), the release bars on it (`port-release6`, `top-release6`), the trunk reports in the hand-off (`handoff8`), and `make signoff` of main from an empty `build/` in a clean clone with its hand-off (`release7`, `handoff9`) | the notes under *Open items* below |

## Spare cells

Release 1.2 carries spare cells for a late functional fix in the metal
layers alone (design plan, section 12; integration notes, section 9.3).
They stand in clusters of 15 LVT cells, 1.75 um2 each: two `NAND2x1`, two
`NOR2x1`, two `INVx1`, an `AOI22x1`, an `OAI22x1`, an `XOR2x1`, a `BUFx2`, a
`BUFx4` and two `DFFHQNx1`, with a `TIELOx1` and a `TIEHIx1` of their own.

| Level | Clusters | Cells | Area | Farthest register |
|---|---|---|---|---|
| `ecrx_port` (each of six copies) | 21 | 315 | 36.7 um2, 0.97% of its 3,799 um2 of standard cells | 24.1 um of 30 (`release5`) |
| `ecrx_top` | 42 | 630 | 73.5 um2, 0.98% of its 7,520 um2 of standard cells | 24.3 um of 30 (`release5`) |

- Places: the flow inserts them after global placement, first so that
  every register of the level lies within 24 um of a cluster (the top's
  boundary band along the partitions and its reset control included), then
  shared by cell count over the lanes, `slot_ctrl`, `isp_stream` and
  `port_io` in the partition and the decoder, scheduler, APB and counter
  regions at the top. The goal is 30 um, measured from a register's centre
  to the centre of the nearest cluster on the routed database.
  `runs/ecrx_port/spares.csv` and `runs/ecrx_top/spares.csv` give each
  cluster's centre, the clock of its flops and the registers nearest to it.
- Ties: the inputs of `NAND2x1`, `INVx1`, `AOI22x1`, `BUFx2`, `BUFx4` and
  the flops' D sit on the cluster's low tie net `spare_<NN>_low`; those of
  `NOR2x1`, `OAI22x1` and `XOR2x1` on its high tie net `spare_<NN>_high`.
  Every output is open. Cells are named `spare_<NN>_<kind>`.
- Clock: each spare flop's clock pin is on the clock tree, behind a free
  leaf buffer, on the clock of the register nearest its cluster (`clk` in
  the partition, `clk` or `pclk` at the top), so a change that uses one adds
  no sink to the tree. The spare flops are in no scan chain.
- Keeping: gates, ties and tie nets are dont_touch from insertion, the
  flops from the clock tree on; a metal-only change clears the flag on what
  it rewires.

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
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-finish` | top stages; `top-grt` ends with the own route of the `clk` and `pclk` trunks on M6 and M7 (`top_trunk_route.py`), kept as fixed wire |
| `make top-eco` | repair of hold, slew and port buffers on the finished top, one mode and corner a session; the changed nets are routed with every other net held as special wires (`eco_route.py`) |
| `make top-eco-slew` | a last slew round on the repair's extracted parasitics, then a setup round in the func mode at SS on the slew round's routed and extracted result, each with every trunk net whose fixed wire touches another net's shape routed again (`trunk_shorts.py`), routed the same way; its result, the flow variant `eco_slew`, is what the hand-off, the checks and sign-off read |
| `make top-eco-wires` | the routed repair's wire comparison: every net that the two repair stages did not touch must keep its wires (failing case `make test_wire_digest`) |
| `make top-handoff` | top hand-off views, as for the partition |
| `make handoff` | both levels' views and clock trunk reports (each level's trunk report runs again, and a trunk over its limit stops the hand-off), collected with a manifest into `build/handoff/`, and timed again against sign-off (`make handoff_check`, failing case `make test_handoff_check`) |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make signoff-record` | the sign-off command on each level with `--record`, which rewrites `runs/signoff.csv`; run once on the closing databases and committed ahead of a release commit |
| `make spare_coverage top-spare-coverage` | spare clusters whole, on their own ties, clear of the keep-out, the channels and the clock trunks, and every register within 30 um of one, on each routed level (failing cases `make test_spare_coverage test_spare_coverage_routed`) |
| `make clock_slew top-clock-slew` | every clock pin against 60 ps at SS on each routed level (failing case `make test_clock_slew`) |
| `make test_view_derate` | a flop and two buffers written by `write_timing_model` with and without the derates: the models must be equal, since the top derates the views' arcs (failing case inside: the derated model scaled by 1.092) |
| `make check_abstract_keepout keepout_placement` | the top's abstract and GDS against the keep-out, and a stand-in macro placed in the corner beside the block (failing cases `make test_check_abstract_keepout`) |
| `make clock_trunk top-clock-trunk` | clock trunk wire by layer, skew and insertion of every clock of each level, each clock against the limit; fails on a clock of the level that the settings leave out (failing cases `make test_clock_trunk top-test-clock-trunk`) |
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
| Main after release 1.2 | the top was laid out again with the `pclk` trunk on M6 and M7 (`top-trunks1`) and passed its sign-off and every top check (`top-record3`, `top-checks7`), the release bars of both levels (`port-release6`, `top-release6`) and `make signoff` from an empty `build/` in a clean clone (`release7`, `handoff9`); it is not marked as a release |
| Release 1.2 from an empty `build/` | `release5` (clean clone of `798c998`, every stage built) ended with exit status 2: the partition's `clock_slew` got no Liberty files in the first make of an empty `build/`; `5298282` fixes the Makefile, and its `make signoff` passed on `release5`'s databases (`release6`), but no `make signoff` of the fixed commit itself from an empty `build/` has run; main's, with the same Makefile, has (`release7`) |
| Clock transition at SS | release 1.1 misses the specification's 60 ps at SS at both levels, which no check of that commit measured; release 1.2 meets it at both levels (5,855 and 9,478 clock pins at 60 ps or less, `release6`, `top-checks6`) |
| Hand-off manifests of release 1.1 | name the commit as `efe8777...-dirty`, because the release run's `--record` changed `runs/signoff.csv`; `make signoff` no longer records, `make signoff-record` does |
| Views and derates | the Liberty views of both levels carry no derate (`write_timing_model` applies none, `make test_view_derate`); the top derates the partition views' delay arcs, but their setup and hold values at the inputs take none, so only flat timing times the partition's inputs in full (integration notes, section 10) |
| Estimates | power, static drop and the bank paths rest on the SRAM's only view, typical (integration notes, section 11) |
| Thin margins | hold at FF: +7.7 ps in flat timing (`top-checks7`) and in the partition (`port-signoff9`); setup at SS at the top +9.7 ps (`top-record3`); all pass, with little to spare |
| Capture | not timed as a mode of its own (integration notes, section 9.2) |
| Mutant survivors | seven of the ten of release 1.1's draws survive release 1.2's draws too (`port-release5`, `top-release5`): 22, 23 and 101 with a written argument that they change no output; 16, 29, 95 and 98 with one that no input within the lane protocol, the top's use of the partition and the design's assertions reaches them, and 16 and 98 are checked by no test at all (run record of the bench and mutants, section 4) |
| Not judged | antenna (the kit has no antenna rules), frozen views and rebuilt views: the sign-off command printed each as not applicable |
