.. ===========================================================================
.. eco_readiness.rst : runs of release 1.3
.. ===========================================================================

=====================================
Release 1.3 Runs
=====================================

1 Starting Point
================

These runs carry out the Release 1.3 ECO Readiness Plan (runs) on the
sources of release 1.2 (commit 9c3a82e). The trial runs of sections 3 to 5
each changed one thing on those sources, so that its effect could be read
alone. Runs marked THREADS=4 ran beside others; the release figures come
from THREADS=8 only.

2 Test Enable and Domain Resets (lane-r4, top-r19)
==================================================

The gates' test enables moved from ``test_mode`` to ``scan_en`` and the
domain-reset registers take ``rst_n`` under ``test_mode``. Run lane-r4 built
the lane with that change alone. Its timing held (setup +25.6 ps at SS,
hold +8.8 ps at FF, sign-off's timing groups passed), but its clk_q tree
came out 77 ps later than in release 1.2, and the root delays then moved
clk_core and clk_h with it.

::

    release 1.2   clk_q Latency 163.8 - 177.5 ps, path depth 4 - 5
    lane-r4       clk_q Latency 241.7 - 245.1 ps, path depth 6 - 7
    lane-r4       Mean arrivals after root delays (ps): clk_core 304.7
                  clk_h 354.5 clk_q 353.4

The twelve gates' SE pins were the only loads of ``test_mode`` in release
1.2, so the placer drew the gates toward the test pins. On ``scan_en``
they share a net of 2,938 pins that the placer does not weigh. The tree
builder then built clk_q as a balanced tree of five levels to the pilot
entry gates in the lane's north-west corner, where release 1.2 had three.
Reconnecting the SE pins to ``test_mode`` after placement and building
the tree again gave the same tree, so the placement alone decides it.
With the spare groups placed after global placement (section 3) the tree
came back to 172 to 176 ps, and the integrated lane lane-r5 has it (section
6). The lane's clk_q tree thus depends on placement by up to 77 ps, which
the top's insertion limit of 595 ps cannot absorb. Nothing in the flow
bounds it yet.

Run top-r19 built the top on the views of lane-r4. Sign-off's timing
groups passed but for one SDC item: with ``scan_en`` free in shift mode,
no port budget named it.

::

    fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the
      SDC has [0, 4] ns against the mean clock arrival at SS)

The configuration now gives ``scan_en`` the shift budget of the other test
ports. The ECO judgement of top-r19 found the scan enable tree over the
slew limit in shift mode (up to 848 ps), which case analysis had hidden,
and repaired it with 18 repeaters.

3 Spare Groups (lane-sp1, top-sp1)
==================================

The trial of the spare script placed 16 lane groups and 39 top groups of
the plan's first mix (14 cells). Sign-off's placement, structure and
equivalence checks passed on the lane with no entry for the spares, and
the cell report matched sign-off's cell area of both 1.2 reports to
0.0001 um2. The floorplan check's scan coverage rule counted the tied spare
flops as stitched and failed (2,926 in chains against 2,942); flops on the
unscanned list are now left out of that count, and a new rule fails a
listed scan flop whose clock is not tied. The review of the plan then
raised the group to 21 cells and the grids to 21 lane groups and about 58
top groups (Release 1.3 ECO Readiness Plan, section 3).

4 Chain Order (top-t2)
======================

Run top-t2 ordered the top's chains by clock leaf on the sources of release
1.2: each gate's flops in one run, the free flops in squares of 15 um,
walked in columns. The hops between clock leaves fell from 1,287 to 687
and the hold cells on scan hops from 1,954 (126.3 um2) to 1,463
(86.5 um2). The top as a whole still grew: the tree builder clustered
clk_h differently, its mean arrival rose from 580.8 ps to 592.6 ps, and
the ECO padded the ``fec_data`` ports against it.

==============================  ==============  ==============
Figure                          Release 1.2     top-t2
==============================  ==============  ==============
Hops between clock leaves       1,287           687
Hold cells on scan hops         1,954 (126.3)   1,463 (86.5)
Hold cells in the top           6,659 (454.8)   8,193 (534.0)
ECO delay buffers               494             1,588
Cell area, um2                  3,569.9         3,641.4
==============================  ==============  ==============

The order stays, since it does what it was meant to on the scan hops; the
clk_h tree's response to it is read again on the integrated build.

5 The Top's Trunk (top-tk1 to top-tk3)
======================================

Run top-tk1 rebuilt release 1.2 without the top clock cell's own leaf and
reproduced top-r15 (insertion 564.4 ps). Against release 1.2 the first
trunk net had the same 96.5 um straight M6 wire, but twice the coupling.

=================================  ==================  ==================
clock_trunk_1                      top-tk1 (no leaf)   Release 1.2
=================================  ==================  ==================
Wire to ground, fF                 7.35                6.70
Coupling, fF                       6.69                13.59
Load with the pin, fF              16.3                22.5
Lane clk_core pin latency, SS, ps  538.8               558.4
=================================  ==================  ==================

