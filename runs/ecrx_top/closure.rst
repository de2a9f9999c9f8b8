.. ----------------------------------------------------------------------------
.. closure.rst    Run record: closure of the top after its first sign-off
.. ----------------------------------------------------------------------------

==========================================
ecrx_top closure after the first sign-off
==========================================

1. Changes to the top's flow
============================

The first sign-off run of the top (top back-end record, section 7) failed
on hold, data slew, static IR drop and the RTL comparison. Each change below
answers one of those misses at its cause. All of them went into one rebuild
from synthesis.

=================================  ==========================================
Miss                               Change
=================================  ==========================================
RTL comparison, 90 registers       Synthesis runs ``memory_collect``,
                                   ``memory_map`` and ``opt_clean`` in the
                                   canonicalisation step
                                   (``canonicalize.tcl``), so that the bits
                                   of the decoder's two-dimensional arrays
                                   keep their RTL names. The synthesized
                                   netlist then held ``omega_term[0][8]`` to
                                   ``[0][15]`` under the RTL's names.
Static IR drop, 1.54%              Top grid of M5 to M8 at a 5.4 um pitch
                                   and M9 at 10.8 um, with the M7 to M8 vias
                                   at the deck's cut pitch (design plan,
                                   section 7.1)
Hold at FF into the partitions     The top's tree is balanced to the
                                   partitions' registers: delay stages above
                                   the register tree's centre buffer until
                                   the top's registers sit within +10 ps
                                   (FF) and +39 ps (SS) of the partitions'
                                   registers, with each partition's insertion
                                   delay as the latency of its clock pin
Hold in shift, -92.2 ps            A shift-mode repair session after the
                                   tree (``cts_shift.tcl``), with the scan
                                   enable timed to the partitions' pins
Scan enable, -1,063 ps flat        A balanced scan-enable tree at the top
                                   (``scan_enable_tree.tcl``) in place of the
                                   placement repair's daisy chain, and the
                                   budget split of the design plan, section 4
scan_in[28] unbuffered             A port buffer at every scan input in the
                                   stitching (``scan_stitch.tcl``)
Data slew, 10 pins                 Buffer removal off in timing repair: it
                                   joined repeated wires back into nets of
                                   100 to 146 um after the slew repair had
                                   split them
Derates applied twice              The partition's views carry its derates,
                                   and the top's constraints set a derate of
                                   1.0 on the partition's cells
Repair on the routed top           The stage ``top-eco`` between finishing
                                   and sign-off, which reroutes only the
                                   nets that it changes
=================================  ==========================================

2. Rebuild on the earlier partition
===================================

The rebuild first ran on the partition of run ``portbe-final4``. Its figures
are those the stages printed. The run was stopped by the loss of its machine
during the hold repair at global routing, and its databases went with it.

- Floorplan: ``make check_top_floorplan`` met every target, the five chains
  with their port buffers among them.
- Placement: setup WNS 0.0 ps, hold -21.7 ps on the placement estimate,
  46,139 cells.
