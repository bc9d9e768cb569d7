.. ===========================================================================
.. register_port_retake.rst : runs of release 1.5, the register port retake
.. ===========================================================================

=====================================
Release 1.5 Runs
=====================================

1 Starting Point
================

A simulation of release 1.4 (commit 4abe7a5) at its ports found that
``rst_reg_n`` asserted after the DSP side has acknowledged a counter read,
and before the port completes it, makes the DSP side take the read a
second time. The second perform clears the counter again, so a repeated
read returns one or two events fewer than occurred. Release 1.5 mends the
register port and builds the top again in the outline, pins and macro
places of release 1.4. The lane's RTL did not change. Every run here used
THREADS=8 on one machine, on which the top took about 5 minutes to GDS.

2 Fault and Mend
================

The clk_q side ended its acknowledge when the request fell or when
``request_tag``, a clk_reg flop, differed from the tag of the access that
it held. ``rst_reg_n`` clears ``request`` and ``request_tag`` on the same
clk_reg edge, and the request synchronizer still shows the old request
for two more clk_q edges. For an access with tag 1 the compare ended the
acknowledge and busy at once, and the idle DSP side then took the old
request again, with its address and data still held. The reset of the
clk_reg side under ``test_mode`` changes the tag in the same way. The
compare also read ``request_tag`` in the logic of two clk_q flops without
a synchronizer, so busy could resolve high while the acknowledge cleared,
which would leave the port waiting for an ``access_done`` that never
comes.

The request now comes on one of two levels chosen by the tag, like the
acknowledge, each through its own two-flop synchronizer. The clk_q side
takes the tag from the level that it sees and ends an access only once
that level is seen low, so every clk_q decision rests on synchronized
levels and a cleared request is never seen again after its acknowledge
ends. An access taken again after a short ``rst_n`` still answers on its
own level and never completes a later one. ``request_tag`` no longer
crosses, and the crossing list now says that the held address, data and
direction are read only on the clk_q edge that takes a synchronized
level.

3 Bench
=======

The run reset_cut_read of the top bench reproduces the case, and runs in
sign-off's extra bench. Lane 3 is locked and slips at every pilot. A
SLIP_CNT read is raised from a port idle for more than ten clk_reg
cycles, after an ID read in half the trials so that the cut read carries
either tag. ``rst_reg_n`` is sampled low on one of the two clk_reg edges
between the DSP side's acknowledge and ``reg_ack``, for 4 to 6 cycles, and
the repeated read must return every slip since the cut read was
performed. The window and the slip phase are fitted from quiet reads at
each clk_reg period. ``make port-cases-release-1.4`` runs it on the RTL of
commit 4abe7a5, where it must fail. The following table gives the failed
trials of 40 at each period.

=========  =========  =========
clk_reg    1.4        1.5
=========  =========  =========
10 ns      7          0
14 ns      13         0
19 ns      11         0
27 ns      14         0
40 ns      18         0
=========  =========  =========

The first failing line on release 1.4 reads ``trial 15, clk_reg 10 ns:
lane 3 SLIP_CNT read 3 after rst_reg_n on clk_reg edge 2 after the
acknowledge, 4 or 5 expected``. Every failure carries tag 1, as in the
case. reset_retake, the short-``rst_n`` case of release 1.3, passes on
release 1.5, as do the other port cases and the design's twelve runs.

The run is weaker than the case in four ways. A lost slip shows only when
a slip falls 2 to 5 clk_q edges after the perform, which about half the
trials have. A reset sampled on the edge that raises ``reg_ack``, a reset
before the acknowledge, LOCK_CNT and a CLEAR write taken twice are not
tried. The repeated read's accepting edge is inferred from ``reg_ack``,
and only seed 1 was run.

4 Layout Runs
=============

The lane was not built again: its sources and views are those of release
1.4. The following table gives the top's runs. Setup and hold are the
partial sign-offs', and flat hold and crossing pairs come from
``make checks``.

=======  ===================================  =========  ========  =========  ============
Run      Change                               Setup SS   Hold FF   Flat hold  Worst check
=======  ===================================  =========  ========  =========  ============
top-r26  the mend, flow of release 1.4        +104.0 ps  +12.7 ps  +2.8 ps    clock slew
                                                                              60.06 ps at TT
