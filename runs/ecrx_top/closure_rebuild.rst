.. ----------------------------------------------------------------------------
.. closure_rebuild.rst    Run record: the top rebuilt on the trunk-routed partition
.. ----------------------------------------------------------------------------

=====================================================
ecrx_top rebuilt on the partition with its trunk route
=====================================================

This record follows the run record "ecrx_top closure after the first
sign-off", whose section 6 lists what was left open. Every change below
answers a miss of that record at the cause that its reports gave, and all of
them went into one rebuild of the partition from its clock tree and of the
top from synthesis.

1. Causes and changes
=====================

Clock slew of ``pclk`` (ecrx_top:clocks, 62.3 ps at TT against 60 ps)
  The database of top-finish2 shows the stock TritonCTS leaf
  ``clkbuf_4_10__f_pclk`` (BUFx24, at x = 68 um) driving 13 flops, seven of
  them between 75 and 84 um away: the first flops of the port-hold
  synchronizers, which placement draws to the partitions' pins at x = 131 to
  134 um. ``cts_post.tcl`` now moves every flop or clock gate further than
  30 um from the stock buffer that drives it to a chain of BUFx6f buffers at
  most 45 um apart, ending at their centre, before the constraints are read
  and timing is repaired. On the database of top-cts4 the step found that one
  leaf only, and gave it two buffers over 80.3 um.

Static drop on VDD (ecrx_top:ir, 1.08% against the 0.8% share)
  Every node over the share in top-signoff2 lay in the row at y = 110.97 um,
  the first above the partitions. The grid of top-finish2 shows why: the
  partitions' grid halo of 1.08 um equals the row halo, and pdngen started
  the VDD straps on M5 at y = 111.32 um, above that row's VDD rail at
  110.97 um, so the rail had no via over the width of a partition and was fed
  only from the channels. The same held for the VDD rail at 6.21 um under
  the partitions. A halo of 0.54 um on the partitions' north and south edges
  was tried on the tap-cell database of that run: the VDD straps then start
  at 110.947 um and end at 6.233 um, and the via stacks from M2 to M5 appear
  on both rails. The east and west halos stay at 1.08 um.

Flat timing on the repaired netlist (flat-eco1, not valid)
  The repair stage wrote its netlist without every cell of a ``CORE_*``
  class other than ``CORE``, which took out the 167 tie cells
  (``CORE_TIEHIGH`` and ``CORE_TIELOW``) along with fill and taps. Their
  parasitics in the SPEF then named instances and nets that the netlist no
  longer held (456 warnings a corner). The stage now keeps tie cells.

Flat setup into the partitions (flat-final2, -5.2 ps on ``cfg_err_limit[17]``)
  The top's sign-off read +39.5 ps on the same path through the partition's
  view, whose setup value for ``cfg_err_limit[2]`` is -53.7 ps. The view
  gives each input a scalar setup and hold value, taken at the input
  transition of the views' constraints, which set none, while the top drives
  that pin at 61.5 ps through two hold buffers inside the partition. The slow
  view is now written at a 60 ps input transition: every input's setup value
  rises by 15.6 to 20.1 ps (``cfg_err_limit[2]``: -30.8 ps), so the top is
  repaired against it. That accounts for about 20 of the 45 ps between the
  view and flat timing on this path; the rest is not explained by this
  record. The fast and typical views keep an ideal input, at which the hold
  need is highest.

Repair's wire comparison (eco_wires)
  The comparison ran inside ``make top-eco`` and stopped it, so
  ``make signoff`` never reached the top's hand-off and sign-off. It is now
  a check of its own, ``make top-eco-wires``, which ``make signoff`` runs
  beside the sign-off and whose miss still fails that target. The router's
  moves of untouched nets are not fixed by this.

2. Trunk route of the top's spine, second attempt (top-trunk-trial1)
====================================================================

The partition's trunk route (``flow/ecrx_port/trunk_route.py``) was tried
on a copy of the global-routed top of top-grt4, with M2 to M5 closed outside
the pin windows, M2 to M7 open to the router and four threads: 179 trunk
nets, 1,018 pin windows (222 widened past M5 straps) and 4,153 obstructions
on each closed layer. The router's first iteration took 13.3 minutes and
left 1,482 violations, most of them shorts and spacing on M5 and M6 at the
windows; the second had not ended after a further 12 minutes, and the run
was stopped. At that pace it does not fit a rebuild, so the top is rebuilt
without it and the trunk share stays open (the first attempt being the
stock route, 13.45% below M6).