Two things combined. The trunk's rule asked for double width on M5 and
M6, which those layers' width tables do not hold, so the router wrote every
trunk wire at the least width and without the rule's spacing:

::

    DRT-9922 2227 um of the wire of nets with a non-default rule are written
      as TAPER.

The trunk's load therefore followed whatever was routed beside it. The
late leaf of the top cell, 50.7 ps after the generator's, cut the
``rst_h_n`` path into the output alignment from 71 ps to 33 ps of setup
on the estimates after the tree, and the setup repair resized 6,769 cells
instead of 781 (396 um2), among them the south strip's scan repeaters,
from BUFx4f to BUFx12f and BUFx16f. Their wires then ran on the tracks
next to the trunk. The 3,168 hold buffers of the routed repair were not
the cause: top-tk1 added 3,487.

Run top-tk2 gives the router a rule of double spacing alone, after the
balance step has aimed its leaves on estimates that price double width.
The first stage then loads 15.8 fF and clk_core insertion is 559.4 ps, but
the area stays at 3,533 um2, since the resizing still happens. Run top-tk3
also adds the top cell's leaf after the setup repair and before the hold
repair, so that the sizing never sees it: 3,187 um2, with 3.1 ps of setup
at the ECO judgement of a repair aimed at 10 ps. The integrated build
takes both, with the repair aimed at 20 ps.

=================================  ========  ========  ========  ========
Figure                             tk1       1.2       tk2       tk3
=================================  ========  ========  ========  ========
clock_trunk_1 load, fF             16.3      22.5      15.8      15.7
clk_core insertion, SS, ps         564.4     588.8     559.4     560.6
Top reset pairs clk_h, clk_q, ps   103.7,    36.3,     61.0,     53.8,
                                   71.1      19.9      50.2      34.2
Generator port skew, SS, ps        none      30.8      25.5      27.8
Cells resized after the tree       781       6,769     6,769     781
Cell area, um2                     3,206     3,547     3,533     3,187
ECO setup SS, hold FF, ps          12.0,     4.6,      30.6,     3.1,
                                   13.2      12.9      13.8      13.8
=================================  ========  ========  ========  ========

6 Integrated Build (lane-r5, top-r20 to top-r22)
================================================

Run lane-r5 built the lane with the new test enable and 21 spare groups.
Its clk_q tree came back to 172 to 176 ps, with the root delays at clk_core
228 ps, clk_h 286 ps and clk_q 280 ps, and the lane signed off in run
lane-s9 on everything but the record of its power, which fell from
5.412 mW to 5.228 mW (the record is updated for the release).

::

    pass power_mw : 5.2279 (at most 5.55)
    pass cell_area_um2 : 3987.06 (at most 4000)
    pass setup/func/SS  0.019584 ns      pass hold/func/FF  0.008867 ns
    fail power_mw: 5.2279, recorded as 5.4117 (within 0.108)

Run top-r20 built the top on lane-r5 with the spares, the chain order, the
trunk rule and the late leaf after the setup repair. Its lanes' clk_core
came 65 ps earlier than in release 1.2 (insertion 523.7 ps at SS), while
their divided clocks moved by 8 ps, and the project's crossing report
failed one pair:

::

    FAIL crossing top clk_h ss: 1113 pairs, worst 111.8 ps between
      u_clock_generator.u_clock_cell_top.rst_h_n$_DFF_P_/CLK and
      u_output_alignment.g_lane[0].u_buffer.g_map[3].entries[4]$_DFFE_PP_/CLK

Run top-r21 gives ``rst_h_n`` a leaf of its own, 30 ps before the top's
clk_h tree, and keeps ``rst_q_n`` and the start register 25 ps late. The
top's reset pairs then read 71.9 ps (clk_h) and 88.4 ps (clk_q) at SS, and
every project check passed. Its whole sign-off, run top-s6, failed two
items:

::

    fail slew/func/TT: 60.627 ps (at most 60),
      u_clock_generator.g_lane[2].u_clock_cell.u_divider.divided_h$_SDFF_PP0_/CLK
    fail drop/VDD: 2.0304 % (at most 2), 14.2 mV at clkbuf_1_1_0_clock_top_h
      (363.96, 212.49)

The south strip's spare groups stood every 25 um, which put one on every
second lane's clock cell, under the lane's clock pins. The dividers' clock
pins then sat among the groups' cells, and their tap nets reached them
with up to 67.6 ps of slew on the flow's own extraction at TT (lane 0, whose
cell had room, 29.9 ps). Run top-r22 places the strip's groups 12.5 um
either side of each lane's clock pins; the same extraction reads the
worst divider at 60.1 ps against 67.6 ps, which sign-off reads about 7 ps
lower. The drop of top-s6 stood on a clk_h tree buffer that the tree
builder had put on a row stub of 3 um beside lane 5's delay buffer, fed
from one end. In top-r22 that buffer stands in the top row.

