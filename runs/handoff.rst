.. ----------------------------------------------------------------------------
.. handoff.rst    Run record: hand-off files of both levels and their check
.. ----------------------------------------------------------------------------

=====================================
Hand-off files and their check
=====================================

1. Run
======

``make handoff-collect`` and ``make test_handoff_check`` were run on the
routed databases, views and sign-off reports of the last signed pass of
both levels: the partition's sign-off run (SIGNOFF PASS) and the top's
(SIGNOFF FAIL). The view and finish stages were not run again, so
``make handoff`` itself, which builds them first, was not run. The Liberty
lists of ``make tech`` name the build folder of that pass, and the run read
the same Liberty copies from this build folder instead, by setting
``TECH_LIB_SS``, ``TECH_LIB_TT`` and ``TECH_LIB_FF`` on the command line.

``make handoff-collect`` took 5 minutes 9 seconds, about 2 of them in the
two top sessions that write the mode constraints and 2 in the check, which
runs four ``sta`` sessions at a time. ``make test_handoff_check`` took
1 minute 25 seconds.

2. Collection
=============

The logic netlist written from each final database came out byte for byte
the flow's final netlist (``6_final.v``), so both ways of leaving out the
fill, tap and decap cells agree. The handed-over SPEF of each level holds
the values of sign-off's own extraction: the two files differ only in the
date and the hierarchy divider.

The views stage writes its ``LEVEL.sdc`` before the SPEF is read, so its
port budgets took their reference register from a tree without wire
delays (``g_lane[0].u_assemble/byte_value[0]`` in the partition). The
hand-off writes each mode's constraints after the SPEF, as sign-off reads
them, and picks ``g_lane[3].u_bank/hold_address[1]``, the register that
sign-off took at SS.

In ``shift`` the first constraints written left every gated flop untimed.
OpenSTA 3.1 turns off the unconditioned arc of the kit's clock gate once
the condition ``ENA + !ENA*SE`` holds, and that arc carries the rising
edge. The partition's ``shift`` hold read 27.6 ps against sign-off's
14.5 ps, at an ungated flop, and setup differed by 4.6 ps through the
reference register. The Liberty copy of the sign-off run has no such
condition on the clock gate. The hand-off session now holds each clock gate's SE pin unknown
(``set_logic_dc``) before it reads ``shift``, and the written constraints
keep the line. The timer warns once a gate (warning 1521), which the check
accepts for SE pins only.

3. View check
=============

Each level was timed from its hand-off files in ``sta``, and the top read
the partition's Liberty view as its macro. WNS in ps against the sign-off
report of the level:

::

    Mode   Corner  Check       Views  Sign-off  Difference  Verdict
    ecrx_port
    func   SS      setup        25.2      25.2         0.0  pass
    func   SS      hold         14.5      14.5         0.0  pass
    func   FF      setup       151.2     153.4        -2.2  pass
    func   FF      hold          6.4       6.4         0.0  pass
    shift  SS      setup      3710.7    3710.7        -0.0  pass
    shift  SS      hold         14.5      14.5         0.0  pass
    shift  FF      setup      3836.7    3838.9        -2.2  pass
    shift  FF      hold          6.4       6.4         0.0  pass
    ecrx_top
    func   SS      setup        32.5      32.5         0.0  pass
    func   SS      hold          2.0       2.0        -0.0  pass
    func   FF      setup       218.6     219.0        -0.4  pass
    func   FF      hold        -15.6     -14.0        -1.7  pass
    shift  SS      setup      2977.1    2977.1         0.0  pass
    shift  SS      hold        -92.2     -92.2         0.0  pass
    shift  FF      setup      3437.0    3436.6         0.4  pass
    shift  FF      hold        -53.7     -52.1        -1.7  pass

