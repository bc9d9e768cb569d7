.. ===========================================================================
.. recovery.rst : runs of the release 1.2 power and area recovery
.. ===========================================================================

=====================================
Release 1.2 Runs
=====================================

1 Runs
======

The changes of the Release 1.2 Recovery Plan were built on the lane RTL of
commit 97f98f1 and the flow that followed it. Every run below started from
an empty build folder or from the stage that its change touched, at eight
threads. Timing is sign-off's extraction: the ECO stage's judgement for
the top's own view and the project's flat timing across both levels. The
following table gives the runs that decided something.

=========  =======  =============================================  ===============================================
Run        Commit   Change                                         Result
=========  =======  =============================================  ===============================================
lane-r3    97f98f1  lane clock gates (L1), hold repair with the    25,675 cells synthesized, 3,948.6 um2 placed,
                    kit's hold buffers (L2)                        setup +25.4 ps, hold +8.6 ps
lane-s7    97f98f1  whole sign-off of lane-r3, recorded            SIGNOFF PASS, 5.412 mW, goals met
top-r13    e015272  top gates (T3 to T5), scan nets held from      3,319 um2, clk_h skew 129.4 ps at SS, sequencer
                    placement's repair (T1), generator leaf from   port skew 74.5 ps, valid-map clock slew 70.8 ps
                    the trunk (T6), gates one level up
top-p1     e015272  partial sign-off of top-r13                    setup +7.7 ps, hold +4.1 ps, 3,341.7 um2,
                                                                   clocks fail (port skew, clock slew)
top-r14    none     gates placed by level, gate trees built,       skew 108.8 ps at SS: lane 0's write gate and
                    generator leaf 20 ps early                     every read clock on valid-map gate trees
top-r15    none     memories on the free tree only, routed         every skew under 81 ps, top rst_h_n pair
                    repair aims 10 ps of setup                     103.7 ps at SS
top-r16    none     own leaf for the top clock cell, 25 ps late    pairs 36.3 ps, trunk 20 ps later, fe_offset[1]
                                                                   hold -12.4 ps at FF in flat timing
top-r17    none     output ports padded 40 ps past the margin      fe_offset[1] unchanged at -12.4 ps
top-r18    527ebc5  clk_q output ports padded 80 ps past the       every own check passes, 3,547 um2
                    margin
top-s4     527ebc5  whole sign-off of top-r18, recorded            see section 4
lane-s8,   9c3a82e  release run from a clean checkout              same DEF files and figures, SIGNOFF PASS
top-s5                                                             at both levels (Release Runs, section 8)
=========  =======  =============================================  ===============================================

2 Lane
======

The lane's nine clk_core gates and two clk_q gates hold 474 flops, and the
hold multiplexers in front of them are gone. Synthesis gives 25,675 cells
and 3,494.6 um2, against 26,360 and 3,554.3 um2 for release 1.1. Hold
repair with the kit's hold buffers leaves 947 hold cells of 76.3 um2,
against 1,274 of 108.3 um2. Sign-off run lane-s7 passed every check with
the goals of release 1.2.

::

    PASS  goals        3 of 3 items passed
      pass power_mw : 5.4117 (at most 5.55)
      pass cell_area_um2 : 3948.6 (at most 3980)
    SIGNOFF PASS scrx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The clock tree's share barely moved (1.274 mW against 1.306 mW). The gates
stop their flops' clock pins in the cycles in which they are closed, but
every tree buffer above a gate still switches on every edge.

3 Top
=====

3.1 Gated branches of the tree (top-r13 and top-r14)
----------------------------------------------------

In run top-r13 every register gate was moved one level up the tree, so
that its flops would arrive with the leaf beside it. The valid maps' flops
then arrived early, while the delay buffers' write clocks, behind their
gates on a leaf of their own, arrived 100 ps after the domain's mean.

::

    FAIL skew clk_h ss: 129.4 ps over 2169 clock pins (16 of memories)

Run top-r14 places each gate by level instead: its clock pin goes to its
own leaf or up to two levels above it, whichever brings its gated flops
nearest the domain's mean ungated arrival. The tree builder also gets each
gate's output net, so that a gate with 16 flops drives a tree and not a
bare net. clk_h skew fell, but lane 0's write clock read 634.0 ps at SS.

