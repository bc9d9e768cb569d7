.. ===========================================================================
.. top_closure.rst : the top's closure after the first full pass
.. ===========================================================================

=====================================
Top Closure
=====================================

1 Runs
======

The first full pass left the top with three pins over the slew limit at
sign-off (run top-s1) and with margins that rested on one measurement
(runs/top_signoff.rst). The following runs took the top from that layout
to a clean sign-off of timing and limits. Each rebuilt what its change
touched and was judged by the flow's final report, the sign-off command's
timing and electrical checks (``--only slack,electrical``) and the
project's own checks (``make checks CHECK_STAGE=final``). Runs top-r7 to
top-r10 use the lane of run lane-r2, which holds the acquisition fix
(runs/acquisition.rst), except top-r7, which used the lane of lane-s2.

=======  ========  ======================================  ==================================
Run      Commit    Change                                  Result
=======  ========  ======================================  ==================================
top-r7   working   hold margins 20 ps after the tree and   30,675 standard cells against
         tree      15 ps after routing, trunk's last leg   47,903; top flow 10 minutes
                   north of the branches                   against 30, but hold -2.5 ps at
                                                           FF on fe_data and 7 pins over
                                                           the slew limit
top-r8   46e30b2   scan repeaters every 75 um, one line    sign-off setup +40.8 ps and no pin
                   a branch level, ECO on the router's     over a limit, but hold -5.3 ps at
                   own extraction                          FF at the lane clock cells
top-r9   working   ECO judged on sign-off's extraction     sign-off timing and limits pass,
         tree                                              and checks on the same extraction
                                                           show a top crossing pair at
                                                           106.5 ps
top-r10  0d8c2f8   generator leaf 25 ps later              sign-off setup +99.7 ps, hold
                                                           +11.6 ps, but clk_core insertion
                                                           608.6 ps against 595 ps
top-r11  working   root buffer in the generator's region   insertion 571.3 ps and flat hold
         tree                                              -0.6 ps at lane 0's ki_shift
                                                           register
top-r12  22ba25e   ECO hold margin 12 ps                   sign-off timing and limits and
                                                           every project check pass
=======  ========  ======================================  ==================================

Run top-r7 ran on a working tree between commits a69bf7f and 4c144ae,
with a general wire-length repair that 4c144ae left out, since the lane
scan nets that it aimed at are held from repair. Run top-r9 ran on the
tree of commit 0d8c2f8 without its change to the generator's leaf, and
top-r11 on the tree of commit 22ba25e with the ECO's earlier hold margin
of 5 ps. The
layout of top-r12 is the one that the release run rebuilds from a clean
checkout (runs/release.rst).

2 Correlation
=============

2.1 Parasitics and slack
------------------------

The flow's final extraction of top-r6 and sign-off's SS extraction of the
same layout were compared net by net (51,882 nets), and a few paths were
timed with each. The following table gives the figures.

=========================================  ============  ============
Figure                                     Flow          Sign-off
=========================================  ============  ============
Net resistance, median ratio to the flow   1             1.017
Net capacitance, median ratio              1             0.878
Slew at net10537_repeater_0/A, SS          474.5 ps      427 ps
Setup, worst path, SS                      +3.2 ps       +22.9 ps
Hold, worst path, FF                       +20.0 ps      +19.4 ps
=========================================  ============  ============

Both read the lane scan net over the slew limit. The slew was not missed
by the extraction but left by the repair: the lane scan nets are held from
the flow's repair (flow/top/scan_stitch.tcl), and their repeaters stood
up to 152 um apart on M2 to M4, at 36 to 46 ohm/um. The same nets read
8,455 ohm in the flow and 8,615 ohm in sign-off.

On top-r8 the two extractions parted on the clk_core trunk at FF. The
following lines give the stages of the capture clock of the path from the
sequencer to lane 1's clock cell, first with the flow's SPEF and then with
sign-off's, both timed by the same timer.

