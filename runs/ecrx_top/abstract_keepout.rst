.. ----------------------------------------------------------------------------
.. abstract_keepout.rst    Run record: keep-out cut out of the top's abstract
.. ----------------------------------------------------------------------------

==========================================
ecrx_top: keep-out cut out of the abstract
==========================================

1. Cause
========

The top is handed over as the abstract that ``write_abstract_lef
-bloat_occupied_layers`` writes from the final database. It blocks every
occupied layer over the whole outline, the northeast keep-out included, so
a chip floorplan cannot place the thermal sensor and process monitor in the
corner kept for them. Cutting the corner out of the obstructions is not
enough, because a LEF macro is a rectangle of its SIZE and a placer sees
the sensor inside it. The abstract also carried no obstruction on any cut
layer, although the GDS holds vias on V0 to V8 all over the block.

2. Fix
======

The top-handoff step now writes two more files into the top's views
folder. ``flow/ecrx_top/overlap_tech.py`` copies the kit's technology LEF
and adds one layer, ``OVERLAP`` of TYPE OVERLAP, ahead of its first layer,
where the kit carries the same layer as a comment. The result is
``ecrx_top_tech.lef``. ``flow/ecrx_top/abstract_keepout.py`` then rewrites
the OBS section of the abstract. Every layer that the abstract obstructs,
and every cut layer under an obstructed metal, is obstructed over the
outline less the keep-out as two rectangles. The L-shaped footprint goes on
``OVERLAP`` as one polygon, and the pins are left as written. The script
fails if an obstruction it finds is not the whole outline, or if a pin
reaches into the keep-out. ``abstract.tcl`` and ``views.tcl`` are not
changed, and the abstract as written is kept beside the new one as
``abstract_full.lef``.

The keep-out is taken from SIZE by the plan's fractions (W/6 by 2H/5 at
the northeast corner), rounded to the database unit as the floorplan
script rounds it. On release 1.1 this gives x 542.160 to 650.592 and
y 130.118 to 216.864 um, the same box as the placement blockage and the
routing obstructions in the final database (542160, 130118) to (650592,
216864).

3. Run
======

Run ``keepout1`` took the final database and views of release 1.1
(``release4``). The recipe of ``top-handoff-steps`` was run in a copy of
the working tree, with the build folder pointed at release4's and the
views folder moved to a folder of this run, in 2 minutes 32 seconds. The
timing views, the constraints and the abstract as written came out byte
for byte release4's. The post-process printed the lines below.

::

  abstract_keepout: ecrx_top 650.592 x 216.864 um, keep-out x 542.16..650.592, y 130.118..216.864
  abstract_keepout: 24 layers blocked outside the keep-out (15 as written, V0 V1 V2 V3 V4 V5 V6 V7 V8 added), footprint on OVERLAP, pins unchanged

``make check_abstract_keepout``, ``make keepout_placement`` and ``make
test_check_abstract_keepout`` were then run with ``KEEPOUT_VIEWS`` set to
that folder, on OpenROAD 26Q2 and KLayout 0.30.12.

4. Hand-off check
=================

``scripts/check_abstract_keepout.py`` reads the abstract, the derived and
the kit's technology LEF, the GDS and the kit's KLayout layer map. The GDS
is read flattened from the top cell, partitions and kit cells included, on
the metal and via layers that the layer map names with their drawing and
pin purposes: V0 to V8 and M1 to M9. Text, base layers, the boundary and
the placement-blockage marker (31/0) are left out. A shape on another
purpose of a metal or via layer number fails the check as unreadable. It
reported the lines below on the new abstract (4.2 s).

::

  pass  technology LEF adds OVERLAP (OVERLAP) to the kit's
  pass  LEF obstructions and pins in the keep-out: 0
  pass  OVERLAP footprint is the outline less the keep-out (131683.941 um2 against 131683.941 um2)
  info  V0            18/0          0.000            0          0
  info  M9     90/0,90/251          0.000            0          0
  pass  GDS shapes inside the obstructions and pins of their layer and out of the keep-out
  check_abstract_keepout: PASS

On the abstract as written it failed, as below. Counting stops at 200
shapes a layer.

::

  FAIL  LEF obstructions and pins in the keep-out: 15 (obstruction on LVTN, ...)
  FAIL  OVERLAP footprint is the outline less the keep-out (0.000 um2 against 131683.941 um2)
  info  V0            18/0     129990.548            0       200+
  check_abstract_keepout: FAIL, 3 problems

``make test_check_abstract_keepout`` builds a 60 x 20 um case from
``tests/cases/abstract_keepout``. The good case passes, with a well shape,
the marker and a label over its keep-out. Each faulty case was rejected,
and the first lines are given below.