::

    FAIL skew clk_h ss: 108.8 ps ... latest 634.0 ps at
      u_output_alignment.g_lane[0].u_buffer.u_buffer.u_buffer/wclk

The memories join the tree net of the register nearest to them, and that
search went through clock gates. With the gates' outputs now built into
trees, the nearest register could sit behind a valid map's gate. Lane 0's
write gate and all eight read clocks had joined such trees, so a delay
buffer would have been written and read only while one map group was open.
The search now stops at clock gates (run top-r15), and every memory pin and
memory gate hangs on the free tree.

3.2 Reset leaves (top-r15 and top-r16)
--------------------------------------

The generator's 13 registers sample ``rst_n``, so sign-off's port skew wants
them within 44.4 ps of the clk_core mean arrival. Aimed 25 ps late in
top-r13, they read 74.5 ps after it, and from top-r14 on the leaf aims
20 ps early. Three of those registers, in the top clock cell, launch the
resets of the top's clk_h and clk_q trees, and from the early leaf the pair
to a valid map's gated flops reached 103.7 ps at SS in run top-r15, against
the limit of 100 ps. Run top-r16 gives those three registers a leaf of
their own that aims 25 ps late, and the worst top pair fell to 36.3 ps.

The routed repair of top-r14 read the clk_q reset path into lane 7's lock
counter at -1.2 ps, and flat timing at -5.8 ps. From top-r15 on, the
routed repair aims 10 ps of setup, and flat setup is +4.9 ps at SS.

3.3 Later trunk and output port hold (top-r16 to top-r18)
---------------------------------------------------------

In run top-r16 the lanes' clocks arrived about 20 ps later than in top-r15
(clk_core insertion 588.8 ps at SS, against 564.4 ps), with the first trunk
stage loaded by 22.5 fF, against 16.4 fF in top-r14, for the same 96.7 um
of wire. The routed repair then found 1,286 hold endpoints, worst at
``g_lane[3].u_lane/fe_data[66]``, and added 3,168 hold buffers, which took
the top's cell area from 3,171 um2 to 3,511 um2. The cause of the heavier
trunk stage was not found (section 6).

With the lanes later, flat timing read the hold of ``fe_offset[1]`` at
-12.4 ps at FF, on a path that the ECO stage's judgement read at more than
+52 ps. Sign-off's port budgets count from the register nearest the
domain's mean arrival. Flat timing takes that mean over the lanes' 8,680
clk_q registers as well as the top's 684, and at FF the lanes' clk_q
registers arrive about 90 ps after the top's. An extra margin of 40 ps for
every output port (top-r17) changed nothing for ``fe_offset``. Run top-r18
pads clk_q output ports 80 ps past the hold margin and the rest 40 ps past
it, which added 494 delay buffers over two ECO rounds, and flat hold
passes.

4 Sign-off of the Top
=====================

Run top-s4 is the whole sign-off of the top of run top-r18, with the
lane's report of run lane-s7, recorded in runs/signoff.csv. It passed.

::

    pass power_mw : 74.108 (at most 86.5)
    pass cell_area_um2 : 3569.9 (at most 3600)
    pass setup/func/SS  0.004604 ns      pass hold/func/FF  0.012914 ns
    pass port_skew/func/SS/clk_core : 0.030758 ns (at most 0.044444),
      u_clock_generator.u_sequencer.start$_SDFF_PP0_/CLK
    pass drop/VDD : 1.3074 % (at most 2)
    SIGNOFF PASS scrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off counts each lane at the 5.412 mW of run lane-s7 (43.3 mW), the
memories at 15.07 mW from their Liberty views and the 12.5 mW of
``power.macro_mw``, and the top's own cells at 3.24 mW. The delay buffers'
Liberty energy fell from 3.16 mW to 1.86 mW each, because their write
clocks toggle only on a valid word, in 14.4% of the clk_h cycles of the
run. In the sustained window every lane writes on every clk_h cycle, so
those gates save nothing there. Counting only the window's share of the
memory gates' gain, that is, adding back their 10.4 mW and 0.06 mW of the
pilot memory's 0.72 mW, the block draws 84.5 mW against the goal of
86.5 mW. The window's share is derived from the write and read enables'
activity in the window, as in the plan, and no power run over the window
alone was made.

