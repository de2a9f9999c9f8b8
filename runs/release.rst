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
