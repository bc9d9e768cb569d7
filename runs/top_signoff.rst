.. ===========================================================================
.. top_signoff.rst : first full pass of the top on the 58% lane
.. ===========================================================================

=====================================
Top Sign-off, First Full Pass
=====================================

1 Runs
======

The lane on its 58% outline (SCRX Receiver Block Specification, section 6.3)
and the top with ten own scan chains were taken to GDS six times in this
pass. Each run below rebuilt what its change touched, from the lane's
synthesis or from the top's floorplan, and was judged by the top flow's
final report, the sign-off command's timing checks, and the project's flat
timing and clock report (``make flat-timing clock-report crossing-report
CHECK_STAGE=final``). The following table gives each run and its result.

=======  ========  =================================  =====================================
Run      Commit    Change                             Result
=======  ========  =================================  =====================================
top-r1   95602b0   ten top chains, lane at 58%        chains of 93 to 271 flops, setup
                                                      -37.4 ps at SS into each lane's
                                                      ``rst_q_n``
top-r2   8701868   lane domain resets timed from      sign-off timing passes (setup
                   clk_core                           +16.7 ps, hold +46.9 ps), but flat
                                                      timing fails inside the lanes, and
                                                      clk_core insertion is 600.7 ps
top-r3   5ee45a1   divider delay measured, leaf       every clock and crossing rule
                   delays rounded down                passes, flat setup -1.9 ps at
                                                      ``rst_n``, shift hold -47.3 ps at
                                                      ``scan_out[262]``
top-r4   none      scan-output delays, setup margin   hold repair stops at its buffer cap,
                   of 20 ps in repair                 hold -22.9 ps at FF, dropped
top-r5   none      scan-output delays only            hold repair stops at its buffer cap,
                                                      hold -35.9 ps at FF on 137 fe_data
                                                      bits, dropped
top-r6   d325dcf   hold repair in two passes, scan    flat timing and every clock rule
                   links at 20 ps                     pass, sign-off in section 3
=======  ========  =================================  =====================================

Run top-r3 also held the leaf rounding of commit d325dcf. Runs top-r4 and
top-r5 were not committed.

2 Causes and Fixes
==================

2.1 Domain resets into the lanes
--------------------------------

In top-r1 the flow's final report missed setup at SS on the path from each
lane clock cell's ``rst_q_n`` register into the lane, as the following
lines show.

::

    Startpoint: u_clock_generator.g_lane[1].u_clock_cell.rst_q_n$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: g_lane[1].u_lane (rising edge-triggered flip-flop clocked by clk_q)
                         -596.3 3309.9   library setup time
                                -37.4   slack (VIOLATED)

The lane's constraints timed ``rst_h_n`` and ``rst_q_n`` from clk_h and
clk_q, so the lane left their reset trees slow (596 ps of setup at the
pin). The registers that drive them are clocked by clk_core and fall on
any clk_core edge after ``rst_n`` is sampled low, so no multicycle path
holds. The lane's constraints now time both from clk_core, and the slow
view's setup at ``rst_q_n`` fell to 191 ps.

2.2 Divider delay
-----------------

In top-r2 the sign-off command's timing checks passed at the top (setup
+16.7 ps, hold +46.9 ps), but flat timing across the eight lanes failed
inside lane 7, as the following lines give.

::

    FAIL setup func ss clk_core: WNS -21.4 ps, 249 failing endpoints,
         worst at g_lane[7].u_lane/u_equalizer.partial_q[11]$_SDFF_PP0_/D
    FAIL hold func ss clk_h: WNS -4.9 ps, 113 failing endpoints
    FAIL hold func ss clk_q: WNS -7.9 ps, 195 failing endpoints