The project's checks ran on the build of top-r18. Flat timing passes in
both modes at SS and FF (setup +4.9 ps at SS on clk_q, hold +5.8 ps at FF
on clk_q), as do the floorplan rules of both levels, scan shift through
every chain, the clock-start, four-state reset and netlist clock-phase
runs, the pilot handshake and the loop budgets (8 clk_core, 1 clk_core and
9 clk_q cycles).

5 Before and After
==================

The following table gives release 1.1 (runs lane-s6 and eco1-s1 and the
release checks) against the working build of release 1.2 (runs lane-s7
and top-s4, and the project's checks on top-r17 and top-r18; the ECO of
top-r18 changes no clock net). Power is sign-off's, at TT on the whole
workload run.

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2 build
=======================================  ===================  ===================
Lane power_mw                            6.042                5.412
Lane flops, mW                           3.126                2.699
Lane clock tree and gates, mW            1.306                1.285
Lane logic, mW                           1.238                1.144
Lane repair and hold buffers, mW         0.355                0.265
Lane cell_area_um2                       4,037.7              3,948.6
Lane logic, um2                          2,702.7              2,631.5
Lane hold buffers, um2 (cells)           108.3 (1,274)        76.3 (947)
Lane repair buffers, um2                 103.1                96.5
Top power_mw                             91.1                 74.1
Top own cells, mW                        4.11                 3.24
Top clock tree and gates, mW             1.82                 1.63
Top flops, mW                            1.52                 0.98
Memories, Liberty, mW                    26.2                 15.07
Top cell_area_um2                        4,034.2              3,569.9
Top logic and gates, um2                 857.6                713.3
Top rebuffers, um2 (cells)               795.7 (7,958)        513.0 (5,206)
Top hold buffers, um2 (cells)            502.7 (6,344)        448.7 (6,559)
Top scan repeaters, um2                  374.6                535.4
Top length, slew and control trees, um2  292.5                159.1
Block cell area, um2                     36,336               35,159
Setup slack SS, lane, top, flat, ps      +22.5, +21.5, +21.5  +25.4, +4.6, +4.9
TNS, ps                                  0                    0
Hold slack FF, lane, top, flat, ps       +10.0, +14.4, +5.7   +8.6, +12.9, +5.8
Skew at SS, ps (core, h, q)              61.8, 74.7, 70.9     64.8, 80.5, 67.4
Skew at FF, ps (core, h, q)              89.3, 52.6, 60.9     47.2, 72.9, 72.5
Insertion at SS, ps (core, h, q)         571.3, 620.8, 618.7  588.8, 619.1, 626.2
Crossing pairs, lanes, SS and FF, ps     58.7, 29.7           55.3, 27.7
Crossing pairs, top, SS and FF, ps       90.0                 36.3, 34.1
=======================================  ===================  ===================

Every skew and crossing pair is within the aims of 75 ps and 80 ps except
clk_h at SS (80.5 ps), whose extremes are two memory clock pins, a delay
buffer's write clock behind its gate at 538.6 ps and another's read clock
at 619.1 ps. The top's setup slack fell from +21.5 ps to +4.6 ps. Its worst
path at SS is the clk_q domain reset, from ``rst_q_n`` of the top clock
cell, whose leaf now aims 25 ps late, to the register file's
``cfg_kp_shift``, and the routed repair aims only 10 ps past zero.

6 Open and Not Run
==================

- The cause of the heavier first trunk stage of top-r16 (section 3.3) was
  not found. It costs about 20 ps of insertion (clk_core 588.8 ps at SS,
  against the limit of 595 ps) and the routed repair's 3,168 hold buffers.
- The top's scan chains are still stitched by place only (item T2 of the
  plan was not built), and 6,559 hold buffers remain, many of them on
  scan hops between gated and free leaves of the output alignment.
- The scan repeaters on the lanes' scan nets grew from 374.6 um2 to
  535.4 um2, since the stitch now buffers nets that placement no longer
  buffers, with larger first stages.
- The top's clock gates have no equivalence proof against release 1.1
  (the memories are black boxes to the checker). The lane's gates are
  proven by ``make equiv-release``.
- Gates hold ``test_mode`` on their test enable, so a stuck enable is not
  seen by scan (finding P7 of the plan's review).
- Mutant survivors, with the tests written for them in
  tests/scrx_survivor_tb.sv and tests/scrx_lane_survivor_tb.sv, are listed
  in the README.
- No power run over the sustained window alone was made (section 4).