Every figure at SS agrees exactly. At FF the port budgets of the hand-off
constraints still count from the register chosen at SS, while sign-off
chooses the register nearest the FF mean, and the differences of up to
2.2 ps come from that. Every loaded net of both levels had parasitics. The
top has 32 drivers without a load (unused inputs, tie cells and the clock
tree's dummy loads), which no SPEF covers.

The tolerance of 5 ps allows about twice the largest difference measured.
A model of the wrong corner, in the failing case below, moved the top's
hold by 40 ps.

4. Failing cases
================

``make test_handoff_check`` gave the top, at SS in ``func``, first the
partition's FF model in place of its SS model, and then the partition's
SPEF in place of the top's. Its output:

::

    FAIL  func SS: hold WNS -38.2 ps against sign-off's 2.0 ps, -40.1 ps is outside the tolerance
    FAIL  func SS: the SPEF leaves 52652 drivers unannotated and 3904 partly annotated
    test_handoff_check: wrong corner and other level's SPEF rejected as they must be

With the partition's FF model the top's setup WNS moved by 2.6 ps only
(35.2 ps against 32.5 ps), since the top's worst setup path moved to one
inside the top, so the case is caught by hold alone. The SPEF case also
failed on 158,742 warnings of nets and pins that the partition's SPEF names
and the top's netlist lacks.

5. Not covered
==============

``make handoff`` was not run from a clean checkout, so the chain from the
stages to the collection was read but not exercised. The check compares WNS
only, at SS and FF, with no figure for TNS or for TT. The top's own Liberty
views and abstract were not read back by any check, and sign-off did not
judge them. The top's abstract blocks the keep-out with the rest of the
outline.

6. Run on the rebuilt levels
============================

``make handoff`` was run on the build of the partition's ``port-final3``
and the top's ``top-eco4``, after the sign-off runs ``port-signoff3`` and
``top-signoff4``, both SIGNOFF PASS. The views and the top's hand-off
stage were current, so the run collected both levels, wrote their
manifests and ran the check, in 2 minutes 21 seconds;
``make test_handoff_check`` took 44 seconds. The working tree held
uncommitted notes at the time, so each manifest names commit ``2da147f``
with ``-dirty``; no flow input differed from that commit.

The check's output, WNS in ps, hand-off against sign-off:

::

    ecrx_port  func   SS  setup    28.8    28.8   0.0  pass
    ecrx_port  func   FF  setup   158.2   156.3   1.8  pass
    ecrx_port  func   FF  hold      6.3     6.3   0.0  pass
    ecrx_port  shift  FF  setup  3843.7  3841.8   1.8  pass
    ecrx_top   func   SS  setup    23.1    23.1   0.0  pass
    ecrx_top   func   SS  hold     15.9    15.9   0.0  pass
    ecrx_top   func   FF  setup   219.5   223.8  -4.4  pass
    ecrx_top   func   FF  hold     10.0    10.0   0.0  pass
    ecrx_top   shift  FF  setup  3380.6  3385.0  -4.4  pass
    handoff_check: ecrx_port PASS
    handoff_check: ecrx_top PASS

Every other figure matched exactly. The top's FF setup is 4.4 ps from
sign-off's, against the tolerance of 5 ps, where the run before this one
differed by at most 2.2 ps; it comes from the reference register fixed at
SS, as before. The failing cases:

::

    FAIL  func SS: hold WNS -69.7 ps against sign-off's 15.9 ps, -85.6 ps is outside the tolerance
    FAIL  func SS: the SPEF leaves 53912 drivers unannotated and 5693 partly annotated
    test_handoff_check: wrong corner and other level's SPEF rejected as they must be

The repaired top's netlist now keeps its tie cells (run record *ecrx_top
rebuilt on the partition with its trunk route*, section 1); the hand-off's
netlists, written by ``flow/handoff/netlists.tcl``, had always kept them.

7. Run on the top rebuilt with its trunk route
==============================================

``make handoff`` on ``port-final3`` and ``top-eco-slew2`` (after
``top-signoff6``): the partition's check passed as before; the top's failed
on setup, in ps:

======  ======  =====  ==========  ========  ==========
Mode    Corner  Check  Views       Sign-off  Difference
======  ======  =====  ==========  ========  ==========
func    SS      setup  13.1        29.6      -16.5
func    FF      setup  213.1       222.1     -9.0
shift   FF      setup  3,373.2     3,382.2   -9.0
======  ======  =====  ==========  ========  ==========

Hold and shift SS setup agree to 0.0 ps. The views' worst SS path is the
output ``isp5_data[5]`` through the two buffers of the last slew pass,
against the reference latency that the handed-over constraints fix at
483.9 ps. The cause of the difference to sign-off was not found in this
pass, and ``make handoff`` fails on it.

8. Causes of the top's difference, and the present constraints
==============================================================