Every failing path crossed between clk_core and a divided clock. The
lane's constraints took the top's divider (flop, inverter, bypass mux and
wire to the lane's pins) at 69 to 81 ps at SS. Measured on the routed top,
from each lane's clk_core pin to its clk_h and clk_q pins, it is given in
the following table.

======  ==================  =====================
Corner  Measured (ps)       Lane constraint (ps)
======  ==================  =====================
SS      108.3 to 118.7      103 to 125
TT      75.4 to 81.9        72 to 86
FF      56.6 to 61.1        54 to 64
======  ==================  =====================

The same measurement found lanes 0 to 3 receiving clk_core about 20 ps
after lanes 4 to 7 (336 against 316 ps at SS), where the west branches of
the trunk routed 10 to 20 um longer than the east ones. That spread stays
within the skew limit and was not traced further.

The lane now takes the measured delays, widened by 5%. Brought level with
the divided clocks, the lane's clk_core registers would have sat about
605 ps from the clk_core port at SS, past the insertion limit of 595 ps,
so the lane's root delays leave clk_core 50 ps early, half the crossing
limit, and the lane's own repair closes its crossing paths with that
offset. The lane signed off whole on that layout (section 4).

2.3 Insertion at the lane clock cells
-------------------------------------

In top-r2 the clock report failed one rule, as the following line gives.

::

    FAIL insertion clk_core ss: 600.7 ps from the clk_core port at
         u_clock_generator.g_lane[1].u_clock_cell.sync_phase[1]$_SDFF_PP1_/CLK,
         limit 595 ps

The leaf delays of the lane clock cells were rounded to the nearest buffer,
and five of the nine leaves ended 8 ps past their target. They now stop at
or below it. In top-r3 the latest clk_core register arrived at 576.9 ps.

2.4 Hold at the top's scan outputs
----------------------------------

In top-r3 flat timing failed hold in shift mode at one scan output, by
10.1 ps at SS and 47.3 ps at FF. Shift mode clocks the top's clk_q
registers through the bypass mux, about 115 ps before the mean arrival of
clk_core, against which the scan outputs are timed, and the flow repairs
the functional mode only. Ten buffers now stand ahead of every top scan
output, as they already stood behind every top scan input.

2.5 Setup at ``rst_n``
----------------------

In top-r3 flat timing also missed setup by 1.9 ps at SS from ``rst_n`` to
the reset sequencer, through nine hold buffers that the flow's hold margin
of 80 ps had added. The top alone reads that path 13.6 ps better, because
its port budget counts from the mean clk_core arrival of the top's own
registers, while flat timing counts from the mean over the lanes'
registers too. Run top-r4 gave hold repair a setup margin of 20 ps. Hold
repair then stopped at its cap of buffers (20% of the instances) in every
round, hold at FF ended at -22.9 ps, and one repair round on the routed
layout was undone. That change was dropped, and with the two-pass hold
repair of section 2.6 the path meets setup by 3.2 ps in flat timing.

2.6 Hold repair in two passes
-----------------------------

Run top-r5, with the settings of top-r3 and the scan-output delays, ended
35.9 ps short of hold at FF on 137 ``fe_data`` bits into the lanes. Hold
repair had taken every path to a margin of 80 ps, and it spent its cap of
buffers (20% of the instances, 8,313 after the tree and up to 12,291 after
routing) before it reached them. Most of those buffers went to the 2,400
flop-to-flop scan links of the top, which sit within one leaf of the tree
and need no such margin. With a cap of 50% the repair after the tree
inserted 20,894 buffers and still stopped.

Hold is now repaired in two passes, after the tree and again after
routing. The first leaves the scan inputs out and takes the paths between
registers, ports and macros to 50 ps after the tree and to 80 ps after
routing, and the second takes every path, the scan links included, to
20 ps. After the tree the two passes added 6,677 and 1,838 buffers. The
routed layout then read hold -2.6 ps at FF before its repair and +20.0 ps
after it, and the top holds 47,903 standard cells.

3 Sign-off
==========

The layouts of top-r6 were signed off whole with ``--record`` (run top-s1,
``signoff run signoff/scrx.toml``) after the lane's passing whole run
lane-s2 under build/signoff/scrx_lane. The following lines are from the
run's report.

::

    PASS   lock         2 of 2         PASS   rtl          7 of 7
    PASS   size         2 of 2         PASS   gatesim      20 of 20
    PASS   structure    6 of 6         PASS   power        4 of 4
    PASS   design       14 of 14       PASS   routing      6 of 6
    PASS   placement    4 of 4         PASS   lvs          7 of 7
    PASS   grid         7 of 7         PASS   exceptions   3 of 3
    PASS   crossings    7 of 7         PASS   clocks       25 of 25
    PASS   equiv        6 of 6         PASS   constrained  19 of 19
    PASS   coverage     3 of 3         PASS   ir           2 of 2
    PASS   parasitics   3 of 3         PASS   sdc          21 of 21
    FAIL   electrical   7 of 13        PASS   mutants      2 of 2
    PASS   slack        36 of 36       PASS   drc          3 of 3
    PASS   corners      11 of 11       FAIL   levels       1 of 2
    PASS   bench        14 of 14       PASS   goals        1 of 1
    PASS   macros       15 of 15       FAIL   record       0 of 1
    SIGNOFF FAIL scrx (not signed off): 27 passed; failed: electrical,
    levels, record; not applicable: frozen, antenna, rebuilt, faults

``levels`` and ``record`` failed only because signoff/pending still held
their rows from the last landing, and the run reports that nothing fails
under them. The lane's whole run lane-s2 passed on the same GDS, and the
run wrote the top's figures to runs/signoff.csv. Both rows are removed.
The other failing check is given by the following lines.

::

    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 3 pins over; worst net10537_repeater_0/A 0.4269 ns
           (at most 0.32), net10619_repeater_0/A 0.3915 ns (at most 0.32)

Both nets carry lane 3's scan inputs 6 and 18 from the west edge. The
repair on the routed layout re-buffered them, and each ends as a 180 or
191 um wire through the crowded south strip in about 190 short segments
on M2 to M7. Sign-off's parasitics give that net 8.6 kOhm and 39 fF, and
the flow's own extraction reads 10 ps of slew there, so its repair leaves
it. The net is a shift-mode path with 10 ns of period, and setup and hold
in both modes pass with it. The fix is a scripted ECO on the routed
database that buffers each net that the sign-off extraction reads over
the limit. It stays in signoff/pending until then.

The main figures of the run are given in the following table.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack, func, SS / TT / FF     +22.9 / +243.7 / +302.0 ps
Hold slack, func, SS / TT / FF      +45.0 / +29.3 / +19.4 ps
Setup and hold slack, shift         +2,484.5 ps, +19.4 ps
Static IR drop, VDD / VSS           1.79% / 1.58% (limit 2%)
Standard cells                      47,903
Line and branch coverage            97.0%, 96.2%
Mutants caught, all and control     96.7%, 90.0%
DRC, LVS, router violations         0, clean, 0
Power at TT on the workload         91.4 mW, lanes included
Synthesized cells of the top        11,575
==================================  ==================================

The sign-off command times the top with the lane's Liberty views. Flat
timing across the eight lanes with their own parasitics (section 4) reads
setup 3.2 ps at SS, because its port budgets count from the mean register
arrival over the lanes too.

4 Project Checks
================

The project's own checks ran on the layouts of top-r6 and all passed, as
the following table gives.

===================================  ========================================
Check                                Result
===================================  ========================================
Flat timing, both modes, SS and FF   worst setup +3.2 ps (func, SS), worst
                                     hold +8.1 ps (func, FF)
Skew per domain, SS                  73.2, 97.8, 91.5 ps (clk_core, clk_h,
                                     clk_q), limit 100 ps
Skew per domain, FF                  88.1, 75.4, 87.8 ps
Insertion from clk_core, SS          591.1, 638.5, 635.7 ps, limits 595 and
                                     714 ps
Crossing pairs, every lane           46.5 to 54.2 ps at SS, 20.6 to 24.6 ps
                                     at FF, top's own registers 64.7 ps
SLVT share                           lane 18.3%, top 0%
Floorplan rules, top                 every rule, with 10 own chains of at
                                     most 271 flops and channels of 5.02 um
Scan shift                           32 lane chains and 266 top chains
===================================  ========================================

Insertion of clk_core (591.1 ps against 595 ps) and the block-wide skew of
clk_h (97.8 ps against 100 ps) pass with little margin.
