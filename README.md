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

The design is not signed off. The partition passes sign-off on every check
in both modes (SIGNOFF PASS); its clock trunk target, a check of the
project's own, is still missed. The top is routed to GDS at full size with
timing met at setup, and its first sign-off run completed (SIGNOFF FAIL,
22 checks passed) with misses in hold, data slew, static IR drop and the
RTL comparison (`runs/ecrx_top/back_end.rst`, section 7). Its gate-level
runs, which also failed there, pass since the bench starts the design's
assertions after the first reset. The RTL is
frozen at commit `69c1eca` (design plan, section 11).

The figures below come from the runs named in the last column. The
partition's come from commit `084176e`, whose partition inputs are those of
the current commit. The top's come from its build in this pass, whose flow
inputs are those of the current commit, and from the sign-off run on it.
`runs/runs.csv` lists every run, and `runs/signoff.csv`, written by
`scripts/signoff_csv.py` from each level's sign-off report, gives the
sign-off figures of each level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +25.2 ps; top: +32.5 ps (func, SS), routed and extracted; flat: -8.9 ps at one clock-gate enable | partition and top sign-off runs; `make flat_timing` |
| Hold at SS and FF | no negative slack | partition: +14.5 ps at SS, +6.4 ps at FF; top: -14.0 ps at FF over 368 PHY inputs of the partitions, -92.2 ps in shift at SS at scan_in[24]; flat: -19.7 ps at FF | partition and top sign-off runs; `make flat_timing` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.71 ns, hold +6.4 ps; top: setup met; flat: scan enable -1,063 ps at SS | partition and top sign-off runs; `make flat_timing` |
| Clock slew at registers | 60 ps | partition: 33.4 ps; top: passes | partition and top sign-off runs |
| Data slew | 110 ps | partition: no violation; top: 10 pins over at SS, worst 166.5 ps | partition and top sign-off runs (electrical) |
| Clock trunk wire below M5 (partition) | at most 5% | 8.79%, not met | `make clock_trunk`, `runs/ecrx_port/clock_tree.rst` |
| Clock trunk wire below M6 (top) | at most 5% | 10.24%, not met; skew 141.1 ps at SS | `make top-clock-trunk` |
| SLVT share | at most 32% | partition 16.5%; top 28.4% | `make slvt` |
| Starting utilization (partition) | 52% | 52.0%, 57.4% after routing | `make check_floorplan`, partition sign-off run |
| Keep-out gap under the northeast corner | at least 20 um | 20.23 um | `make check_top_floorplan` |
| Channels between partitions | at most 12 um | 11.93 um | `make check_top_floorplan` |
| Routing layers | partition M1-M6, top M1-M7 | partition routed on M2-M6; top on M2-M7, no router marker | partition and top sign-off runs (routing) |
| Static IR drop | partition 1.2%, top 0.8% | partition 1.19%, fed at the top's M7 landings; top 1.54%, not met | partition and top sign-off runs (ir) |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 0 judged markers on 291 of 1,452 windows, LVS traced clean | partition and top sign-off runs |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops; all 29 shift through the final netlists of both levels (36,438 scan flops) | `make scan_flush scan_flush_top` |
| Control outputs after reset | none unknown | 33 of 33 known | `make reset_sim` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` |
| Bench | every run passes | 14 of 14 items, 10 runs (34.3 s) | `signoff run --only bench` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `signoff run --only coverage` |
| Mutants | 85% and 70% | partition 86.7% and 85.0%; top 93.3% and 95.0% | partition and top sign-off runs |
| Power | reported, no limit | top 179.3 mW with each partition's 28.34 mW | top sign-off run (power) |
| Cells | plan: 22,000 a partition, 24,000 top | 28,754 a partition, 52,091 top (routed) | partition sign-off run, top finishing |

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
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-finish` | top stages |
| `make top-eco` | repair of hold, slew and port buffers on the finished top, one mode and corner a session, with a detailed route of only the changed nets; its result, the flow variant `eco`, is what the hand-off, the checks and sign-off read |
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
| Top hold | -14.0 ps at FF at the partitions' PHY inputs, -92.2 ps in shift at scan_in[24]; the repair on the routed top began to route every net again and was stopped (`runs/ecrx_top/back_end.rst`) |
| Top data slew and a port buffer | 10 pins up to 166.5 ps at SS; scan_in[28] reaches its first flop unbuffered |
| Top static IR drop | 1.54% against 0.8%; the grid above the partitions needs more M7 landings or denser M8 and M9 straps |
| Top RTL comparison | 90 of 7,601 registers of the decoder differ or are unmatched; output equivalence with the synthesized netlist holds |
| Top clock spine below M6 | 10.24% against 5% |
| Flat timing | fails: hold at the partitions' inputs, one setup path, the shift scan-enable budget (`runs/ecrx_top/flat_timing.rst`) |
| Partition clock trunk below M5 | 8.79% against 5% |
| Derates on the partition's views | applied in the views and again at the top, a pessimism |
| Partition IR margin | 1.19% against 1.2%, resting on 3 mW a bank and the banks' typical view |
| ISP read-out rate | 534 cycles a group rather than 239 (design review D1) |
