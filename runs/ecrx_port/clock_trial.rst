.. ----------------------------------------------------------------------------
.. clock_trial.rst    Run record: gates on their flops and chains by clock leaf
.. ----------------------------------------------------------------------------

=====================================================
ecrx_port clock tree and scan order by leaf
=====================================================

1. Trial tree
=============

The trial run ``porttrial`` rebuilt the partition from synthesis with three
changes, all in one run, on three threads. The outline, pins and grid script
were left as they were. It is compared with run ``portbe-final4``, whose
database gave the frozen views and the 8.79% trunk share.

A clock gate now drives its flops directly. A gate keeps at most 16 of them,
and each further group of up to 16 goes to a copy of the gate on the same
enables, placed at the centre of its group, as the top's tree does. The free
flops hang on leaf buffers of 32, and the leaf buffers and gates hang side by
side on the lowest trunk level, so that the taps are gone. The levels are
given in the table below.

=========================  ====================  ==================  ========
Level                      Cell                  Loads               Count
=========================  ====================  ==================  ========
Root, under the clk pin    BUFx12 (LVT)          the centre buffer   1
Trunk                      BUFx12 (LVT)          2, 4, 8 and 12      43
Clock gate or copy         ICGx3, ICGx5 (RVT)    up to 16 flops      170 + 110
Free leaf                  BUFx4f (LVT)          up to 32 flops      64
Bank leaf                  BUFx12 (LVT)          one bank            4
=========================  ====================  ==================  ========

Gates with up to 12 flops are ICGx3, and 8 groups of 13 to 16 are ICGx5.
Before the run the levels were tried on the placed database of
``portbe-final4`` with placement parasitics and no derates. Leaves of 16
flops under taps left the free flops about 30 ps later than the gated ones,
and leaves of 32 without taps brought the two groups' mean latencies within
3 ps of each other at SS and FF (236.2 against 233.7 ps at SS).

2. Scan chains by clock leaf
============================

After the tree is built, ``scan_order.tcl`` reads each chain from its scan
input and orders it again. The flops of one leaf buffer or one gate follow
each other, and the leaves come in the order in which the chain as stitched
first reaches them, each from its flop nearest to the last one. Each chain
keeps its flops, its rising flops ahead of its falling ones and the flop that
drives its scan output, so the four chains still end at their ports and not
on a synchroniser's first stage. The stage printed::

    scan_order: chain 0 has 1207 flops
    scan_order: leaves along the chains 3086 before, 374 after

A shift path between two flops of one leaf shares its whole clock path, so
the derates and uncertainty no longer need hold buffers there. Repair after
the tree inserted 1,058 hold buffers where ``portbe-final4`` took 3,413::

    [INFO RSZ-0046] Found 402 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1058 hold buffers.

3. Scan enable tree
===================

In ``portbe-final4`` scan_en reached its last SE pin through about 25 buffers
in series, most of them BUFx5, each driving some 20 flops and the next
buffer. They came from the repair inside timing-driven global placement::

    [INFO RSZ-0034] Found 515 slew violations.
    [INFO RSZ-0036] Found 27 capacitance violations.
    [INFO RSZ-0037] Found 2 long wires.
    [INFO RSZ-0038] Inserted 2662 buffers in 515 nets.

No fanout violation is counted, since the constraints set no fanout limit,
and the two long wires are not the scan enable's. The flow's constraints make
setup from scan_en false, so the repair had no required time on the net and
buffered it for slew and load alone, one cluster after the next along the
net's route, which a chain serves as well as a tree. This reading rests on
the log and the buffers' loads, not on the repair's source.

``scan_enable.tcl`` now runs ahead of the repair of the placement stage,
removes the placer's buffers and the port buffer, and builds a tree with the
clock tree's procedures (``buffer_tree.tcl``), printing::

    scan_enable: 259 buffers removed, 4998 loads
    scan_enable: 256 leaf buffers
    scan_enable: 32 buffers at level 0
    scan_enable: 4 buffers at level 1
    scan_enable: 1 buffers at level 2

The leaves are BUFx6f with about 20 pins each, and the four levels above
them BUFx12, all RVT, with the root under the pin. test_mode was not
rebuilt, since it reaches only the four banks' inverters through one port
buffer and one repair buffer.

4. Figures
==========

The routed figures of both runs are given in the table below. Timing is the
functional mode on the extracted parasitics, read by ``report_stage.tcl`` in
its present form for both databases. Skew and insertion are the clock trunk
report's, without derates. The scan enable delay runs from the port buffer's
input to the latest SE pin.