The setup difference of section 7 had two causes, both traced on the files
of ``handoff3`` (run record *ecrx_top: corner spacing of the repair route,
hand-off SDC*, section 2). ``write_sdc`` leaves out the derate of 1.0 that
the top's constraints set on the partition views, so the handed-over SDC
derated the views' arcs again: with the two lines appended to a copy, func
SS setup read 29.6 ps, equal to sign-off. At FF the file fixed the
reference register chosen at SS. ``make handoff`` now appends the derate
lines and writes each mode's constraints for SS, TT and FF, and the check
reads each corner's file. No ``make handoff`` has run on these files yet:
the only build since (``release2``) stopped before the top's repair was
finished.

9. Run on release3's top (handoff4)
===================================

``make handoff-collect`` on the partition of ``release3`` and its top,
finished by hand (``eco-route-a4``, after ``top-signoff7``), then ``make
handoff_check`` and ``make test_handoff_check`` in the same clone, with the
constraints written for each mode and corner and carrying the views'
derate lines. Both levels' files were written. The top's manifest was not:
``handoff_manifest.py`` stopped on the missing stamp of the top's views
stage (``build/ecrx_top/views.stamp``), since that stage was run by hand
(``make top-handoff-steps``) and wrote no stamp; the partition's manifest
lists its 16 files. The check then passed on both levels, every figure
equal to sign-off's, in ps:

=============  =====  ======  ======  ========  ======  ========
Level          Mode   Corner  Setup   Sign-off  Hold    Sign-off
=============  =====  ======  ======  ========  ======  ========
``ecrx_port``  func   SS      28.8    28.8      25.0    25.0
``ecrx_port``  func   FF      156.3   156.3     6.3     6.3
``ecrx_port``  shift  SS      3714.3  3714.3    25.0    25.0
``ecrx_port``  shift  FF      3841.8  3841.8    6.3     6.3
``ecrx_top``   func   SS      28.9    28.9      18.7    18.7
``ecrx_top``   func   FF      221.5   221.5     10.0    10.0
``ecrx_top``   shift  SS      2864.8  2864.8    18.7    18.7
``ecrx_top``   shift  FF      3381.4  3381.4    10.0    10.0
=============  =====  ======  ======  ========  ======  ========

The failing cases were rejected as before:

::

    FAIL  func SS: hold WNS -49.0 ps against sign-off's 18.7 ps, -67.7 ps is outside the tolerance
    FAIL  func SS: the SPEF leaves 53920 drivers unannotated and 5693 partly annotated
    test_handoff_check: wrong corner and other level's SPEF rejected as they must be

The two causes of section 8 are therefore closed on this build. ``make
handoff`` itself, from a clean checkout with every stage stamped, has not
yet run on these files.

10. Run on release4 (handoff5)
==============================

``make handoff`` in the clone of ``release4`` (commit ``efe8777``), right
after its ``make signoff``, from 02:28:05 to 02:33:53 UTC. Every stage of
both levels was current, so nothing was built again; the files of both
levels were collected, and each manifest lists its 16 files with the stage
stamps and the sign-off report that they come from. The manifests name the
commit ``efe8777...-dirty``, since the sign-off run's ``--record`` had
changed one figure of ``runs/signoff.csv`` in the clone (run record
*Release 1.0: make signoff from a clean checkout*, section 7). The check
passed on both levels, every figure equal to sign-off's, in ps:

=============  =====  ======  ======  ========  ======  ========
Level          Mode   Corner  Setup   Sign-off  Hold    Sign-off
=============  =====  ======  ======  ========  ======  ========
``ecrx_port``  func   SS      28.8    28.8      25.0    25.0
``ecrx_port``  func   FF      156.3   156.3     6.3     6.3
``ecrx_port``  shift  SS      3714.3  3714.3    25.0    25.0
``ecrx_port``  shift  FF      3841.8  3841.8    6.3     6.3
``ecrx_top``   func   SS      28.9    28.9      18.7    18.7
``ecrx_top``   func   FF      221.5   221.5     10.1    10.1
``ecrx_top``   shift  SS      2864.8  2864.8    18.7    18.7
``ecrx_top``   shift  FF      3381.4  3381.4    10.1    10.1
=============  =====  ======  ======  ========  ======  ========

``make test_handoff_check`` then rejected its failing cases:

::

    FAIL  func SS: hold WNS -49.0 ps against sign-off's 18.7 ps, -67.7 ps is outside the tolerance
    FAIL  func SS: the SPEF leaves 53920 drivers unannotated and 5693 partly annotated
    test_handoff_check: wrong corner and other level's SPEF rejected as they must be

