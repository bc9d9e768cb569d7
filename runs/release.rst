.. ===========================================================================
.. release.rst : the release runs from a clean checkout
.. ===========================================================================

=====================================
Release Runs
=====================================

Sections 1 to 6 record release 1.0 (commit f2cb4fa), section 7 release
1.1, section 8 release 1.2, section 9 release 1.3, section 10 release
1.4, section 11 release 1.5 and section 12 release 1.6.

1 Run
=====

Commit 22ba25e was cloned into an empty folder, with an empty build/ and
a copy of the locked limits beside the checkout, and built with ``make
signoff THREADS=8``. The run started at 20:53:38 UTC on 2026-12-20. It
rebuilt both levels from the RTL (lane-r2 and top-r12, the same DEF files
as the working builds of those runs), ran the lane's whole sign-off (run
lane-s4) and the top's whole sign-off (run top-s2, first pass), and
stopped there at 22:33, since the top's ``record`` check failed.

The following lines are the verdicts of both levels in that first pass.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 4000.9, recorded as 5270 (within 105)
            fail wire_length_um: 6.7572e+05, recorded as 7.1256e+05 (within 1.43e+04)
    SIGNOFF FAIL scrx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

runs/signoff.csv still held the top's figures of run top-s1, whose layout
held 47,903 standard cells against 33,810. The top's sign-off was run
again on the same build with ``--record`` (run top-s2, second pass),
which wrote the top's figures to runs/signoff.csv and does not compare
them, and the remaining steps of ``make signoff`` were run on the same
build: the project's checks and then ``make handoff``. The records of
the figures are committed after the release commit, so a later clean run
compares them.

2 Sign-off
==========

The second pass of the top's sign-off ran from 22:53 to 23:18 UTC and gave
the following verdict.

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives the main figures of both levels in this run.

=========================  ==================  ==================
Figure                     Lane (lane-s4)      Top (top-s2)
=========================  ==================  ==================
Setup slack, SS            +22.5 ps            +21.5 ps
Hold slack, FF             +10.0 ps            +13.0 ps
Synthesized cells          26,360              11,583
Cell area                  4,037.7 um2         4,000.9 um2
Wire length                128,100 um          675,720 um
Power                      6.04 mW             91.1 mW
Static IR drop, VDD, VSS   0.19%, 0.19%        1.78%, 1.58%
Coverage, lines, branches  98.6%, 97.1%        97.0%, 96.2%
Mutants caught, all,       29 of 30, 17 of 20  28 of 30, 18 of 20
control
=========================  ==================  ==================

3 Project Checks
================

The project's own checks ran on the release build from 22:34 to 22:51 UTC
(``make -k checks check-floorplan-final check-floorplan-top scan-shift
clock-start reset-x clock-phase-netlist pilot-handshake loop-budgets
CHECK_STAGE=final THREADS=8``), and all passed. Their figures equal those
of run top-r12 (runs/top_closure.rst, section 6). Scan shift passed 32 of
32 lane chains and 266 of 266 top chains, the netlist clock-phase run
checked 122 clock pins in 9 windows with no failing copy, the pilot
handshake passed in the lane bench and in all 10 top runs, and the loop
budgets read 8 clk_core, 1 clk_core and 9 clk_q. ``make handoff`` then
wrote 21 files and their manifest.

4 Continuous Integration
========================

``.ci/run`` ran in a second clone of commit 22ba25e, with an empty build/
and the limits beside it, at the same time as the release run. It passed
15 of 15 steps in 1,221 s, over the aim of 20 minutes on a machine that
also ran the release build.

5 Release 1.0 From a Clean Checkout
===================================

Commit f2cb4fa (release 1.0) holds the sources and flow of 22ba25e with
the recorded figures. It was cloned into another empty folder, with an
empty build/ and the limits beside it, and built with one ``make signoff
THREADS=8``, from 23:19:15 on 2026-12-20 to 01:03:21 on 2026-12-21
(104 minutes). It rebuilt the same layouts and ended with exit status 0.
The verdicts of both levels were the following lines.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS scrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record check compared its figures with runs/signoff.csv and
passed. Every project check of ``make signoff`` passed (266 rule and
bench lines, no failure), with scan shift through 32 of 32 lane chains and
266 of 266 top chains, the netlist clock-phase run with no failing copy,
and ``make handoff`` writing 21 files, 3 of them marked as estimates. The
figures equal those of section 2.

6 Not Run
=========

No whole sign-off has run on commit e2ba278 and later, whose bench gives
lane 0 a negative offset in reset_core (runs/bench.rst, section 4). Those
commits change the bench and documents only.