::

  test_check_abstract_keepout: obstruction_in_keepout rejected: FAIL  LEF obstructions and pins in the keep-out: 1 (obstruction on M2)
  test_check_abstract_keepout: pin_in_keepout rejected: FAIL  LEF obstructions and pins in the keep-out: 1 (pin b on M2)
  test_check_abstract_keepout: no_footprint rejected: FAIL  OVERLAP footprint is the outline less the keep-out (0.000 um2 against 1120.000 um2)
  test_check_abstract_keepout: truncated rejected: check_abstract_keepout: FAIL, tests/cases/abstract_keepout/truncated.lef line 18: unexpected end of file
  test_check_abstract_keepout: tech_changed rejected: FAIL  technology LEF adds OVERLAP (OVERLAP) to the kit's: kit lines 108-108 changed or removed
  test_check_abstract_keepout: shape_in_keepout rejected:       M1 shape of stub in the keep-out at (52.000, 15.000)-(53.000, 15.200)
  test_check_abstract_keepout: shape_outside rejected:       M1 shape of keepout_case outside the obstructions and pins at (60.500, 2.000)-(61.000, 3.000)
  test_check_abstract_keepout: unnamed_purpose rejected: check_abstract_keepout: FAIL, GDS layer 19/7 holds shapes on a purpose that the layer map does not name
  test_check_abstract_keepout: missing_gds rejected: check_abstract_keepout: FAIL, cannot read .../missing.gds: Unable to open file

5. Placement beside the block
=============================

``flow/ecrx_top/keepout_placement.py`` reads the derived technology LEF,
the kit's R cell LEF for the row site and one abstract into OpenROAD. It
places the block at the origin of a die of its outline and a stand-in of
the keep-out's size (108.432 x 86.746 um, class BLOCK) in the corner, and
then one site west and one row south of it as controls. OpenROAD's
``check_placement`` lets two blocks overlap without a report (Opendp's
overlap test returns false for a pair of blocks), so it cannot judge the
block stand-in anywhere. A second stand-in of class CORE on the row grid
(108.432 x 86.67 um, 2,008 sites by 321 rows, at y = 130.14 um) is judged
by it, and ``check_placement`` takes a cell's footprint from its OVERLAP
shapes where it has them, at site and row resolution. The block stand-in
is judged by an overlap query in the script, which sums the area shared by
the two instances' OVERLAP boxes, or their SIZE boxes where a master has
none. The make target runs both abstracts. It passes when the new one
leaves the corner clear with both controls overlapping, and the one as
written overlaps in the corner.

::

  --- as_written
  keepout_placement: corner         footprint overlap   9406.042 um2, SIZE box overlap   9406.042 um2, check_placement block stand-in passed, row stand-in failed
  --- cut_out
  keepout_placement: corner         footprint overlap      0.000 um2, SIZE box overlap   9406.042 um2, check_placement block stand-in passed, row stand-in passed
  [WARNING DPL-0005] Overlap check failed (1).
   u_sensor_rows (keepout_rows) overlaps u_block (ecrx_top)
  keepout_placement: one site west  footprint overlap      4.684 um2, SIZE box overlap   9406.042 um2, check_placement block stand-in passed, row stand-in failed
  keepout_placement: one row south  footprint overlap     29.277 um2, SIZE box overlap   9406.042 um2, check_placement block stand-in passed, row stand-in failed
  keepout_placement: PASS, the corner stand-in is clear of the block, as expected

6. Before and after
===================

The figures of run ``keepout1`` for the abstract as written and as cut out
are given in the table below.

=============================================  ====================  ====================
Figure                                         As written            Cut out
=============================================  ====================  ====================
Layers obstructed                              15                    24 (V0 to V8 added)
Obstruction area a layer (um2)                 141,090.0             131,683.9
OVERLAP footprint (um2)                        none                  131,683.9
LEF obstructions and pins in the keep-out      15                    0
GDS metal and via shapes in the keep-out       0                     0
GDS shapes outside obstructions and pins       200+ on each of       0
                                               V0 to V8
``check_abstract_keepout``                     FAIL                  PASS
Corner stand-in, footprint overlap (um2)       9,406.0               0
Row stand-in in the corner, check_placement    overlap (DPL-0005)    passed
=============================================  ====================  ====================

7. Not checked
==============

- No chip placer or router other than OpenROAD read the new abstract, so
  whether another tool honours the OVERLAP footprint was not seen.
  ``check_placement`` judges it only for a cell on the row grid, at site
  and row resolution, and never for a block.
- The row stand-in is 0.076 um shorter than the keep-out and starts
  0.022 um above its lower edge, since it sits on the row grid.
- The keep-out in the post-process and the check is computed from SIZE,
  not read from the database. The two agree on release 1.1 (section 2).
- V9 and the Pad layer have no shapes in the GDS, and Pad has no entry in
  the kit's layer map, so neither was read.
- ``make top-handoff`` with its stage stamp and ``make handoff`` were not
  run. The hand-off manifest lists only the files it knows, so it will
  reject ``ecrx_top_tech.lef`` in the hand-off folder until the file is
  listed there.
