.. ----------------------------------------------------------------------------
.. release.rst    Run record: make signoff from a clean checkout, release 1.0
.. ----------------------------------------------------------------------------

=======================================================
Release 1.0: make signoff from a clean checkout
=======================================================

1. Run (release1)
=================

Commit ``391beb8`` was cloned afresh, with ``build/`` a link to an empty
folder, and ``make signoff`` was run in it with the machine's tools and the
thread counts that the makefiles fix. It started at 00:24:05 UTC and its
last target ended at 03:37:01 UTC, 3 h 13 min of wall time. Two events in
it are recorded here as they happened:

- From 01:44:32 to 02:07:00 (22.5 minutes) the run was stopped with
  SIGSTOP, between the top's detailed route and its finishing stage, while
  the detailed route of another run needed the memory; it then went on. The
  run was therefore 2 h 50 min at work. The stop falls inside the
  ``top-route`` stage's recorded 2,496 s.
- At about 03:12 UTC a process kill that was meant for another run
  (``pkill -f "make signoff"``) ended the run's wrapper shell and its outer
  make, during the top's sign-off. The inner make of the top's targets,
  which the outer one had started, kept running and ran every target to its
  end. The outer make's exit status was therefore not printed; the verdicts
  below are read from the run's log, target by target.

Stage times from the run's log: partition synthesis 52 s, floorplan 35 s,
placement 129 s, clock tree 80 s, global route 364 s, detailed route 767 s,
finishing 114 s, views 60 s; top synthesis 87 s, floorplan 66 s, placement
279 s, clock tree 326 s, global route 802 s, detailed route 2,496 s (with the
stop), finishing 421 s, routed repair 2,590 s, hand-off views 113 s.

2. Verdicts
===========

==========================  =====================================================
Target                      Result
==========================  =====================================================
``signoff_port``            ``SIGNOFF PASS ecrx_port: 28 passed``
``clock_trunk``             pass, 3.40% of the partition's trunk below M5
``check_floorplan``         all targets met
``scan_flush`` (partition)  PASS, 4 chains of 4,828 scan flops
``top-signoff``             ``SIGNOFF PASS ecrx_top: 29 passed``
``top-eco-wires``           FAIL: 15 untouched nets whose wires changed
``top-clock-trunk``         FAIL: 1,028.3 um, 15.12% below M6 (limit 5%)
``check_top_floorplan``     all targets met
``slvt``                    pass, partition 18.8%, top 27.7% (limit 32%)
``reset_sim``               PASS, 33 control outputs known after reset
``scan_flush_top``          PASS, 29 chains of 36,436 scan flops
``flat_timing``             PASS: func SS setup +15.7 ps, func FF hold +6.3 ps,
                            shift SS setup +2,575.7 ps, shift FF hold +6.3 ps
==========================  =====================================================

``make signoff`` therefore fails on two of the project's checks, as the
README said of this commit before the run.

Figures of the two sign-off runs (``report.json`` of each):

==========================  ==============  ==============
Figure                      ecrx_port       ecrx_top
==========================  ==============  ==============
Setup WNS, func SS, ps      +28.8           +23.1
Hold WNS, func FF, ps       +6.3            +10.0
Setup WNS, shift SS, ps     +3,714.3        +2,869.1
Static drop, %              0.82            0.63
Power, mW                   28.47           180.15
Placed cells                25,249          53,425
Judged DRC markers          0               0
==========================  ==============  ==============

These equal the figures of the runs on the built tree of the same flow
inputs (``port-signoff3``, ``top-signoff4``, ``flat-eco2``), and the two
failing checks give the same figures as before, net for net: the build
repeats.

3. Release bars
===============

``signoff run signoff/NAME.toml --release`` was then run on the same
checkout, each level with its own ``--out``:

- ``ecrx_port`` (``-j 4``, 15.1 minutes, ``port-release2``) printed
  ``SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, the record item comparing 16 of 16 figures
  against ``runs/signoff.csv``.
- ``ecrx_top`` (``-j 8``, 38.6 minutes beside other runs, ``top-release2``)
  printed ``SIGNOFF PASS ecrx_top: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults``.

The release bars judge the sign-off items only. The project's two failing
checks stood in ``signoff/pending`` as project rows, which the command does
not judge, so these verdicts do not make release 1.0 signed off.

4. Release 1.0
==============

Release 1.0 is commit ``391beb8``. It is not signed off: both levels pass
the sign-off command, and every project check passes except the top's clock
trunk share and the routed repair's wire comparison. Both pass after the
release, on main (run record *ecrx_top: trunk route on M6 and M7, repair
with held nets*), but the top rebuilt there fails sign-off's routing and
DRC checks on corner spacing, and no run from a clean checkout was made of
that commit.

5. Run of main (release3)
=========================