7 Release 1.1
=============

Release 1.1 is ECO 1 on the top of release 1.0, with the lane of 1.0.
Commit f2e9069 was cloned into an empty folder, with an empty build/ and
the locked limits beside it, and built with one ``make signoff
THREADS=8``, which for release 1.1 builds the lane, the 1.0 top and ECO 1,
signs off the lane and the ECO's configuration, proves the ECO's netlist
equal to the patched RTL, runs the project's own checks on the ECO top and
writes the hand-off from it. While the lane's sign-off ran, the clone was
fast-forwarded to commit e025b98, which adds the recorded figures of the
ECO's configuration to runs/signoff.csv and changes documents only, so
that the ECO's record check compared them. Every later step ran on
e025b98. The run started at 06:18 UTC on 2026-12-21 and ended at
08:54 UTC (156 minutes) with exit status 0.

The layouts equal those of the working build: the 1.0 top's final DEF is
the one of f2cb4fa's clean run, and the ECO's first database is that of
run eco1-t4. The verdicts of both levels were the following lines.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 349 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scrx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's figures equal those of the working build's recording runs
(eco1-p2): setup +21.5 ps at SS, hold +14.4 ps at FF, 364 cells added, 0
moved or removed, 737 nets rerouted, IR drop 1.78% on VDD and 1.58% on
VSS, power 91.1 mW, mutants 29 of 30 and 18 of 20, coverage 97.0% of
lines and 96.2% of branches. The equivalence checker proved the ECO's
netlist equal to the patched RTL. The project's own checks on the ECO top
and the patched sources passed with no failing line: flat setup +21.5 ps
at SS and hold +5.7 ps at FF (func), +3,769.9 ps and +10.0 ps (shift),
clk_core insertion 571.3 ps, skew per domain 61.8, 74.7 and 70.9 ps at SS
and 89.3, 52.6 and 60.9 ps at FF, SLVT share 0% at the top and 18.7% in
the lane, scan shift through 32 of 32 lane chains and 266 of 266 top
chains, the netlist clock-phase run with no failing copy, the clock-start
and four-state reset runs, and the floorplan rules of both levels. The
pilot handshake and loop budget runs passed on the project's sources.
``make handoff`` then wrote the hand-off from the ECO top with its
self-contained constraints, whose timing check agreed with the sign-off
reports of lane-s6 and eco1-s1 within 1 ps. The manifest lists 32 files,
3 of them marked as estimates, and 12 SDC files timed against sign-off.
The log holds 351 rule and bench lines that passed and none that failed.

In its hand-off step the run rebuilt the ECO's final views once more
(about 40 s, the same DEF), because the final stage deleted its own stamp;
that stage was corrected after the release (commit after e025b98).

``.ci/run`` ran in a second clone of commit e025b98 beside the release
run and passed 19 of 19 steps in 1,176 s, under the aim of 20 minutes.
The ECO's function checks (1,168 s, mostly mutants) set its length; the
release configuration's took 697 s and the lane flow with its checks ran
in the foreground beside them.

8 Release 1.2
=============

Commit 9c3a82e holds the sources, tests, flow and recorded figures of
release 1.2. It was cloned into an empty folder, with an empty build/ and
the locked limits beside it, and built with one ``make signoff
THREADS=8``, which builds both levels from the RTL, signs off the lane and
the top, runs the project's checks and writes the hand-off. Nothing was
fast-forwarded during the run, which started at 16:43 UTC on 2026-12-21
and ended at 18:29 UTC (106 minutes) with exit status 0.

The final DEF files of both levels equal those of the working build (runs
lane-r3 and top-r18, by SHA-256), and both record checks passed against
runs/signoff.csv. The verdicts were the following lines.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS scrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs lane-s8 and top-s5. The goals of release 1.2 were met:
lane ``power_mw`` 5.412 and ``cell_area_um2`` 3,948.6, block ``power_mw``
74.108 and top ``cell_area_um2`` 3,569.9. Setup slack at SS is +25.4 ps in
the lane and +4.6 ps at the top, hold slack at FF +8.6 ps and +12.9 ps,
and IR drop at the top 1.31% on VDD and 1.16% on VSS. Mutants caught
were lane 30 of 30 and 17 of 20, top 29 of 30 and 19 of 20, with the
extra benches; by the design's own bench alone, which binds at a release,
lane 96.7% and 85% and top 96.7% and 90%.