3. Rebuild
==========

The partition was rebuilt from its clock tree by ``make views`` (the
stage of its flow that had changed was the four-thread setting of the
merged trunk route), and the top from synthesis by ``make top-eco``, all
stages on the thread counts that the makefiles fix.

Partition (port-final3, port-signoff3)
  25,249 cells and 3,730.6 um2 of cell area, as in port-trunk3-final2. Trunk
  wire below M5 3.40% (limit 5%), skew 34.6 ps at SS and 19.0 ps at FF.
  ``signoff run signoff/ecrx_port.toml``: SIGNOFF PASS, 28 checks passed,
  setup +28.8 ps at SS, hold +6.3 ps at FF, clock slew 56.8 ps at TT, static
  drop 0.82%, 28.47 mW.

Top, stage by stage (figures of the flow's stage reports, one corner a
session, with the sign-off constraints):

==============  ===========  ==========  ==========  ===========  ========
Stage           SS setup ps  SS hold ps  FF hold ps  Slew misses  Cells
==============  ===========  ==========  ==========  ===========  ========
top-cts5        -27.0        10.6        -17.1       18           50,120
top-grt5        -31.6        14.3        11.7        0            52,810
top-finish3     21.7         3.4         -0.5        1            52,810
==============  ===========  ==========  ==========  ===========  ========

At the clock tree and at global routing the only setup misses were the
``isp_ready`` inputs of ``u_port2`` and ``u_port5``: five repeaters over
the 107 um from the north ports down to the partitions, on the placement
and global-route estimates, against a view that now asks 15.6 ps more. The
flow's constraints time those inputs 60 ps tighter still (``-max 540``),
so repair at global routing stopped at -91.3 ps on them. After extraction
the worst SS setup is +21.7 ps. Global routing had no overflow (5.35%
usage) and the detailed route ended with no violation in 18.3 minutes on
12 threads, 327,955 um of wire.

A repair step for setup in the routed repair, with buffer removal allowed,
was tried on a copy of the repaired database of the earlier pass with the
new views and the flow's constraints: it found the two ``isp_ready``
endpoints at -11.7 ps and made no move, with or without the cells locked.
On the sign-off constraints the same database read +48.3 ps and +57.5 ps
on them. The step was not kept.

The far-load step moved 2 loads of ``clkbuf_4_2__f_pclk`` (78.2 um) and 5 of
``clkbuf_4_10__f_pclk`` (81.0 um) to chains of two buffers each. On the
finished top, timed at TT with its SPEF and the sign-off constraints, the
highest clock transition at any register is 49.0 ps, where the same
script read 62.3 ps on the repaired database of the earlier pass.

The VDD rails at y = 110.97 um and 6.21 um have 18 via stacks from M4 to
M5 over ``u_port0``'s width on the finished top, as the rails around them
do.

4. Routed repair, sign-off and the project's checks
===================================================

``make top-eco`` ran from end to end for the first time (top-eco4, 46
minutes): four passes with 47, 0, 109 and 459 new cells, and one detailed
route of the touched nets on four threads (32 minutes, no violation). The
flow's own report on the result read SS setup +23.1 ps, SS hold +15.9 ps,
FF hold +10.0 ps and no slew miss.

``make signoff`` then ran on this build (make-signoff1, 47.3 minutes). The
partition passed (SIGNOFF PASS). The top failed only on the pending rows of
``clocks`` and ``ir``: the command found nothing failing under them and
asked for both rows to be removed (top-signoff3). With the rows removed,
``make top-signoff`` gave SIGNOFF PASS, 29 checks passed (top-signoff4,
25.3 minutes on 12 jobs).