::

    flow       34.0   88.0 ^ clock_trunk_2_buffer/Y
               30.5  118.5 ^ clock_trunk_3_buffer/Y
               37.6  156.1 ^ clock_branch_west_1_buffer/Y
               20.0         slack (MET)
    sign-off   42.5   95.7 ^ clock_trunk_2_buffer/Y
               35.3  131.0 ^ clock_trunk_3_buffer/Y
               44.6  175.6 ^ clock_branch_west_1_buffer/Y
               -5.3         slack (VIOLATED)

The net totals agree within 3% of resistance, but sign-off's extraction
splits the 96 um trunk net into 7 resistors and 70 capacitors where the
flow's uses 27 and 163, and it reads 30% more coupling. The wide trunk
stages read up to 8.5 ps slower each, and the lane clock cells' capture
23 ps later. Setting the platform's cut resistances in the flow's
extraction changed nothing.

2.2 What the flow now judges
----------------------------

The flow's repair keeps its own extraction, with margins set from the
measured difference: 20 ps of hold after the tree, where the estimate read
within 10 ps of the extraction for endpoints within 90 ps (top-r6), and
15 ps after routing. The ECO stage (``make eco-top``) then extracts the
routed top as sign-off does (``scripts/extract_rc.tcl``: the platform's
rules and cut resistances), times it one corner and mode a session in six
sessions, and mends what would fail, with a hold margin of 5 ps. The final
checks read the same extraction of both levels, so that flat timing, the
clock report and the crossing report judge what sign-off judges.

3 Hold Margins and Cell Count
=============================

Run top-r6 repaired hold to 50 ps and then 20 ps after the tree, and to
80 ps and then 20 ps after routing. The pass at 80 ps put 10,293 buffers
into the routed top at its cap, the reroute overflowed, and 13,417 cells
were put back. Of its 21,446 hold buffers, 7,343 ended at the lanes'
fe_data pins, whose hold slack at FF then stood at 80 ps and more, and
they filled the south strip. With one pass at 20 ps after the tree and one
at 15 ps after routing, top-r7 held 4,953 hold buffers.

The following table gives the placed instances of the top by kind, from
the final DEF of each run, without fill and decap cells.

=============================  ========  ========  ========  ========
Kind                           top-r6    top-r7    top-r8    top-r12
=============================  ========  ========  ========  ========
Synthesized logic and flops    11,987    11,986    11,994    11,995
Hold buffers, flow repair      21,446    4,953     4,684     6,344
Hold buffers, ECO              0         0         0         7
Repair buffers                 10,091    9,354     8,703     9,923
Port buffers                   2,442     2,442     2,442     2,442
Lane scan repeaters            1,307     1,307     2,461     2,461
Repeaters, ECO                 0         0         2         0
Clock and test control trees   950       953       956       958
Scan port delay chains         200       200       200       200
Taps                           15,929    15,929    15,929    15,929
Macros                         17        17        17        17
Total                          64,369    47,141    47,388    50,276
=============================  ========  ========  ========  ========

The scan port delay chains are ten buffers ahead of each of the ten top
scan outputs and behind each of the ten top scan inputs (flow/top/
scan_stitch.tcl), 200 cells, not a chain on every scan port. The repair
buffers are the flow's setup and slew repair, most of them on the register
and reset nets that fan out to all eight lanes. Synthesis gave 11,575
cells for top-r6 and 11,600 for the later runs. The scan swap adds no
cell, since the scan flop replaces the flop.

4 Lane Scan Routes
==================

The lane scan nets are led from their port buffers east to the channel
west of lane 0, down the channel and along the south strip to their pins,
with repeaters at stated stops and the nets held from repair. At stops
150 um apart, as in top-r6 and top-r7, wires of up to 152 um between
repeaters read up to 474 ps of slew at SS. At 75 um (top-r8), with the
stop count rounded so that no wire exceeds 94 um, the lane scan repeaters
rose from 1,307 to 2,461 and no lane scan net was over a limit. The two
pins left over the slew limit in top-r8 were inputs of the test_mode
control tree, which the ECO buffered.