The project's checks passed with no failing line: flat setup +4.9 ps at SS and hold +5.8 ps at FF (func), +4,576.3 ps
and +8.6 ps (shift), insertion 588.8, 619.1 and 626.2 ps at SS, skew
64.8, 80.5 and 67.4 ps at SS and 47.2, 72.9 and 72.5 ps at FF (clk_core,
clk_h, clk_q), crossing pairs up to 55.3 ps in the lanes and 36.3 ps at
the top, SLVT share 16.5% in the lane and 0% at the top, scan shift
through 32 of 32 lane chains and 266 of 266 top chains, the clock-start,
four-state reset and netlist clock-phase runs, the pilot handshake, the
loop budgets (8 clk_core cycles from the derotator's input to its
correction, 1 for the NCO and 9 clk_q cycles from pilot to taps) and the floorplan rules of both levels. ``make handoff`` then wrote
the hand-off with its self-contained constraints, whose timing check
agreed with the sign-off reports of lane-s8 and top-s5 within 0.046 ps
in all 35 compared slacks. The manifest lists 32 files, 3 of them marked
as estimates, and 12 SDC files timed against sign-off. The log of the run
holds 306 rule and bench lines that passed and none that failed.

``.ci/run`` ran in a second clone of commit 9c3a82e beside the release
run, with an empty environment but for PATH, and passed 16 of 16 steps in
857 s, under the aim of 20 minutes.

9 Release 1.3
=============

Commit 29db94b holds the sources, tests, flow and recorded figures of
release 1.3. It was cloned into an empty folder, with an empty build/ and
the locked limits beside it, and built with one ``make signoff
THREADS=8``. Nothing was fast-forwarded during the run, which started at
22:53 UTC on 2026-12-21 and ended at 01:21 UTC on 2026-12-22 (148 minutes) with exit
status 0.