===============================  ===============  ===============
Figure                           portbe-final4    porttrial
===============================  ===============  ===============
Trunk wire below M5              8.79%            15.80%
Trunk wire, total                4,450.7 um       1,659.0 um
Trunk nets, leaf nets            209, 540         45, 348
Leaf buffers                     536              64
Gate-to-leaf nets                170              0
Clock gates and copies           170              280
Hold buffers after the tree      3,413            1,058
Hold buffers at global route     1,222            330
Setup slack, SS                  25.2 ps          24.9 ps
Hold slack, SS                   14.5 ps          18.4 ps
Setup slack, FF                  153.4 ps         154.7 ps
Hold slack, FF                   6.4 ps           6.3 ps
Skew, SS                         57.3 ps          34.5 ps
Skew, FF                         33.8 ps          21.7 ps
Insertion, SS                    194.0-251.3 ps   192.5-227.0 ps
Insertion, FF                    106.4-140.3 ps   108.3-129.9 ps
Scan enable delay, SS            1,616.1 ps       386.6 ps
Scan enable delay, FF            922.5 ps         209.3 ps
Cell area                        3,958.9 um2      3,731.0 um2
Cells                            28,754           25,286
Utilization                      57%              55%
Detailed route                   1,009 s, 8 thr.  2,377 s, 3 thr.
===============================  ===============  ===============

The trunk report on the trial read::

    Trunk nets 45, leaf nets 348

    Layer        Wire um   Share %
    M2              16.8       1.0
    M3              87.9       5.3
    M4             157.4       9.5
    M5             793.6      47.8
    M6             603.3      36.4
    Total         1659.0     100.0

    Trunk wire below M5: 262.2 um, 15.80% (limit 5.0%)  FAIL

At global route, before detailed routing, setup at SS was 3.3 ps on
``u_slot/record_count[10]``, hold 23.8 ps at SS and 10.2 ps at FF, with no
overflow. The same session read 9.3 ps of setup on the same path in
``portbe-final4``'s global-routed database. Extraction then gave 24.9 ps.

5. Trunk share
==============

The share grew. The 170 gate-to-leaf nets of ``portbe-final4`` carried
2,597 um of trunk wire, 2,397 um of it on M5 and M6, so taking them away
removed mostly upper wire. Its remaining nets held 191.9 of 1,853.8 um below
M5 (10.3%), and the trial adds 110 gate copies to the lowest trunk level.
The wire below M5 fell only from 391.2 to 262.2 um, because it is pin access,
about a third to half a micron at every trunk pin, and the trunk still has
about 480 pins. The estimate of about 7% in the routing record took the
removed nets as short and low, which they were not. The share is left open.

6. Outline, pins and grid
=========================

The trial's abstract was compared with the frozen one, with its
obstructions taken out, and the two are equal line for line: size, all 250
pins, and the M6 straps of VDD and VSS. The obstructions are equal as well.
The routed databases have the same die and core, the same 286 pin shapes and
the same supply shapes on every layer from M1 to M6.

7. Rebuild and sign-off
=======================

The tree was adopted and the partition rebuilt from synthesis on eight
threads (runs ``port-leaf-grt1`` and ``port-leaf-final1``). Every stage gave
the trial's figures, and detailed routing took 7 minutes. Sign-off on it
(``port-leaf-signoff1``) failed on clock slew alone::

    FAIL  clocks       8 of 10 items passed, 242 s
            fail slew/func/TT: 62.753 ps (at most 60), u_port_io/message_mask[31]$_DFF_P_/CLK; 15 of 4828 pins over

Every pin over the limit sits on ``clk_leaf_63``, one BUFx4f leaf of 31
flops that spans the ISP output registers and the bank queue of lane 3. A
read of every leaf net at TT on the routed database gave 50 to 63 ps on the
BUFx4f leaves (``clk_leaf_11`` at 60.9 ps) and less on the clock gates. The
same pin read 80.9 ps at SS, where the command does not judge clock slew and
the stage reports count only data pins, so the flow did not see it. The
leaves are now BUFx6f.

The rebuild from the tree on (``port-leaf-final2``) read the leaves again at
TT: ``clk_leaf_52`` at 58.1 ps, the others at most 46.0 ps. Sign-off on it
(``port-leaf-signoff2``) passed::

    SIGNOFF PASS ecrx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the sign-off run against those of the last run on the
earlier tree are given in the table below.

===============================  ===============  ==================
Figure                           portbe-final4    port-leaf-signoff2
===============================  ===============  ==================
Setup slack, SS                  25.2 ps          28.0 ps
Hold slack, FF                   6.4 ps           6.3 ps
Clock slew, TT                   33.4 ps          58.1 ps
Clock skew (sign-off)            47 ps            20.9 ps
Static IR drop                   1.19%            0.82%
Power                            28.34 mW         28.48 mW
Trunk wire below M5              8.79%            15.05%
===============================  ===============  ==================

The drop of 0.82% comes with the landing points of the top's new grid, and
the trunk share is the clock trunk report's on the same database.