top-r27  lane taps under the lanes            +121.9 ps  +13.8 ps  +9.5 ps    pairs 101.2 ps
top-r28  taps left out of length matching     n/a        n/a       n/a        lane 0 tap
                                                                              5.5 ps late
top-r29  generator feed from its own buffer   +101.9 ps  +12.2 ps  +5.0 ps    pairs 94.6 ps
=======  ===================================  =========  ========  =========  ============

Top-r26 failed sign-off's clock slew check (top-p6): lane 2's divider
read 60.06 ps at TT against 60. Each lane's tap buffer stood on the
strip's branch line and was pushed out of the lane's clock window, 7 um
east of the lane pin, and its net ran about 12 um of M5 and 6 um of M6,
with a via stack at every pin, to the divider and the lane pin. The
register port's three new flops had moved the placement, and the same
nets read 46 to 54 ps in release 1.4.

In top-r27 the tap buffer and the clock cell's leaf buffer join the lane's
clock window, 3 um below the lane pin, and the cell's delay line joins
the window too. The clock slew fell to 53.2 ps (top-p7, the top clock
cell's divider), but the flat checks failed on crossing pairs: lane 7 at
100.6 ps and the top's clk_q at 101.2 ps, against 100. The tap nets were
still matched in length within their level, so the router wound each
into the length of the longest: lane 4's tap, 9 by 4.5 um, ran 69 um of
M5 and M6 with 2.4 kOhm, and its lane pin read 48 ps of slew at SS.

Top-r28 left the taps out of length matching, and they routed in 7 to
15 um. The flow's estimates then showed lane 0's clk_core pin 5.5 ps
after the others, because the generator's feed, about 115 um of wire,
hung on lane 0's tap. Its partial sign-off was stopped. Top-r29 starts
the feed with a buffer beside lane 0's tap, and the spread fell to
1.7 ps.

Top-r29 passed the logic, timing and layout groups (top-p10, top-p11)
and every project check. Its worst setup path at SS runs from the top
clock cell's ``rst_q_n`` to a configuration register in clk_q, as in
release 1.4. Flat hold reads +5.0 ps at FF on a lane's input gearbox,
where the lane alone reads more.

5 Sign-off
==========

Partial runs of the top's groups on top-r29 (top-p10 logic and timing,
top-p11 layout, top-p12 function) passed and gave the figures of
runs/signoff.csv. The release run of commit b0ea927 from a clean checkout
then passed at both levels (lane-s14 and top-s9, *Release Runs*, section
11), with the same DEF files as lane-r6 and top-r29. The following table
compares the main figures with release 1.4.

===================================  ===========  ===========
Figure                               1.4          1.5
===================================  ===========  ===========
Top setup at SS (sign-off)           +30.6 ps     +101.9 ps
Top hold at FF (sign-off)            +14.5 ps     +12.2 ps
Flat setup at SS, hold at FF         +9.5, +7.4   +11.2, +5.0
Top ``cell_area_um2``                3,516.2      3,241.6
Block ``power_mw``                   72.614       72.534
Top IR drop, VDD and VSS             1.30, 1.15%  1.86, 1.90%
Clock-pin slew at TT                 55.5 ps      53.7 ps
Skew at SS, clk_core and clk_h       65.1, 96.6   63.9, 66.9
Crossing pairs, lanes and top        97.5, 93.3   94.6, 89.7
Top mutants caught (all, control)    29, 19       29, 19
===================================  ===========  ===========

The top's IR drop rose to 1.86% and 1.90%, 0.10% inside the limit, at a
clk_h tree buffer with 40 loads that the tree builder placed at the west
end of a row segment beside lane 5's delay buffer. The partial run
top-p11, which counts no lane power, read 1.80% at the same buffer.
Nothing else of the release run was nearer a limit than in release 1.4.

6 Not Checked
=============

No gate-level run cuts an access with ``rst_reg_n``, and the metastable
case, busy resolving high while the acknowledge clears, was found by
reading the RTL and was not simulated. The bench's limits are listed in
section 3.