The final DEF files of both levels equal those of the working build (runs
lane-r5 and top-r22, by SHA-256), and both record checks passed against
runs/signoff.csv. The verdicts were the following lines.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS scrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs lane-s10 and top-s7. The goals of release 1.3 were met:
lane ``power_mw`` 5.228 and ``cell_area_um2`` 3,987.1 with its spares
(3,951.9 without, against 3,980 in the project's cell report), block
``power_mw`` 72.626 and top ``cell_area_um2`` 3,594.6. Setup slack at SS
is +19.6 ps in the lane and +40.1 ps at the top, hold slack at FF +8.9 ps
and +13.9 ps, and IR drop at the top 1.70% on VDD and 1.19% on VSS.
Mutants caught were lane 30 of 30 and 17 of 20, top 29 of 30 and 18 of 20,
with the extra benches; by the design's own bench alone, which binds at a
release, lane 96.7% and 85% and top 96.7% and 85%.

The project's checks passed with no failing line: flat setup +8.7 ps at
SS and hold +8.5 ps at FF (func), +3,583.0 ps and +9.5 ps (shift),
insertion 534.9, 625.8 and 598.1 ps at SS, skew 80.8, 78.4 and 50.2 ps at
SS and 45.0, 56.6 and 60.4 ps at FF (clk_core, clk_h, clk_q), crossing
pairs up to 98.3 ps in the lanes and 92.1 ps at the top, SLVT share 14.7%
in the lane and 0% at the top, the cell report (the lane's functional
cells 3,951.9 um2 within 3,980 um2, and both levels' cell areas equal to
sign-off's), the scan hop report (702 hops between clock leaves, 1,506
hold cells on hops), scan shift through 32 of 32 lane chains and 266 of
266 top chains, the capture simulation through three gates in all eight
lanes and its failure case, the clock-start, four-state reset and netlist
clock-phase runs, the pilot handshake, the loop budgets and the
floorplan rules of both levels. ``make handoff`` then wrote
the hand-off with its self-contained constraints, whose timing check
agreed with the sign-off reports of lane-s10 and top-s7 within 0.05 ps in
all 33 compared slacks. The manifest lists 32 files, 3 of them marked as
estimates, and 12 SDC files timed against sign-off. The log of the run holds 311
rule and bench lines that passed and none that failed.

10 Release 1.4
==============

Commit 4abe7a5 holds the sources, tests, flow and recorded figures of
release 1.4. It was cloned into an empty folder, with an empty build/, and
built with one ``make signoff THREADS=8``. Nothing was fast-forwarded
during the run, which started at 17:31 UTC and ended at 18:29 UTC on
2026-12-22 (58 minutes) with exit status 0. A first clean run of commit
828b7d1 was stopped in the lane build, when the function check of the
working build had shown top mutant 0 alive, and commit 4abe7a5 added the
run frame_phase_late.

The final DEF files of both levels equal those of the working build (runs
lane-r6 and top-r25, by SHA-256), and both record checks passed against
runs/signoff.csv. The verdicts were the following lines.

::

    SIGNOFF PASS scrx_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS scrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs lane-s13 and top-s8. The locked limits were not beside the
clone when the lane's run started ("there is no ../shared/lock, so nothing
was compared"); they were placed there before the top's run, whose lock
check passed, and ``signoff run signoff/scrx_lane.toml --only lock`` in
the same clone then passed too.

The goals of release 1.3 were still met: lane ``power_mw`` 5.228 and
``cell_area_um2`` 3,987.1 with its spares (3,951.9 without, against 3,980
in the project's cell report), block ``power_mw`` 72.614 and top
``cell_area_um2`` 3,516.2. Setup slack at SS is +19.6 ps in the lane and
+30.6 ps at the top, hold slack at FF +8.9 ps and +14.5 ps, and IR drop at
the top 1.30% on VDD and 1.15% on VSS. Mutants caught were lane 30 of 30
and 18 of 20, top 29 of 30 and 19 of 20, with the extra benches; by the
design's own bench alone, which binds at a release, lane 96.7% and 85%
and top 93.3% and 85%.

The project's checks passed with no failing line: flat setup +9.5 ps at
SS and hold +7.4 ps at FF (func), +2,858.6 ps and +9.5 ps (shift),
insertion 539.0, 632.3 and 615.7 ps at SS, skew 65.1, 96.6 and 61.6 ps at
SS and 45.6, 72.4 and 57.2 ps at FF (clk_core, clk_h, clk_q), crossing
pairs up to 97.5 ps in the lanes and 93.3 ps at the top, SLVT share 14.7%
in the lane and 0% at the top, the cell report (the lane's functional
cells 3,951.9 um2 within 3,980 um2, and both levels' cell areas equal to
sign-off's), scan shift through 32 of 32 lane chains and 266 of 266 top
chains, the capture simulation through three gates in all eight lanes and
its failure case, the clock-start, four-state reset and netlist
clock-phase runs, the pilot handshake, the loop budgets and the floorplan
rules of both levels. ``make handoff`` then wrote the hand-off with its
self-contained constraints, whose timing check agreed with the sign-off
reports of lane-s13 and top-s8 within 0.05 ps in all 32 compared slacks.
The manifest lists 32 files, 3 of them marked as estimates, and 12 SDC
files timed against sign-off. The log of the run holds 312 rule and bench
lines that passed; its one ``BENCH FAIL`` line is the capture
simulation's failure case, which must fail. The scan hop report and the
port cases (``make port-cases port-cases-release-1.3``) are not part of
``make signoff``; the port cases ran in the working build (*Release 1.4
Runs*, section 3).

Continuous integration (``.ci/run`` in a clean clone with an empty
``HOME``) passed 17 of 17 steps in 654 s on commit abde19f, which holds
the sources of 4abe7a5 and the records of the run.

11 Release 1.5
==============

Commit b0ea927 holds the sources, tests, flow and recorded figures of
release 1.5. It was cloned into an empty folder, with an empty build/ and
the locked limits beside the clone, and built with one ``make signoff
THREADS=8``. Nothing was fast-forwarded during the run, which started at
22:38 UTC and ended at 23:34 UTC on 2026-12-22 (56 minutes) with exit
status 0.

The final DEF files of both levels equal those of the working build (runs
lane-r6 and top-r29, by SHA-256), and both record checks passed against
runs/signoff.csv. Both lock checks passed. The verdicts were the following
lines.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS scrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs lane-s14 and top-s9. The goals of release 1.3 were still
met: lane ``power_mw`` 5.228 and ``cell_area_um2`` 3,987.1 with its spares
(3,951.9 without, against 3,980 in the project's cell report), block
``power_mw`` 72.534 and top ``cell_area_um2`` 3,241.6. Setup slack at SS
is +19.6 ps in the lane and +101.9 ps at the top, hold slack at FF +8.9 ps
and +12.2 ps, and IR drop at the top 1.86% on VDD and 1.90% on VSS, 0.10%
inside the limit of 2%. Mutants caught were lane 30 of 30 and 18 of 20,
top 29 of 30 and 19 of 20, with the extra benches; by the design's own
bench alone, which binds at a release, lane 96.7% and 85% and top 93.3%
and 85%.

The project's checks passed with no failing line: flat setup +11.2 ps at
SS and hold +5.0 ps at FF (func), +4,088.6 ps and +9.5 ps (shift),
insertion 534.9, 624.6 and 594.8 ps at SS, skew 63.9, 66.9 and 31.9 ps at
SS and 37.6, 54.8 and 42.3 ps at FF (clk_core, clk_h, clk_q), crossing
pairs up to 94.6 ps in the lanes and 89.7 ps at the top, SLVT share 14.7%
in the lane and 0% at the top, the cell report (the lane's functional
cells 3,951.9 um2 within 3,980 um2, and both levels' cell areas equal to
sign-off's), scan shift through 32 of 32 lane chains and 266 of 266 top
chains, the capture simulation through three gates in all eight lanes and
its failure case, the clock-start, four-state reset and netlist
clock-phase runs, the pilot handshake, the loop budgets and the floorplan
rules of both levels. ``make handoff`` then wrote the hand-off with its
self-contained constraints, whose timing check agreed with the sign-off
reports of lane-s14 and top-s9 within 0.05 ps in all 32 compared slacks.
The manifest lists 32 files, 3 of them marked as estimates, and 12 SDC
files timed against sign-off. The log of the run holds 329 lines that
begin with ``PASS`` or report ``BENCH PASS``; its one ``BENCH FAIL`` line
is the capture simulation's failure case, which must fail. The scan hop
report and the port cases are not part of ``make signoff``; the port
cases ran in the working build (*Release 1.5 Runs*, section 3).

Continuous integration (``.ci/run`` in a clean clone with an empty
``HOME``) passed 17 of 17 steps in 693 s on commit acd107c, which holds
the sources of b0ea927 and the records of the run.

12 Release 1.6
==============

Commit be5f466 holds the sources, tests, flow and recorded figures of
release 1.6. It was cloned into an empty folder, with an empty build/ and
the locked limits beside the clone, and built with one ``make signoff
THREADS=8``. Nothing was fast-forwarded during the run, which started at
00:28 UTC and ended at 01:25 UTC on 2026-12-23 (57 minutes) with exit
status 0.

The final DEF files of both levels equal those of the working build (runs
lane-r6 and top-r31, by SHA-256), and both record checks and both lock
checks passed. The verdicts were the following lines.

::

    SIGNOFF PASS scrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS scrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are runs lane-s15 and top-s10. The goals of release 1.3 were still
met: lane ``power_mw`` 5.228 and ``cell_area_um2`` 3,987.1 with its spares
(3,951.9 without, against 3,980 in the project's cell report), block
``power_mw`` 72.555 and top ``cell_area_um2`` 3,278.0. Setup slack at SS
is +19.6 ps in the lane and +157.3 ps at the top, hold slack at FF +8.9 ps
and +12.8 ps, and IR drop at the top 1.30% on VDD and 1.16% on VSS (1.86%
and 1.90% in release 1.5). Mutants caught were lane 30 of 30 and 18 of
20, top 29 of 30 and 19 of 20, with the extra benches; by the design's own
bench alone, which binds at a release, lane 96.7% and 85% and top 93.3%
and 85%.

The project's checks passed with no failing line: flat setup +11.8 ps at
SS and hold +5.0 ps at FF (func), +4,082.5 ps and +9.5 ps (shift),
insertion 537.5, 629.6 and 592.9 ps at SS, skew 63.9, 72.7 and 35.0 ps at
SS and 39.3, 60.4 and 47.2 ps at FF (clk_core, clk_h, clk_q), crossing
pairs up to 94.5 ps in the lanes and 92.1 ps at the top, SLVT share 14.7%
in the lane and 0% at the top, the cell report (the lane's functional
cells 3,951.9 um2 within 3,980 um2, and both levels' cell areas equal to
sign-off's), scan shift through 32 of 32 lane chains and 266 of 266 top
chains, the capture simulation through three gates in all eight lanes and
its failure case, the clock-start, four-state reset and netlist
clock-phase runs, the pilot handshake, the loop budgets and the floorplan
rules of both levels. ``make handoff`` then wrote the hand-off with its
self-contained constraints, whose timing check agreed with the sign-off
reports of lane-s15 and top-s10 within 0.05 ps in all 32 compared slacks.
The manifest lists 32 files, 3 of them marked as estimates, and 12 SDC
files timed against sign-off. The log of the run holds 334 lines that
begin with ``PASS`` or report ``BENCH PASS``; its one ``BENCH FAIL`` line
is the capture simulation's failure case, which must fail. The scan hop
report and the port cases are not part of ``make signoff``; the port
cases ran in the working build (*Release 1.5 Runs*, section 3).

Continuous integration (``.ci/run`` in a clean clone with an empty
``HOME``) passed 17 of 17 steps in 691 s on commit 798debc, which holds
the sources of be5f466 and the records of the run.