Its partial sign-off, run top-p2, passed every check that it ran, with
the figures that runs/signoff.csv records for the release run.

::

    pass slew/func/TT: 54.639 ps (at most 60),
      u_clock_generator.g_lane[2].u_clock_cell.u_divider.divided_h$_SDFF_PP0_/CLK
    pass drop/VDD: 1.6981 % (at most 2), 11.9 mV at clkbuf_1_1_0_clock_top_h
    pass setup 0.040076 ns   hold 0.013942 ns   cell_area_um2 3594.58
    SIGNOFF PARTIAL scrx (not signed off): 18 passed

The function, deck and mutant checks of the top were not run on top-r22.
They ran whole on top-r21 (run top-s6), whose RTL is the same and whose
layout differs only in the south strip's spare groups and what followed
from them: bench, coverage, mutants, gatesim, rtl, equivalence, DRC and LVS
passed there. The release run ran them all on the same layout as top-r22.

7 Before and After
==================

The following table gives release 1.2 (runs lane-s8 and top-s5, and its
release checks) against release 1.3 (runs lane-s10 and top-s7, and its
release checks). Power is sign-off's, at TT on the whole workload run,
grouped by cell from sign-off's instance report. Cells and area are the
project's cell report on each release's final DEF files.

=========================================  ===================  ===================
Figure                                     Release 1.2          Release 1.3
=========================================  ===================  ===================
Lane power_mw                              5.412                5.228
Lane flops, mW                             2.699                2.713
Lane clock tree and gates, mW              1.289                1.101
Lane logic, mW                             0.932                0.916
Lane buffers and hold buffers, mW          0.493                0.499
Lane spares, leakage at TT, uW             none                 0.25
Lane cell_area_um2                         3,948.6              3,987.1
Lane functional cells, um2 (cells)         3,948.6 (28,387)     3,951.9 (28,458)
Lane spare cells, um2 (cells)              none                 35.2 (441)
Lane hold buffers, um2 (cells)             53.0 (642)           57.1 (714)
Lane clock tree, um2 (cells)               36.1 (218)           26.7 (154)
Top power_mw                               74.11                72.63
Top own cells and memories, mW             18.31                18.30
Top clock tree and gates, mW               1.629                1.629
Top cell_area_um2                          3,569.9              3,594.6
Top functional cells, um2 (cells)          3,569.9 (28,540)     3,497.3 (29,716)
Top spare cells, um2 (cells)               none                 97.2 (1,218)
Top hold buffers, um2 (cells)              402.6 (5,943)        437.5 (6,889)
Top other buffers, um2 (cells)             1,448.3 (12,443)     1,340.6 (12,446)
Hold cells on the top's scan hops          1,954 (126.3 um2)    1,506 (89.0 um2)
Hops between clock leaves                  1,287                702
Block cell area, um2                       35,159               35,491 (35,112
                                                                without spares)
Instances, synthesized                     214,490              214,724 (219,470
                                                                with spares)
Setup slack SS, lane, top, flat, ps        +25.4, +4.6, +4.9    +19.6, +40.1, +8.7
TNS, ps                                    0                    0
Hold slack FF, lane, top, flat, ps         +8.6, +12.9, +5.8    +8.9, +13.9, +8.5
Insertion at SS, ps (core, h, q)           588.8, 619.1, 626.2  534.9, 625.8, 598.1
Skew at SS, ps (core, h, q)                64.8, 80.5, 67.4     80.8, 78.4, 50.2
Skew at FF, ps (core, h, q)                47.2, 72.9, 72.5     45.0, 56.6, 60.4
Crossing pairs, lanes, SS and FF, ps       55.3, 27.7           98.3, 52.8
Crossing pairs, top, SS and FF, ps         36.3, 34.1           92.1, 61.4
Top IR drop, VDD and VSS                   1.31%, 1.16%         1.70%, 1.19%
=========================================  ===================  ===================

The lane's clock tree got lighter: with the gates' SE pins on the scan
enable, the placer no longer drew the gates together, and the lane's
root delays put no buffer on clk_core. The top's functional cells fell by
73 um2, less than the plan expected: the trunk's rule and the late leaf
after the setup repair saved the resizing of top-r16, but the top's own
shift paths, now timed in capture, and the lanes' earlier clk_core took
more hold buffers (946 more than release 1.2).

8 Not Run or Not Met
====================

- The aims of clk_core insertion, setup and area are met or beaten except
  skew (80.8 ps), crossing pairs (98.3 ps), flat setup (+8.7 ps) and the top's functional cells (3,497.3 um2) (section 7). Their causes are given in the README and the
  integration notes.
- No metal-only change was made, so the spares' reach, wire rates and the
  clock nets' ps per fF are estimates.
- The capture simulation covers three of the 76 gates that capture can
  see. No pattern generator was run.
- The top's clock-tree buffer that stood on a row stub in top-r21 shows
  that the tree builder may use such stubs; top-r22 does not, but nothing
  in the flow keeps it off them.
