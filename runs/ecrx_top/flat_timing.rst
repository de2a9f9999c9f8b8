.. ----------------------------------------------------------------------------
.. flat_timing.rst    Run record: development runs of the flat timing
.. ----------------------------------------------------------------------------

=====================================
Flat timing, development runs
=====================================

1. Runs
=======

``make flat_timing`` times the top with its six partitions in ``sta``, one
mode and corner a session, from each level's final netlist and SPEF. The top
has no final netlist on the committed constraints yet, so it has only run on
earlier databases. The first run linked both placed databases with ideal
clocks and no parasitics (186,245 cells, 23,510 a partition), only to show
that the levels link and every crossing has a path. The second used the
partition's final netlist and SPEF, read once for every instance, with the
top's netlist after its first clock tree on the real views (before the gate
copies) and the top's parasitics estimated from placement, not extracted.
Slack in ps:

=========  =========  ========  ====================  ===================
Run        Setup WNS  Hold WNS  Crossing setup/hold   Return setup/hold
=========  =========  ========  ====================  ===================
func SS    -886.5     -317.0    91.7 / -58.5          252.6 / 36.3
func FF    -553.7     -235.1    478.1 / -86.2         531.2 / -7.4
=========  =========  ========  ====================  ===================

2. Diagnosis
============

The top's exception patterns joined a unit and its register with ``?``. In a
final netlist the flat names hold a ``/``, which ``sta`` keeps escaped as two
characters, so none of the eight patterns matched and the clock-domain
exceptions were lost. With ``*`` in their place, func SS setup read -53.2 ps,
on ``isp*_ready`` into the partitions' clock-gate enables. The constraints now
use ``*``, which selects the same cells in OpenROAD.

In ``shift`` every gated flop was untimed (25,494 endpoints), because OpenSTA
passes no edge through a clock gate whose test enable is held at 1. The
script frees ``scan_en`` in that mode.

The crossing hold miss was ``u_port4`` ``cw_slot[5]`` into the top's
``cw_slot[39]``, whose clock came 165 ps after the launching flop's on that
tree. The tree was rebuilt since (top clock tree record), and these figures
are not those of the final design.

3. Final netlists
=================

``make flat_timing`` ran the four sessions on the routed top's and the
partition's final netlists, with the flow's SPEF of each level (the
partition's read once for every instance). Its summary::

    Run         Setup WNS  Setup TNS  Hold WNS  Crossing S  Crossing H  Return S  Return H  Unclocked  Unconstr.
    func SS          -8.9       -8.9       2.0       115.1        78.3     201.4      21.3          0         29
    func FF         197.2        0.0     -19.7       488.4        13.6     522.5     -19.7          0         29
    shift SS      -1063.1 -3362150.5     -46.2      9150.6        78.3    9236.9      21.3          0          0
    shift FF       1034.1        0.0     -23.7      9523.9        13.6    9558.0     -19.7          0          0

The crossing from the partitions to the decoder meets setup and hold at
both corners. The correction returns miss hold at FF by up to 19.7 ps
(``fix_last`` into ``u_port2``), with the port resets (-12.0 ps), the port
enables (-10.6 ps) and the PHY inputs (-4.0 ps) in the same 126 endpoints.
Sign-off on the partitions' views found the PHY inputs at -14.0 ps and not
the others, since each view gives one hold time for a pin while the flat
paths see the partition's own clock tree.

The setup miss in ``func`` is ``isp5_ready`` into ``u_port5``'s skid clock
gate (-8.9 ps, one endpoint). In ``shift`` at SS 8,473 scan-enable pins in the
partitions miss by up to 1,063 ps: the top's port budget leaves 4 ns of
the 10 ns period, and the top's and the partitions' scan-enable trees take
more. Each level meets its own budget alone. The script counted 29
unconstrained endpoints in ``func`` as a failure (section 4).

4. Excepted endpoints
=====================

The 29 endpoints are the SI pins of the first flop of each chain. Only a scan
input reaches them, and ``func`` makes every scan input a false path. The
script now lifts each false path and case analysis that the mode's
constraints write, times the design again, and fails only on the endpoints
that are still unconstrained then. The others are counted as excepted and
listed in the session's log. ``make flat_timing`` on the same final netlists
gave::

    Run         Setup WNS  Setup TNS  Hold WNS  Crossing S  Crossing H  Return S  Return H  Unclocked  Unconstr.  Excepted
    func SS          -8.9       -8.9       2.0       115.1        78.3     201.4      21.3          0          0        29
    func FF         197.2        0.0     -19.7       488.4        13.6     522.5     -19.7          0          0        29
    shift SS      -1063.1 -3362150.5     -46.2      9150.6        78.3    9236.9      21.3          0          0         0
    shift FF       1034.1        0.0     -23.7      9523.9        13.6    9558.0     -19.7          0          0         0

The slack figures are those of section 3. The problem list fell from 149 to
147 lines, the two on the 29 endpoints, and the verdict stays FAIL on the
misses above. ``make test_flat_timing`` now also cuts the arcs of the cell
that drives ``isp0_valid``, which leaves that output without a clocked
arrival and without an exception. The script fails it as the one
unconstrained endpoint of ``func SS`` and keeps the 29 as excepted.

5. Left open
============

Every miss above stands in ``signoff/pending``. The hold misses wait for the
repair on the routed top (top back-end record, section 6), and the shift
scan-enable budget for a split between the levels or a pipelined enable.