Commit ``b426078`` was cloned afresh into a folder of its own, with
``build/`` a link to an empty folder, and ``make signoff`` was run in it
from 16:06:33 UTC. The clone had no locked limits beside it at first, so
the partition's sign-off in that run printed the lock item as not
applicable; they were put beside it at 18:18 UTC, before the release bars
below and the top's sign-off.

Stage times from the stage stamps: partition synthesis 66 s, floorplan
46 s, placement 185 s, clock tree 106 s, global route 450 s, detailed route
906 s, finishing 126 s, views 71 s; top synthesis 92 s, floorplan 76 s,
placement 306 s, clock tree 398 s, global route with the trunk route
2,175 s, detailed route 1,498 s, finishing 522 s. These are longer than in
``release2`` since the partition's release bars ran beside the top from
18:00 UTC.

==========================  =====================================================
Target                      Result
==========================  =====================================================
``signoff_port``            ``SIGNOFF PASS ecrx_port: 27 passed; not applicable:
                            lock, frozen, antenna, rebuilt, levels, faults,
                            record``
``clock_trunk``             pass, 56.8 um, 3.40% below M5
``check_floorplan``         all targets met
``scan_flush`` (partition)  PASS, 4 chains of 4,828 scan flops
``top-eco``                 stopped by hand at 19:29:27 UTC in the fourth attempt
                            of its repair route, after the same short stood in
                            the checks of attempts 2 and 3
==========================  =====================================================

The short, its cause and the change of the route's check are in the run
record *ecrx_top: corner spacing of the repair route, hand-off SDC*,
section 5. The top was then finished by hand in the same clone, pulled to
commit ``e67f39e`` (the changed check), on the same build: the check of
attempt 3 again and attempt 4 (``eco-route-a4``), the rest of the repair
stage's steps, ``make top-eco-slew-steps``, ``make top-handoff-steps``,
``make -o top-handoff top-signoff`` (``top-signoff7``) and the top checks
with ``make -o top-eco-slew`` (``top-checks2``), and ``make
handoff-collect``. The top's figures are in the README's table and in
that run record; its sign-off printed ``SIGNOFF FAIL ecrx_top (not signed
off): 27 passed; failed: routing, drc``, each only because nothing failed
under its pending row. With the rows removed (commit ``968d936``), the
sign-off of the same top was run again (``top-signoff8``, section 6).

Release bars: ``signoff run signoff/ecrx_port.toml --release -j 4`` on the
clone, with the locked limits beside it (``port-release3``, 16.3 min),
printed ``SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The release bars of the top were not
run in this session.

Main is not released: ``make signoff`` did not run through from a clean
checkout of one commit, since the top was finished by hand, and release 1.0
(``391beb8``) remains the release.

6. Sign-off of release3's top with the rows removed (top-signoff8)
==================================================================

``signoff run signoff/ecrx_top.toml -j 12 --record`` on the same clone and
build at commit ``968d936`` (pending rows removed), with its own output
folder, 30 min 57 s, alone but for the hand-off runs, printed ``SIGNOFF PASS
ecrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record`` (routing 6 of 6 items, drc 3 of 3, lvs 7 of 7). With the partition's
``SIGNOFF PASS`` of ``release3``, both levels of that build pass the sign-off
command. The top was finished by hand (section 5), so this is not yet a
``make signoff`` from a clean checkout, and main is not released.

7. Run of main (release4), release 1.1
======================================

Commit ``efe8777`` was cloned afresh into a folder of its own, with the
locked limits beside it and ``build/`` a link to an empty folder, and
``make signoff`` was run in it from 22:00:33 UTC. It ended at 02:28:05 UTC
with exit status 0, 4 h 27 min 18 s of wall time, at a peak of 30.3 GB
resident. Nothing was stopped, changed or run by hand inside it. The
partition's release bars ran beside it from 22:35:51 to 22:50:29 UTC.

Stage times from the stage stamps: partition synthesis 60 s, floorplan
36 s, placement 142 s, clock tree 86 s, global route 381 s, detailed route
768 s, finishing 117 s, views 60 s; top synthesis 104 s, floorplan 68 s,
placement 288 s, clock tree 359 s, global route with the trunk route
1,797 s, detailed route 1,531 s, finishing 461 s, repair (``top-eco``)
4,566 s, slew pass (``top-eco-slew``) 2,259 s, views 132 s.

The top's repair found the same needs as in ``release3`` (553 hold buffers
at func FF, 43 cells and 5 resized at func SS, 22 at shift FF) and routed
them in three attempts: attempt 1 routed 1,240 nets with 53,362 held and
left 23 markers that it caused; attempt 2 routed 14, and its check found one
marker that the check before had also found, the short between
``u_scheduler/net16086`` and the trunk net ``clk_tap_8_out``, so attempt 3
routed both nets and left 0 router violations and 0 markers caused
(1,257 nets touched). The slew pass resized 2 cells, added 5, found no trunk
short, and routed its 12 nets clean in two attempts.

