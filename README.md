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

The design is not signed off. The partition `ecrx_port` passes sign-off on
every check in both modes (SIGNOFF PASS, run `port-leaf-signoff2`). The top
`ecrx_top` is routed at full size on that partition's views. Its full
sign-off run on the finished database (`top-signoff2`) passed setup and
hold in both modes at every corner, the RTL comparison, DRC and LVS, and
failed on one data pin 1.1 ps over the slew limit, on clock slew at TT at
six `pclk` pins of one stock-tree leaf, and on static IR drop in the row of
cells just above the partitions. The routed repair (`make top-eco`) then
buffered the slew pin and raised hold at FF from +0.2 to +10.0 ps, which a
sign-off run of the timing and electrical checks on its database confirmed
(`top-eco-signoff1`); no full sign-off run was made on it. The RTL is
frozen at commit `69c1eca` (design plan, section 11).

The run records of this pass are `runs/ecrx_port/clock_trial.rst` (the
partition's leaf-ordered tree and its sign-off), `runs/ecrx_port/clock_trunk_attempt3.rst`
(the partition's trunk routed ahead of the nets) and `runs/ecrx_top/closure.rst`
(the top's rebuild, sign-off and routed repair).

The figures below come from the runs named in the last column, recorded in
`runs/runs.csv`. Both levels were built from an empty `build/` in stages
on the flow inputs of commit `a732923`, the partition first and the top on
its views. `runs/signoff.csv` holds the figures that each level's sign-off
run wrote with `--record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with derates | 964.5 ps | partition: setup slack +28.0 ps; top: +32.0 ps, +37.7 ps after the routed repair; flat: -5.2 ps on one setting path into `u_port5` | `port-leaf-signoff2`, `top-signoff2`, `top-eco-signoff1`, `flat-final2` |
| Hold at SS and FF | no negative slack | partition: +24.1 ps at SS, +6.3 ps at FF; top: +0.2 ps in both modes at every corner, +10.0 ps after the routed repair; flat: -8.5 ps at FF over 121 PHY inputs of ports 3 and 5 | `port-leaf-signoff2`, `top-signoff2`, `top-eco-signoff1`, `flat-final2` |
| Scan shift at 100 MHz | 10 ns | partition: setup +3.71 ns; top: met; flat: scan enable met with 2.59 ns to spare | `port-leaf-signoff2`, `top-signoff2`, `flat-final2` |
| Clock slew at registers (TT) | 60 ps | partition: 58.1 ps; top: 62.3 ps on 6 `pclk` pins | `port-leaf-signoff2`, `top-signoff2` |
| Data slew | 110 ps | partition: no violation; top: 1 pin at 111.1 ps at SS, none after the routed repair | `port-leaf-signoff2`, `top-signoff2`, `top-eco-signoff1` |
| Clock trunk wire below M5 (partition) | at most 5% | 15.05% on the signed-off tree; 3.40% with the trunk routed ahead of the nets, now in the flow | `make clock_trunk` on `port-leaf-final2` and `port-trunk3-final2` |
| Clock trunk wire below M6 (top) | at most 5% | 13.45%, not met; skew 145.2 ps at SS at the top's sinks | `make top-clock-trunk` on `top-finish2` |
| SLVT share | at most 32% | partition 16.5%, top 31.8% at placement | `make slvt`, `top-place5` |
| Starting utilization (partition) | 52% | 52.0%, 55.0% after routing | `make check_floorplan`, `port-leaf-signoff2` |
| Keep-out gap under the northeast corner | at least 20 um | met | `make check_top_floorplan` on `top-place5` |
| Channels between partitions | at most 12 um | met | `make check_top_floorplan` on `top-place5` |
| Routing layers | partition M1-M6, top M1-M7 | both routed with no router marker | `port-leaf-signoff2`, `top-signoff2` |
| Static IR drop | partition 1.2%, top 0.8% | partition 0.82%; top 1.08% on VDD and 0.63% on VSS, worst in the row above the partitions, with the partitions' nodes at 0.53% | `port-leaf-signoff2`, `top-signoff2` |
| DRC and LVS | no marker beyond a stock block's | partition 0 and clean; top 0 judged markers (406,945 of 19 rule kinds that stock blocks break too), LVS traced clean | `port-leaf-signoff2`, `top-signoff2` |
| Scan chains | 4 a partition, 4 on `clk` and 1 on `pclk` at the top | 4 of 1,207 flops, in clock-leaf order; 29 chains shift through the final netlists | `make scan_flush`, `scan-top2` |
| Control outputs after reset | none unknown | 33 of 33 known | `make reset_sim` |
| Decoder interval | at most 85 cycles (goal) | 64 cycles | bench run `workload` |
| Bench and gate-level runs | every run passes | top 14 bench items, 20 gate-level runs; partition 11 and 16 | `top-signoff2`, `port-leaf-signoff2` |
| Coverage (top bench) | 90% of lines and branches | 99.3% and 97.6%, no exclusion | `top-signoff2` |
| Mutants | 85% and 70% | partition 86.7% and 85.0%; top 93.3% and 95.0% | `port-leaf-signoff2`, `top-signoff2` |
| Power | reported, no limit | partition 28.48 mW; top 180.2 mW with its six partitions | `port-leaf-signoff2`, `top-signoff2` |
| Cells | plan: 22,000 a partition, 24,000 top | 25,249 a partition, 52,887 top (routed) | `port-leaf-final2`, `top-finish2` |

| Closed | Open |
|---|---|
| partition sign-off; top setup and hold in both modes; top data slew after the routed repair; top RTL comparison; top DRC and LVS; derates applied once; scan-enable budget in flat timing; partition trunk share (with the trunk route, not yet under the top) | top clock slew (6 `pclk` pins); top static IR drop; top clock trunk share; flat timing; the routed repair's wire comparison and its run from end to end; a full sign-off run on the repaired top; hand-off views and release 1.0 on the closing databases |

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
| Top clock slew | 62.3 ps at TT on 6 `pclk` pins: one leaf of the stock `pclk` tree (`clkbuf_4_10__f_pclk`) reaches the port-hold synchronizers 65 um away |
| Top static IR drop | 1.08% on VDD against 0.8%; every node over 0.8% lies in the row at y = 110.97 um just above the partitions, while the partitions' nodes read 0.53% |
| Top clock spine below M6 | 13.45% against 5%; the partition's trunk route ahead of the nets is not yet tried at the top |
| Flat timing | setup -5.2 ps on `cfg_err_limit[17]` into `u_port5`, hold -8.5 ps at FF over 121 PHY inputs before the routed repair; the run on the repaired netlist is not valid, since the repair's new nets carry names that its netlist and SPEF do not share |
| Routed repair | its route kept the wires of every untouched net but 22, so its wire comparison fails and `make top-eco` stops there; its last steps ran by hand in this pass |
| Hand-off and release 1.0 | the views, the manifest and the view check were not rebuilt on the closing databases, and no release was marked |
| Partition with the trunk route | `make` now builds the partition with its trunk routed first (3.40%, SIGNOFF PASS on `port-trunk3-signoff1`); the top has not been built on its views |
| ISP read-out rate | 534 cycles a group rather than 239 (design review D1) |
