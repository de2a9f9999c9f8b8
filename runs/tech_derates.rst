.. ----------------------------------------------------------------------------
.. tech_derates.rst    Run record: derates of make tech on timed paths
.. ----------------------------------------------------------------------------

=====================================
Technology derates on timed paths
=====================================

1. Run
======

The routed partition of its sign-off run was timed again in a scratch
``sta`` session at SS and at FF, from its hand-off files: the netlist
without physical cells, the SPEF, the ``func`` constraints as written for
the hand-off, and the Liberty copies of ``make tech``. Three paths were
timed once with the constraints' derates and once after
``unset_timing_derate``, and the delay of each arc on the path was compared.
A step that ends on a cell's output is the cell's arc, and a step that ends
on an input is the net before it. Each path was found again by its start
and end, so both timings follow the same arcs. The session's core was::

    set late [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    foreach point [get_property $late points] { ... arrival of each pin ... }
    unset_timing_derate
    set plain [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    source build/tech/derate.tcl

The first path is the worst setup path of the partition in its sign-off
reports at both corners, ``isp_ready`` to the skid buffer's clock-gate
enable. The second is the next one at SS, ``u_slot/record_count[1]`` to
``record_count[10]``, timed for setup and for hold. The third starts at the
clock pin of bank 0, ``g_lane[0].u_sram/u_ram``.

2. Excerpt
==========

Delays in ps, with the derates, without them, and their ratio. The first
path at SS:

::

    kind   derated    plain   ratio  pin
    net       1.88     1.79  1.0500  input54/A
    cell     25.70    23.53  1.0920  input54/Y
    cell     15.70    14.37  1.0920  u_port_io/_455_/Y
    cell     35.40    32.42  1.0920  u_port_io/_808_/Y
    sum cell 76.80    70.33  1.0920
    sum net   2.27     2.16  1.0500

The same path at FF:

::

    net       0.99     0.94  1.0501  input54/A
    cell     12.79    11.71  1.0920  input54/Y
    cell      8.36     7.65  1.0920  u_port_io/_455_/Y
    cell     17.59    16.11  1.0920  u_port_io/_808_/Y
    sum cell 38.74    35.48  1.0920
    sum net   1.43     1.37  1.0501

The sign-off reports give the derated values for these cells, with the
small net before each added: 0.0257, 0.0158 and 0.0356 ns at SS
(``timing/func/SS/setup.rpt``) and 0.0128, 0.0085 and 0.0179 ns at FF
(``timing/func/FF/setup.rpt``).

The totals of the other paths are given in the table below, over every arc
of each path.

==============================  ======  ===========  ===========  ===========  ===========
Path                            Corner  Cells late   Nets late    Cells early  Nets early
==============================  ======  ===========  ===========  ===========  ===========
``record_count``                SS      1.0920       1.0500       0.9200       0.9500
``record_count``                FF      1.0920       1.0500       0.9200       0.9500
bank 0 read to ``u_bank``       SS      1.0920       1.0500       0.9200       0.9500
bank 0 read to ``u_bank``       FF      1.0920       1.0500       0.9200       0.9500
==============================  ======  ===========  ===========  ===========  ===========

The hold path of ``record_count`` carries 222.46 ps of cell delay against
241.80 ps without derates at SS (0.9200). The bank's own clock-to-output arc
is 249.39 ps late and 189.66 ps early against 218.00 ps without derates, at
SS and at FF alike, since its one typical view serves both corners. That is
1.144 and 0.870.

3. Result
=========

Every cell arc carries 1.092 late and 0.92 early, every net 1.05 and 0.95,
and the SRAM's arc 1.144 and 0.87, as the technology set-up of the design
plan states. Slews were not compared.

4. Not covered
==============

The top was not timed this way, and neither was TT. The clock paths were
not listed arc by arc, although the same global derates apply to them. The
SRAM's setup check derate was not isolated, since its required time also
holds the derated capture clock.