=========================  ============  ============  ============
Figure                     top-signoff2  top-signoff4  port-signoff3
=========================  ============  ============  ============
Verdict                    FAIL          PASS          PASS
Setup WNS, func SS, ps     32.0          23.1          28.8
Hold WNS, func FF, ps      0.2           10.0          6.3
Setup WNS, shift SS, ps    n/a           2,869.1       3,714.3
Clock slew at TT, ps       62.3          49.0          56.8
Data slew misses           1             0             0
Static drop VDD, %         1.08          0.53          0.81
Static drop VSS, %         0.63          0.63          0.82
Power, mW                  180.2         180.1         28.47
Judged DRC markers         0             0             0
=========================  ============  ============  ============

The project's checks in make-signoff1:

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
Flat timing (flat-eco2)     PASS: func SS setup +15.7 ps, func FF hold +6.3 ps, shift
                            SS setup +2,575.7 ps, shift FF hold +6.3 ps; no SPEF
                            warning, no unconstrained endpoint, 29 excepted ones
Scan flush                  PASS: partition 4 chains of 1,207 flops; top 29 chains of
                            36,436 scan flops through the final netlists
Reset simulation            PASS: 33 of 33 control outputs known after reset
SLVT share                  PASS: partition 18.8%, top 27.7% (limit 32%)
Floorplan checks            every target met at both levels
Partition clock trunk       PASS: 3.40% below M5
Top clock trunk             FAIL: 15.12% below M6
Repair's wire comparison    FAIL: 15 untouched nets moved
==========================  ===========================================================

The wire comparison of top-eco4 printed::

    nets before 54003, after 54618, routed after 54599
    untouched nets with the same wires 53443
    untouched nets with the same shapes in another encoding 1
    touched nets routed again 525
    new nets 615, removed nets 0
    nets without wires before and after 19
    nets that lost their wires 0, new nets without wires 0
    untouched nets whose wires changed 15
    wire_digest: FAIL

Among the 15 are one gated clock leaf net (``clk_gated_leaf_7_6_out``, 9 nm
shorter) and long nets whose vias changed as the router made room.

The clock trunk reports, each corner in a session of its own (commit
``4f2aadc``)::

    Clock trunk of ecrx_port, clock clk (make clock_trunk on port-final3)
    Layer        Wire um   Share %
    M2               5.6       0.3
    M3              18.0       1.1
    M4              33.2       2.0
    M5             866.2      51.9
    M6             744.5      44.6
    Total         1667.4     100.0
    Trunk wire below M5: 56.8 um, 3.40% (limit 5.0%)  pass
    Corner    Insertion min ps  Insertion max ps   Skew ps
    SS                   188.4             223.0      34.6
    FF                   111.7             130.9      19.2

    Clock trunk of ecrx_top, clock clk (make top-clock-trunk on top-eco4)
    Layer        Wire um   Share %
    M2              34.8       0.5
    M3             116.7       1.7
    M4             261.3       3.8
    M5             615.4       9.0
    M6            3630.7      53.4
    M7            2144.1      31.5
    Total         6803.1     100.0
    Trunk wire below M6: 1028.3 um, 15.12% (limit 5.0%)  FAIL
    Corner    Insertion min ps  Insertion max ps   Skew ps
    SS                   206.1             523.1     317.0
    FF                   126.9             327.6     200.7

The top's insertion runs from the partitions' ``clk`` pins (206.1 ps at SS),
which the tree drives one partition insertion delay early, to the top's
registers. The same report with both corners in one session had read
231.9 ps for the top's fastest sink at FF, where a session of its own reads
126.9 ps (and the partition's 107.1 ps, now 111.7 ps), so the script now
takes one corner a run.

The sign-off command's release bars were then run on the same databases,
each with its own ``--out``: ``signoff run signoff/ecrx_port.toml
--release`` printed ``SIGNOFF PASS ecrx_port: 29 passed`` (port-release1,
9.0 minutes), and ``signoff run signoff/ecrx_top.toml --release`` printed
``SIGNOFF PASS ecrx_top: 30 passed`` (top-release1, 24.8 minutes). The
command does not judge the two project checks that still fail, so these
verdicts do not make the design signed off, and neither run is the release
run from a clean checkout.

5. Left open
============

- The top's trunk share, 15.12% below M6 on the stock route. The trunk
  route that brought the partition to 3.40% did not converge in time on the
  top's die (section 2).
- The repair's wire comparison: the router moved 15 untouched nets. Holding
  them needs a route in which every untouched net is a special net.
- ``make signoff`` from a clean checkout, and the release run.