5 Trunk Branches
================

In top-r6 the trunk's last leg and all branch levels ran on the strip's
middle line, and the west branches detoured around the trunk and around
the next level's inner legs, which shared that line. Lanes 0 to 3
received clk_core about 20 ps after lanes 4 to 7. Top-r7 moved the
trunk's last leg 4.32 um north, and top-r8 put each branch level on a
line of its own, 2.16 um apart, with the branches of one level matched in
length to 2 um. The following table gives the arrival at each lane's
clk_core pin at SS, on the flow's extraction.

====  =======  =======  =======
Lane  top-r6   top-r7   top-r8
====  =======  =======  =======
0     364.8    327.7    332.7
1     365.1    330.9    333.4
2     364.1    329.2    327.0
3     363.3    331.0    327.9
4     344.8    317.9    321.7
5     345.3    319.3    323.7
6     341.1    314.0    316.6
7     342.1    314.7    318.7
====  =======  =======  =======

The split between the halves is gone, and the branches of each level
route within 2 um of one another (clock_branch_west_1 115.6 um,
clock_branch_east_1 114.0 um). A spread of 17 ps remains, as a slope of
2 to 5 ps a level from west to east: at each split the west buffer's
input arrives 1.5 to 3.2 ps after the east one's, from the legalized
buffer positions and the jogs into their pins. It is within the skew limit
and was not traced further.

6 Final Layout
==============

Run top-r12 is the layout of commit 22ba25e. Its ECO judged it in six
sessions on sign-off's extraction and added 7 delay buffers, after which
every session read hold of at least 13.0 ps and no pin over a limit. The
following table gives the figures of the project's own checks on it
(``make checks CHECK_STAGE=final``, both levels extracted as sign-off
extracts them). All 106 rules passed.

=========================================  ============  ============  =======
Figure                                     SS            FF            Limit
=========================================  ============  ============  =======
Flat setup, func, clk_core                 +21.5 ps      +232.5 ps     0
Flat hold, func and shift                  +31.5 ps      +3.5 ps       0
Insertion, clk_core                        571.3 ps      373.2 ps      595 ps
Insertion, clk_h and clk_q                 620.8, 618.7  394.6, 389.0  714 ps
Skew, clk_core, clk_h, clk_q               61.8, 76.3,   89.3, 54.0,   100 ps
                                           74.5 ps       62.3 ps
Top crossing pairs, clk_h and clk_q        78.6, 60.6    88.7, 65.0    100 ps
SLVT share, lane and top                   18.7%, 0%                   32%
=========================================  ============  ============  =======

The flat worst setup path at SS is the top's own path from the sequencer
to lane 7's clock cell, as the top alone reads it. The worst flat hold at
FF is at the output port ``fe_offset[18]``, and +10.0 ps among registers. Flat timing and the top
alone agree on the paths that they share. They part at the ports: the
constraints count each port from the mean arrival of its clock at the
top's own registers, and flat timing from the mean over the lanes'
registers as well, which is later, so a port's budget differs between the
two by the difference of those means. At lane inputs the top reads hold
through the lane's timing view, which the lane's flow wrote from its own
extraction, and flat timing read one lane input 6.2 ps lower (top-r11).
The ECO's margin of 12 ps covers that difference.

The block's placed instances, without fill and decap cells, are given in
the following table beside synthesis and the specification's estimate of
about 223,000 instances.

==========================  ============  ===============  ===============
Level                       Synthesized   Placed           Placed, no taps
==========================  ============  ===============  ===============
Lane (lane-r2), each        26,360        30,831           29,335
Eight lanes                 210,880       246,648          234,680
Top (top-r12)               11,600        50,268           34,339
Block                       222,480       296,916          269,019
==========================  ============  ===============  ===============

The top's placed count leaves out its eight lane instances and holds its
nine memories. Synthesis matches the estimate. Placement adds taps,
repair, hold and clock buffers and the lane scan repeaters, 33% in all
and 21% without taps.
