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

The design is not signed off. The sign-off command passes on both levels:
`ecrx_port` (SIGNOFF PASS, run `port-signoff3`) and `ecrx_top` on its
routed repair (SIGNOFF PASS, run `top-signoff4`). Flat timing of the top
with its six partitions passes in both modes at SS and FF (`flat-eco2`), as
do the scan flush, the reset simulation, the SLVT share and the floorplan
checks. Two of the project's own checks still fail, so `make signoff`
fails: the top's clock spine has 15.12% of its wire below M6 against the
specification's 5%, and the routed repair's wire comparison finds 15 nets
that the repair did not touch but whose wires the router moved. The
command's release bars pass on both levels of this build (`port-release1`,
`top-release1`), but no run of `make signoff` from a clean checkout was
made, and release 1.0 is not marked. The RTL is frozen at commit `69c1eca` (design
plan, section 11).

The run records of this pass are `runs/ecrx_top/closure_rebuild.rst` (the
causes found and fixed, the rebuild of both levels, sign-off and the
project's checks) and `runs/ecrx_top/closure.rst` (the pass before it).

The figures below come from the runs named in the last column, recorded in
`runs/runs.csv`. Both levels were built in stages from the flow inputs of
commit `da2da5f`, the partition from its clock tree and the top from
synthesis, and `make signoff` ran on that build (`make-signoff1`, 47 min);
the trunk figures come from the reports of commit `4f2aadc`, which time
each corner in a session of its own. `runs/signoff.csv` holds the figures
that each level's sign-off run wrote with `--record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +28.8 ps; top: +23.1 ps; flat: +15.7 ps | `port-signoff3`, `top-signoff4`, `flat-eco2` |
| Hold at SS and FF | no negative slack | partition: +25.0 ps at SS, +6.3 ps at FF; top: +15.9 ps at SS, +10.0 ps at FF in both modes; flat: +6.3 ps at FF | `port-signoff3`, `top-signoff4`, `flat-eco2` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.71 ns; top: +2.87 ns; flat: +2.58 ns, scan enable included | `port-signoff3`, `top-signoff4`, `flat-eco2` |
| Clock slew at registers (TT) | 60 ps | partition: 56.8 ps; top: 49.0 ps | `port-signoff3`, `top-signoff4` |
| Data slew | 110 ps | partition: no violation; top: no violation, worst 105.9 ps at SS | `port-signoff3`, `top-signoff4` |
| Clock trunk wire below M5 (partition) | at most 5% | 3.40%, the trunk routed ahead of the signal nets | `make clock_trunk` on `port-final3` |
| Clock trunk wire below M6 (top) | at most 5% | 15.12%, not met (stock route) | `make top-clock-trunk` on `top-eco4` |
| SLVT share | at most 32% | partition 18.8%, top 27.7% | `make slvt` on `port-final3` and `top-eco4` |
| Starting utilization (partition) | 52% | 52.0%, 55.0% after routing | `make check_floorplan`, `port-signoff3` |
| Keep-out gap under the northeast corner | at least 20 um | met | `make check_top_floorplan` on `top-place6` |
| Channels between partitions | at most 12 um | met | `make check_top_floorplan` on `top-place6` |
| Routing layers | partition M1-M6, top M1-M7 | both routed with no router marker | `port-signoff3`, `top-signoff4` |
| Static IR drop | partition 1.2%, top 0.8% | partition 0.81% VDD, 0.82% VSS; top 0.53% VDD, 0.63% VSS | `port-signoff3`, `top-signoff4` |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 0 judged markers (409,744 in 19 rules that stock blocks break too), LVS traced clean | `port-signoff3`, `top-signoff4` |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops, in clock-leaf order; 29 chains of 36,436 flops shift through the final netlists | `make-signoff1` |
| Control outputs after reset | none unknown | 33 of 33 known | `make-signoff1` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` in `top-signoff4` |
| Bench and gate-level runs | every run passes | top 14 bench items, 20 gate-level runs; partition 11 and 16 | `top-signoff4`, `port-signoff3` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `top-signoff4` |
| Mutants | 85% and 70% | partition 86.7% and 85.0%; top 93.3% and 95.0% | `port-signoff3`, `top-signoff4` |
| Power | reported, no limit | partition 28.47 mW; top 180.1 mW with its six partitions | `port-signoff3`, `top-signoff4` |
| Cells | plan: 22,000 a partition, 24,000 top | 25,249 a partition, 53,425 top (after the routed repair) | `port-final3`, `top-eco4` |

| Closed | Open |
|---|---|
| sign-off of both levels (SIGNOFF PASS); flat timing in both modes at SS and FF; top clock slew, static IR drop, data slew, hold and RTL comparison; derates applied once; scan-enable budget; partition trunk share; the routed repair from end to end in `make` | top clock trunk share; the routed repair's wire comparison; `make signoff` from a clean checkout, the release run and release 1.0 |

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
| `make top-eco-wires` | the routed repair's wire comparison: every net that the repair did not touch must keep its wires (failing case `make test_wire_digest`) |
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
| Top clock spine below M6 | 15.12% against 5% on the stock route (`top-eco4`); the partition's trunk route, tried on a copy of the top's global route, took 13.3 minutes for the router's first iteration with 1,482 violations and was stopped in the second |
| Routed repair's wire comparison | the detailed route of its 615 new and 525 changed nets moved the wires of 15 of the 53,459 untouched ones; `make top-eco-wires` fails, and with it `make signoff` |
| Release 1.0 | `signoff run --release` passes on both levels on this build (`port-release1`, `top-release1`), but `make signoff` from a clean checkout with `build/` empty was not run, and `make signoff` fails on the two items above; no release is marked |