- Clock tree: the balance inserted two delay stages (estimate: top registers
  +15.3 ps after the partitions' registers at SS, +8.0 ps at FF). The repair
  after the tree took 3,256 hold buffers. SS setup was -5.3 ps at the error
  counters' clock-gate enable, FF hold -17.5 ps, before global routing. The
  shift repair then fixed 5 hold endpoints, and the scan enable reached the
  partitions' pins in 1.3 ns at SS.
- Global routing at a hold margin of 20 ps: 7,586 endpoints under the
  margin; the worst stayed at -13.2 ps on ``rd_data[20]``, a path from a
  partition into the top's decoder, after about 5,250 buffers. The balance
  that gains hold into the partitions takes the same amount from paths out
  of them.

The estimate of the balance at placement read the mismatch as -19.5 ps (FF)
and -33.5 ps (SS) before the stages, where the extracted first sign-off
database read about -90 ps and -27 ps, so the estimate is a guide and the
routed database decides.

3. Rebuild on the signed-off partition
======================================

The top was built again from synthesis on the views of the partition run
``port-leaf-signoff2``. Two settings changed against section 2. The hold
margin at global routing is 12 ps on every endpoint, and the flow's
constraints time the PHY inputs 15 ps early, since the move of -24.8 ps from
global routing to extraction was measured there. The repair on the routed
top takes what extraction still moves. The stage figures are given in the
table below, from the stage reports in the sign-off mode's constraints
(placement parasitics up to the tree, the guides at global routing).

=========================  ===========  ===========  ===========
Figure                     Placement    Clock tree   Global route
=========================  ===========  ===========  ===========
Setup WNS, SS              0.0 ps       -7.6 ps      -0.5 ps
Hold WNS, SS               n/a          9.4 ps       13.9 ps
Hold WNS, FF               -21.4 ps     -17.3 ps     11.5 ps
Slew misses, SS            3            53           0
Cells                      46,087       50,146       52,887
Overflow                                             0
=========================  ===========  ===========  ===========

The balance placed two delay stages, after which the estimate put the top's
registers 31.8 ps (SS) and 14.9 ps (FF) after the partitions' flops::

    clock_tree: slow registers 425.6 ps, partitions' flops 444.1 ps
    clock_tree: fast registers 258.7 ps, partitions' flops 272.7 ps
    clock_tree: 2 delay stages, registers minus partitions' flops 31.8 ps slow, 14.9 ps fast

The hold repair at global routing found 2,101 endpoints under the margin and
converged in 27 minutes with 2,301 buffers, where the margin of 20 ps in
section 2 had found 7,586 and not converged. The worst setup path at global
routing runs from ``cfg_err_limit[17]`` to ``u_port5`` through 12 repeaters
(705 ps of data path), a setting that crosses the die to the far partition
and pays for the balance.

4. Routing, finishing and sign-off
==================================

Detailed routing took 28 minutes on 12 threads and ended with no marker on
324,966 um of wire. The extracted database (``top-finish2``) read setup
+32.0 ps at SS, hold +3.7 ps at SS and +0.2 ps at FF, with one data pin
1.1 ps over the slew limit at SS. Hold at FF moved by -11.3 ps from global
routing to extraction, where the first routed top had moved by -24.8 ps.

Sign-off on that database (``top-signoff2``, run with ``-D final`` on the
flow's own variant, since the repair had not finished) gave the results in
the table below against the first sign-off run of the top.

=====================  ================================  ==================================
Check                  top-signoff1                      top-signoff2
=====================  ================================  ==================================
slack                  hold -14.0 ps func FF,            every mode and corner met
                       -92.2 ps shift SS
rtl                    90 registers differ or unmatched  passes
electrical             10 pins, worst 166.5 ps           1 pin, 111.1 ps
clocks                 passes                            6 ``pclk`` pins at 62.3 ps at TT
ir                     1.54% VDD, 1.42% VSS              1.08% VDD
=====================  ================================  ==================================

Every other check passed in both runs. The command also failed the rows of
``signoff/pending`` under which nothing failed any more (slack and rtl),
which are now removed.

The clock slew miss is on one leaf of the stock ``pclk`` tree,
``clkbuf_4_10__f_pclk``, at x = 69 um, whose loads reach the six
synchronizers of the port-hold flags at x = 131 to 134 um. They sit beside
their ``clk`` sources, as a crossing wants, 65 um from the leaf. The flow's
own reports count data pins only, so the miss first showed at sign-off.

The drop map of ``ir/VDD.voltage.csv`` puts every node over the top's share
in one row of cells, at y = 110.97 um, the first row above the partitions.
The worst node there reads 7.59 mV, the partitions' nodes 3.7 mV (0.53%, as
the plan's estimate gave), and the rest of the top under 2 mV. One row that
drops more than its neighbours on both sides points to rails that reach the
grid only far apart, at the edge of the partitions' blockage, and not to
the straps' pitch. That reading rests on the map alone.

The balance of section 3 held after extraction. The mean arrival at the
top's registers against that at the partitions' flops (the partition pin's
arrival at the top plus the partition's own sign-off latencies) is given in
the table below, with the first sign-off run's figures, in ps.

==================  =============  =============
Mean arrival, FF    top-signoff1   top-signoff2
==================  =============  =============
Top registers       232.8          264.2
Partitions' flops   304.2          263.1
Difference          -71.4          +1.1
==================  =============  =============

At SS the top's registers lie 397.8 to 526.6 ps and the partitions' flops
400.7 to 443.4 ps, a skew of 128.8 ps over both, against 141.1 ps at the
top's sinks alone in the first run. The top's registers alone spread over
128.8 ps, so the skew that remains is the top's own tree.

5. Repair on the routed top
===========================

``make top-eco`` runs four passes on the finished database, one mode and
corner a session, each reading the parasitics of its input from a session
of its own. The passes printed the figures below, in the flow's constraints,
whose PHY inputs are timed 15 ps early and whose scan enable is free in
``shift``::

    eco func_SS before: setup 5.5 ps, hold 3.7 ps, hold tns 0.0 ps, slew misses 1
    eco func_SS: 7 cells resized in place
    eco func_SS: 62 new cells, 134 nets to route again
    eco shift_SS before: setup 233.8 ps, hold 11.0 ps, hold tns 0.0 ps, slew misses 0
    eco shift_SS: 0 new cells, 0 nets to route again
    eco shift_FF before: setup 764.2 ps, hold 1.6 ps, hold tns 0.0 ps, slew misses 0
    eco shift_FF: 139 new cells, 278 nets to route again
    eco func_FF before: setup 174.8 ps, hold -7.2 ps, hold tns -1146.1 ps, slew misses 0
    eco func_FF: 767 new cells, 1534 nets to route again

The first try stopped in the first pass. The slew repair had resized seven
cells that the stage had locked, and the detailed placer, which does not move
locked cells, left them overlapping their neighbours (DPL-0033 in
``check_placement``). Cells whose master changes are now legalised with the
new cells. The second try reached the detailed route of the 1,946 nets and
was killed by the kernel for memory 52 minutes in, at 24 GB, while the
sign-off run of section 4 ran beside it. The third try ran alone.

The third try ran alone and completed the detailed route in 49.7 minutes on
4 threads with no marker after three iterations, at a peak of 25.2 GB. The
GDS step then stopped on a missing log folder of the flow variant, after its
merge had written the layout. The folder is now made by the stage, and the
steps after the route (GDS, wire comparison, stage report) were run by hand
on the stage's database in this pass, so ``make top-eco`` has not run from
end to end.

The wire comparison (``make top-eco-wires``) printed::

    nets before 54081, after 55049, routed after 55029
    untouched nets with the same wires 53270
    untouched nets with the same shapes in another encoding 1
    touched nets routed again 768
    new nets 968, removed nets 0
    nets without wires before and after 20
    nets that lost their wires 0, new nets without wires 0
    untouched nets whose wires changed 22
    wire_digest: FAIL

The router moved the wires of 22 nets that the repair did not touch, among
them one scan-enable leaf net, as it moves neighbours to make room. Every
other net kept its wires. The check fails on them, as it must.

A sign-off run of the timing and electrical checks on the repaired database
(``top-eco-signoff1``, ``--only slack,electrical,clocks``) gave the figures
in the table below against ``top-signoff2``, in ps.

=========================  ============  ================
Figure                     top-signoff2  top-eco-signoff1
=========================  ============  ================
Setup WNS, func SS         32.0          37.7
Hold WNS, func FF          0.2           10.0
Hold WNS, shift FF         n/a           10.0
Setup WNS, shift SS        n/a           2,944.2
Data slew misses, SS       1             0
Clock slew, TT             62.3          62.3
=========================  ============  ================

The clock slew of the ``pclk`` leaf is untouched by the repair, which does
not work on clock nets.

Flat timing on the repaired netlist (``flat-eco1``) read func SS setup
-1.2 ps and hold met at both corners in both modes, but it also listed
1,830 problems: the parasitics of nets that the repair created, such as
``u_apb_regs/_5079__6``, were not applied, because the netlist that the
stage writes and its SPEF name them differently, and 18 endpoints stayed
unconstrained. Its figures are therefore not valid, and the run fails as
it must. The names of the repair's new cells and nets need a form that both
files share.

6. Left open
============

- The ``pclk`` leaf's clock slew, which needs the leaf's loads split at the
  synchronizers, in the tree or by a clock step in the routed repair.
- The drop in the row above the partitions, which needs that row's rails
  joined to the grid at a shorter pitch. The cause rests on the drop map
  alone.
- The top's trunk share, where the partition's trunk route ahead of the
  signal nets has not been tried.
- Flat timing: the setting path into ``u_port5`` and the naming of the
  repair's nets.
- A full sign-off run on the repaired database, and ``make top-eco`` from
  end to end. The top has not been built on the partition with the trunk
  route, which ``make`` now builds.