11. Wider view check on release 1.1's files (handoff-check1)
============================================================

The view check now times each level twice for each mode at SS and FF:
``openroad`` on the final database (``6_final.odb`` with its own
``6_final.spef``, the mode's constraints as sign-off reads them, and at the
top the partition's Liberty view of the flow), and ``sta`` on the hand-off
netlist, SPEF, per-corner constraints and Liberty. It compares WNS, TNS and
failing endpoints for setup and hold, the worst clock and data transitions,
and the timed and excepted endpoints, and holds both sessions' WNS and their
endpoint totals over the modes to the sign-off report. The sign-off report
gives no TNS, failing count or transition for a mode and corner, so those
are compared between the two sessions only.

Sign-off's ``timed_endpoints`` is the number of endpoints with a constrained
path, summed over the modes, and its ``excepted_endpoints`` the number of
endpoints that each path exception reaches, summed over the exceptions and
the modes. The check counts both in the same way: it holds the path
exceptions back while it reads the constraints, counts the endpoints of each
one's paths, and only then applies them. A first count taken from the pins'
slack properties gave 23,594 timed endpoints at the top in ``func``
against sign-off's 16,116, because a pin's slack is that of the worst path
through it, and so it counted the 7,472 register clock pins and the six
partitions' ``clk`` pins. Endpoints are now taken from the paths found.

``make handoff_check`` and ``make test_handoff_check`` were run on the files
of ``release4`` (``/var/cache/ecrx_rel4``: its ``handoff/`` folder, final
databases and sign-off reports), read through links in a build folder of
their own, so that no stage target ran and nothing was written into the
release build. ``make handoff_check`` took about 3 minutes with 4 jobs
(3 min 21 s measured by ``time`` on the second run, with a flow run sharing
the machine): 57 s for the partition and 2 min 2 s for the top, whose
database sessions take about 55 s each and its view sessions about 29 s.
``make test_handoff_check`` took 4 min 45 s.

The first run failed on the top's database sessions alone, on three kinds of
log lines:

::

    FAIL  func SS database: [ERROR STA-2204] get_property NULL is not an object.
    FAIL  func SS database: 1 unexpected warnings ORD-2056, the first: [WARNING ORD-2056] The following 1 liberty cell(s) do not have LEF masters and will be marked as dont-use:
    FAIL  func SS database: 15 unexpected warnings STA-1010, the first: [WARNING STA-1010] No common period was found between clocks clk and pclk.

The errors came from the 12 dummy clock loads (``clkload0`` to
``clkload11``), whose outputs have no net: ``openroad`` gives that net as
NULL and reports the error of a caught ``get_full_name``, which ``sta``
does not. The count of unloaded drivers now tests for NULL first. The other
two lines are accepted with their reasons in the script: the kit's SRAM
model has no master in the top's database, since the SRAMs sit inside the
partitions, and ``clk`` (964.5 ps) and ``pclk`` (10 ns) have no common
period, which the path searches meet and which sign-off's own timing logs
also show. Every figure of the second and third runs agreed, in ps:

===============  =====  ======  =======  ======  ==========  ==========  =======  ========
Level            Mode   Corner  Setup    Hold    Clock       Data        Timed    Excepted
                                WNS      WNS     transition  transition
===============  =====  ======  =======  ======  ==========  ==========  =======  ========
``ecrx_port``    func   SS      28.8     25.0    68.7        84.6        10,205   0
``ecrx_port``    func   FF      156.3    6.3     53.1        71.4        10,205   0
``ecrx_port``    shift  SS      3714.3   25.0    68.7        84.6        10,197   0
``ecrx_port``    shift  FF      3841.8   6.3     53.1        71.4        10,197   0
``ecrx_top``     func   SS      28.9     18.7    82.1        93.9        16,116   226
``ecrx_top``     func   FF      221.5    10.1    64.1        81.1        16,116   226
``ecrx_top``     shift  SS      2864.8   18.7    82.1        93.9        16,172   4,810
``ecrx_top``     shift  FF      3381.4   10.1    64.1        81.1        16,172   4,810
===============  =====  ======  =======  ======  ==========  ==========  =======  ========

The database and the views gave the same figures to 1 fs in every mode and
corner, TNS was 0.0 and no endpoint failed. Every WNS equals sign-off's, and
the timed and excepted endpoints over both modes (20,402 and 0 for the
partition, 32,288 and 5,036 for the top) equal sign-off's at SS and at FF.
The tool's last lines:

::

    handoff_check: ecrx_port PASS
    handoff_check: ecrx_top PASS

The tolerances are 0.5 ps for a slack and a transition, 0.5 ps for each
failing endpoint for TNS, and none for a count. The old check allowed 5 ps
on WNS, which the top with the partition's FF model at SS would have met
in setup (4.2 ps off in the case below).

12. Failing cases of the wider check
====================================

``make test_handoff_check`` runs nine cases, each of which must fail with
the messages named in ``flow/handoff.mk``. The edit scripts and files are
in ``tests/cases/handoff_check/``. The partition's cases run both modes at
SS and edit only what the views session reads. The figure classes that each
case failed on are listed in the table below.

==============  ==============================================  ============================================
Case            Input                                           Failed figures
==============  ==============================================  ============================================
wrong_corner    top, func SS, the partition's FF model in the   hold WNS -67.7 ps, hold TNS -4225.2 ps, 202
                views                                           hold failing endpoints, setup WNS +4.2 ps,
                                                                both against sign-off too
other_spef      top, the partition's SPEF in the views          53,920 drivers unannotated, slacks and
                                                                transitions
clock_period    ``clk`` at 900 ps in func SS                    setup WNS -64.5 ps, setup TNS -489.1 ps, 22
                                                                setup failing endpoints, against sign-off
false_path      one D pin false-pathed in func SS               timed endpoints -1 and excepted +1, in the
                                                                session and against sign-off's totals
clock_load      64 ``clk_leaf_*_out`` nets at twice their       clock transition +22.7 ps, hold WNS -3.8 ps
                capacitance
resized         ``g_lane[2].u_bank/_1559_`` NAND2x1 to          data transition +125.6 ps (210.2 against
                NAND2xp33                                       84.6)
signoff_slack   sign-off's func SS setup 10 ps better           both sessions' setup WNS against sign-off
signoff_figure  sign-off report without ``excepted_endpoints``  the report has no figure
no_figures      the top's netlist as the partition's views      no figure from the views sessions
==============  ==============================================  ============================================

Some of the tool's lines:

::

    FAIL  func SS: hold failing endpoints 202 in the views against 0 in the database, +202 is outside the tolerance of 0
    FAIL  func SS: setup TNS -489.1 in the views against 0.0 in the database, -489.1 is outside the tolerance of 11
    FAIL  SS: views excepted endpoints 1 over func, shift against sign-off's 0
    FAIL  func SS: clock transition 91.4 in the views against 68.7 in the database, +22.7 is outside the tolerance of 0.5
    FAIL  func SS: data transition 210.2 in the views against 84.6 in the database, +125.6 is outside the tolerance of 0.5
    FAIL  func SS: database setup WNS 28.8 ps against sign-off's 38.8 ps, -10.0 ps is outside the tolerance
    handoff_check: build/handoff/test/signoff_figure.json has no figure excepted_endpoints
    FAIL  func SS views: the log gives no setup WNS
    test_handoff_check: all 9 cases rejected as they must be

The two top cases time ``func`` alone, so they also fail on the endpoint
totals, which cannot be compared without every mode that sign-off timed.

13. Manifest stamps and what was not run
========================================

Each manifest now lists the stamp of every stage that the level's views come
from, in the order of the flow, and stops on a missing one: the partition's
``synth`` to ``views``, and the top's ``synth`` to ``finish``, ``eco``,
``eco_slew`` and ``views``, with the partition's ``views`` stamp, since the
top's views read the partition's, and the ``tech`` stamp. The manifest script
was run on links to ``release4``'s hand-off files, outside the release
build: both listed their 16 files as in ``handoff5``, and the top's stamps
now include ``eco_slew 377cc47a...``, which ``handoff5``'s manifest lacked.

``make handoff`` itself was not run, so the collection with the new manifest
arguments was read in ``make -n`` only. The check was not run on TT, as
before. It compares the partition's Liberty view only as the timing of the
top reads it, and the top's own Liberty views and abstract are still read
by no check. The clock transitions at SS (68.7 ps at the partition's
register clock pins, 82.1 ps on the top's branch to ``u_port2``) are above
60 ps, while sign-off judges clock slew at TT only; ``sta``'s
``report_check_types -max_slew -violators`` listed no pin on the
partition's views although the constraints set
``set_max_transition -clock_path 60``. That was seen here and not
followed further.