=============================  =====================================================
Target                         Result
=============================  =====================================================
``signoff_port``               ``SIGNOFF PASS ecrx_port: 28 passed; not applicable:
                               frozen, antenna, rebuilt, levels, faults, record``
``clock_trunk``                pass, 56.8 um, 3.40% below M5
``check_floorplan``            all targets met
``scan_flush`` (partition)     PASS, 4 chains of 4,828 scan flops
``top-signoff``                ``SIGNOFF PASS ecrx_top: 29 passed; not applicable:
                               frozen, antenna, rebuilt, faults, record``
``top-eco-wires``              PASS: 0 untouched nets changed, 645 touched nets
                               routed again, 623 new
``top-clock-trunk``            pass, 281.2 um, 4.17% below M6; skew 318.7 ps at SS
                               and 202.8 ps at FF
``check_top_floorplan``        all targets met
``slvt``                       pass, 18.8% of 25,249 and 27.7% of 53,433 cells
``reset_sim``                  PASS, 33 control outputs known after reset
``scan_flush_top``             PASS, 29 chains of 36,436 scan flops
``flat_timing``                PASS: func SS setup +12.9 ps, func FF hold +6.3 ps,
                               shift SS setup +2,571.8 ps, shift FF hold +3.1 ps;
                               29 excepted endpoints, 0 unconstrained
=============================  =====================================================

Clock trunk reports of the run (``make clock_trunk`` and ``make
top-clock-trunk``, as printed):

::

    Clock trunk of ecrx_port, clock clk

    Trunk nets 45, leaf nets 348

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

    Latency is the rise arrival at the sinks from the clock port, without derates.

::

    Clock trunk of ecrx_top, clock clk

    Trunk nets 177, leaf nets 662

    Layer        Wire um   Share %
    M2              15.3       0.2
    M3              66.8       1.0
    M4              67.4       1.0
    M5             131.6       2.0
    M6            3877.0      57.5
    M7            2584.4      38.3
    Total         6742.6     100.0

    Trunk wire below M6: 281.2 um, 4.17% (limit 5.0%)  pass

    Corner    Insertion min ps  Insertion max ps   Skew ps
    SS                   212.6             531.4     318.7
    FF                   130.4             333.3     202.8

    Latency is the rise arrival at the sinks from the clock port, without derates.

The sign-off figures: partition setup +28.8 ps at SS, hold +25.0 ps at SS
and +6.3 ps at FF, shift setup +3.71 ns, static drop 0.82%, 28.47 mW;
top setup +28.9 ps at SS, hold +18.7 ps at SS and +10.1 ps at FF in both
modes, shift setup +2.86 ns, clock slew 48.6 ps, clock skew 115.4 ps,
static drop 0.63%, 180.2 mW, 53,433 cells, 0 router violations, 0 judged
DRC markers (409,764 markers in the rules that stock blocks break too),
LVS clean. ``--record`` changed one figure of ``runs/signoff.csv``, the
top's hold slack (0.010026 to 0.010055 ns), so the clone was no longer
clean when the hand-off files were written, and their manifests name the
commit as ``efe8777...-dirty``; the new figure is committed after the run.

``make handoff`` then ran in the same clone (02:28:05 to 02:33:53 UTC): it
found every stage up to date, wrote both levels' files and manifests
(16 files each, with the stage stamps), and the hand-off check passed on
both levels with every figure equal to sign-off's (``handoff5``, run record
*Hand-off files and their check*, section 10). ``make test_handoff_check`` rejected its
failing cases.

Release bars, each with its own output folder: ``signoff run
signoff/ecrx_port.toml --release -j 4`` (``port-release4``, 14.6 min)
printed ``SIGNOFF PASS ecrx_port: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. ``signoff run signoff/ecrx_top.toml
--release -j 12`` (``top-release4``), started at 02:14:45 UTC beside the
top checks and the hand-off, 25.9 min, printed ``SIGNOFF PASS ecrx_top:
30 passed; not applicable: frozen, antenna, rebuilt, faults``. The record item of both release runs compared
with the clone's ``runs/signoff.csv``, as the sign-off runs of
``make signoff`` had just written it.

The routed top's picture, ``runs/ecrx_top/routed.png``, was drawn from
this run's top by ``make top-route-picture`` in the same clone.

Commit ``efe8777`` is therefore release 1.1, signed off: one ``make
signoff`` from a clean checkout passed the sign-off command on both levels
and every project check, and ``make handoff`` ran after it in the same
checkout. Release 1.0 (``391beb8``, section 1) stays as recorded, not
signed off.
