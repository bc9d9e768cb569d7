.. ===========================================================================
.. eco1_skew.rst : clk_core skew at the fast corner of the top
.. ===========================================================================

=====================================
clk_core Skew at the Fast Corner
=====================================

1 Finding
=========

The project's clock report on the routed top of run top-r12 (release 1.0),
with both levels extracted as sign-off extracts them, reads a clk_core skew of
61.8 ps at SS and 89.3 ps at FF. At both corners the earliest sink is a
register of the reset sequencer and the latest is in lane 1.

::

    PASS skew clk_core ss: 61.8 ps over 14261 clock pins (0 of memories),
      earliest 509.6 ps at u_clock_generator.u_sequencer.hold_count[0]$_SDFFE_PP0P_/CLK,
      latest 571.3 ps at g_lane[1].u_lane/u_block_estimator.u_freq_cordic.y[1]$_DFFE_PP_/CLK
    PASS skew clk_core ff: 89.3 ps over 14261 clock pins (0 of memories),
      earliest 284.0 ps at u_clock_generator.u_sequencer.hold_count[0]$_SDFFE_PP0P_/CLK,
      latest 373.2 ps at g_lane[1].u_lane/u_equalizer.partial_i[45]$_SDFF_PP0_/CLK

The following table gives the clk_core register clock pins by the leaf
that drives them, with their late arrivals in ps.

==============================  =====  ===============  ===============
Leaf                            Pins   SS               FF
==============================  =====  ===============  ===============
Generator registers             13     509.6 to 511.5   284.0 to 286.2
Lane clock cells, 8 leaves      48     530.9 to 554.4   332.0 to 350.4
Lane registers, 8 lanes         14200  544.1 to 571.3   349.7 to 373.2
==============================  =====  ===============  ===============

The generator's leaf stands alone at the early end. The lane clock cells'
leaves come next, so a change to the generator's leaf alone can bring the
FF skew down to 41.2 ps at best (lane 6's clock cell at 332.0 ps).

2 Cause
=======

The two ends part at the output of ``clock_root_buffer``. The generator's
leaf then runs through its own BUFx4f and the 24 BUFx4f delay buffers that
the clock balance step put in front of it, all within a few um of the
root, so 13.8 ps of its 509.6 ps at SS is wire. Lane 1 is reached through
three trunk stages of BUFx16f about 100 um apart and three branch levels
on M5 and M6, and then the lane's own tree, so 130.2 ps of its 571.3 ps is
wire. One extraction serves both corners, so the wire delay is the same at
FF (129.0 and 14.5 ps), while the LVT cells on both paths take 0.44 to
0.59 of their SS delay at FF, most of them 0.55.

At SS the lane path carries 116.4 ps more wire and the generator's path
54.9 ps more cell delay, which leaves 61.7 ps. At FF the wire difference
stays (114.5 ps) but the cell difference falls to 27.6 ps, which leaves
87.1 ps for the same pair of pins. The lane path arrives at FF after 0.65
of its SS insertion, the generator's leaf after 0.56.

3 Paths
=======

Delays are in ps, late arrivals with 5% OCV, from the same timing
sessions as the clock report. Wire is the delay from the driver's output
to the next cell's input. The following table gives the early end, the
sequencer's ``hold_count[0]``, which is the earliest pin at both corners.

====================================  ==========  =======  =======  =======  =======  =======  =======
Stage                                 Cell        Wire SS  Cell SS  At SS    Wire FF  Cell FF  At FF
====================================  ==========  =======  =======  =======  =======  =======  =======
clk_core port                                     0.0      5.1      5.1      0.0      2.6      2.6
clock_root_buffer                     BUFx6f LVT  0.1      29.4     34.6     0.2      13.0     15.8
clock_generator_registers_buffer      BUFx4f LVT  2.6      26.9     64.1     2.7      13.5     31.9
clock_generator_registers_delay14308  BUFx4f LVT  0.1      17.9     82.1     0.1      10.0     42.0
clock_generator_registers_delay14309  BUFx4f LVT  0.1      17.4     99.6     0.1      9.8      51.8
clock_generator_registers_delay14310  BUFx4f LVT  0.1      17.5     117.2    0.1      9.8      61.8
clock_generator_registers_delay14311  BUFx4f LVT  0.1      17.5     134.8    0.1      9.8      71.7
clock_generator_registers_delay14312  BUFx4f LVT  0.1      17.4     152.3    0.1      9.8      81.7
clock_generator_registers_delay14313  BUFx4f LVT  0.1      17.6     169.9    0.1      9.9      91.6
clock_generator_registers_delay14314  BUFx4f LVT  0.1      17.5     187.6    0.2      9.8      101.6
clock_generator_registers_delay14315  BUFx4f LVT  0.1      17.6     205.2    0.1      9.9      111.5
clock_generator_registers_delay14316  BUFx4f LVT  0.2      17.5     222.8    0.2      9.8      121.5
clock_generator_registers_delay14317  BUFx4f LVT  0.1      17.5     240.4    0.1      9.8      131.4
clock_generator_registers_delay14318  BUFx4f LVT  0.2      17.6     258.2    0.2      9.9      141.5
clock_generator_registers_delay14319  BUFx4f LVT  0.1      17.5     275.8    0.2      9.8      151.5
clock_generator_registers_delay14320  BUFx4f LVT  0.1      17.5     293.5    0.1      9.9      161.5
clock_generator_registers_delay14321  BUFx4f LVT  0.1      17.4     311.0    0.1      9.8      171.4
clock_generator_registers_delay14322  BUFx4f LVT  0.1      17.3     328.4    0.1      9.8      181.2
clock_generator_registers_delay14323  BUFx4f LVT  0.1      17.7     346.1    0.1      9.9      191.2
clock_generator_registers_delay14324  BUFx4f LVT  0.2      17.5     363.9    0.3      9.9      201.3
clock_generator_registers_delay14325  BUFx4f LVT  0.1      17.3     381.2    0.1      9.7      211.1
clock_generator_registers_delay14326  BUFx4f LVT  0.1      17.6     398.9    0.1      9.9      221.1
clock_generator_registers_delay14327  BUFx4f LVT  0.1      17.6     416.6    0.1      9.9      231.1
clock_generator_registers_delay14328  BUFx4f LVT  0.1      17.7     434.4    0.1      9.9      241.2
clock_generator_registers_delay14329  BUFx4f LVT  0.2      17.7     452.2    0.2      9.9      251.3
clock_generator_registers_delay14330  BUFx4f LVT  0.1      17.7     470.1    0.2      9.9      261.3
clock_generator_registers_delay14331  BUFx4f LVT  0.2      31.1     501.4    0.2      14.1     275.6
register clock pin                                8.2               509.6    8.3               284.0
====================================  ==========  =======  =======  =======  =======  =======  =======

The following table gives the late end at SS, ``u_freq_cordic.y[1]`` of
lane 1 (``lane 1`` stands for ``g_lane[1].u_lane/``). It arrives at
371.1 ps at FF.

====================================  ===========  =======  =======  =======  =======  =======  =======
Stage                                 Cell         Wire SS  Cell SS  At SS    Wire FF  Cell FF  At FF
====================================  ===========  =======  =======  =======  =======  =======  =======
clk_core port                                      0.0      5.1      5.1      0.0      2.6      2.6
clock_root_buffer                     BUFx6f LVT   0.1      29.4     34.6     0.2      13.0     15.8
clock_trunk_1_buffer                  BUFx16f LVT  18.3     36.6     89.5     18.2     20.0     54.0
clock_trunk_2_buffer                  BUFx16f LVT  18.6     34.2     142.3    18.2     19.7     91.9
clock_trunk_3_buffer                  BUFx16f LVT  21.0     39.5     202.7    20.4     21.7     134.0
clock_branch_west_1_buffer            BUFx16f LVT  24.3     41.1     268.2    23.5     22.5     180.0
clock_branch_west_west_1_buffer       BUFx16f LVT  11.1     33.7     313.0    10.9     19.1     209.9
clock_branch_west_west_east_1_buffer  BUFx16f LVT  6.0      27.3     346.3    5.9      16.1     231.8
lane 1 clk_core_root_delay_11820      BUFx6f LVT   3.6      18.5     368.3    3.6      10.9     246.3
lane 1 clk_core_root_delay_01819      BUFx4 LVT    0.1      28.4     396.8    0.1      16.3     262.7
lane 1 clkbuf_0_clk_core              BUFx12f LVT  0.7      21.3     418.8    0.9      11.6     275.2
lane 1 clkbuf_1_0_0_clk_core          BUFx12f LVT  13.1     29.3     461.3    13.1     16.7     305.0
lane 1 clkbuf_2_0_0_clk_core          BUFx12f LVT  4.2      27.4     492.9    4.2      15.2     324.5
lane 1 clkbuf_3_1__f_clk_core         BUFx12f LVT  2.0      33.4     528.4    2.2      17.9     344.6
lane 1 clkbuf_leaf_16_clk_core        BUFx6f LVT   5.1      35.9     569.3    5.4      18.9     368.9
register clock pin                                 2.0               571.3    2.2               371.1
====================================  ===========  =======  =======  =======  =======  =======  =======

The late end at FF, ``u_equalizer.partial_i[45]`` of lane 1, shares every
stage up to ``clkbuf_1_0_0_clk_core`` with it and ends as the following
table gives. It arrives at 568.6 ps at SS.

==============================  ===========  =======  =======  =======  =======  =======  =======
Stage                           Cell         Wire SS  Cell SS  At SS    Wire FF  Cell FF  At FF
==============================  ===========  =======  =======  =======  =======  =======  =======
lane 1 clkbuf_2_1_0_clk_core    BUFx12f LVT  5.9      25.2     492.4    5.8      14.3     325.1
lane 1 clkbuf_3_4__f_clk_core   BUFx12f LVT  2.1      30.3     524.8    2.2      15.3     342.6
lane 1 clkbuf_leaf_57_clk_core  BUFx12f LVT  9.6      31.8     566.2    10.3     17.7     370.6
register clock pin                           2.5               568.6    2.7               373.2
==============================  ===========  =======  =======  =======  =======  =======  =======

4 Balancing Like with Like
==========================

To scale as the lanes do, the generator's leaf would need about 115 ps of
its delay in wire in place of about six delay buffers. Unbuffered wire
grows with the square of its length (M4 at 20 ohm and 0.19 fF per um
gives about 20 ps for 100 um), so that takes a detour of 240 um or more,
or a tap at the end of the trunk and 270 um back to the west column. A tap
at the output of ``clock_trunk_1_buffer``, 99 um from the generator, only
takes in one trunk stage, which is itself two thirds cell delay. It was
estimated by hand at about 10 ps less FF skew, and it needs a small buffer
at the tap to keep the new wire's load off the trunk. Each of these needs
placement, routing and slew repair of new clock wire in the frozen tree,
and none was timed. The cause therefore does not allow like to be
balanced with like inside the ECO.

The lever that fits in the routed top is the threshold voltage. On this
leaf an SLVT buffer takes 0.61 (BUFx4f) to 0.64 (BUFx4) of its SS delay
at FF, against 0.56 for the LVT BUFx4f and 0.65 for the whole lane path.
In place of one LVT BUFx4f, a BUFx4f SLVT is 3.0 ps faster at SS and
0.9 ps at FF, and a BUFx4 SLVT 4.4 ps slower at SS and 4.1 ps at FF, so a mix of the two keeps the SS
arrival and makes the FF arrival later. RVT goes the wrong way (BUFx4f RVT
5.2 ps slower at SS, 1.7 ps at FF).

5 Threshold Swap, Timed and Not Applied
=======================================

The lever that fits in the routed top is the threshold voltage, and it
was timed but not applied. Of the leaf's 24 delay buffers
(``clock_generator_registers_delay14308`` to ``delay14331``), 9 would
become BUFx4_ASAP7_75t_SL and 13 BUFx4f_ASAP7_75t_SL, which keeps the SS
arrival and makes the FF arrival 24.9 ps later. The cells were swapped in
the flat timing sessions of the checks, on the release netlists and
sign-off's extraction, and the project's clock report and flat timing
were run on them.

The following table gives the figures of the checks before and after the
swap, in ps, for the functional mode.

=======================================  ===============  ===============  =====
Figure                                   Before           After            Limit
                                         (SS, FF)         (SS, FF)
=======================================  ===============  ===============  =====
Skew, clk_core                           61.8, 89.3       60.0, 64.3       100
Skew, clk_h                              76.3, 54.0       76.3, 54.0       100
Skew, clk_q                              74.5, 62.3       74.5, 62.3       100
Insertion, clk_core                      571.3, 373.2     571.3, 373.2     595
Insertion, clk_h                         620.8, 394.6     620.8, 394.6     714
Insertion, clk_q                         618.7, 389.0     618.7, 389.0     714
Earliest clk_core pin (hold_count[0])    509.6, 284.0     511.3, 308.9
Top crossing pairs, clk_h                78.6, 88.7       76.9, 63.7       100
Top crossing pairs, clk_q                60.6, 65.0       58.8, 40.0       100
Flat setup, clk_core                     +21.5, +232.5    +19.7, +256.9    0
Flat setup, clk_h                        +112.8, +467.8   +111.1, +442.9   0
Flat setup, clk_q                        +104.5, +425.1   +102.7, +400.1   0
Flat hold, clk_core                      +31.5, +10.0     +31.5, +10.0     0
Flat hold, clk_q                         +31.0, +3.5      +31.0, +3.5      0
=======================================  ===============  ===============  =====

The lanes' crossing pairs, every hold figure and every figure of the
shift mode are unchanged, and every rule of both scripts passes. Setup on
clk_h and clk_q falls where the generator's domain-reset registers
launch. The worst SS setup path is still the one from the sequencer to
lane 7's clock cell (``sync_phase[0]``), which loses 1.8 ps because the
generator now arrives 1.7 ps later at SS. With delay14330 made SLVT as
well, the SS skew reads 62.9 ps and the setup +22.7 ps, so the chosen mix
gives up 1.8 ps of setup to keep the SS skew from rising.

The swap is not made, for two reasons. It puts SLVT and LVT buffers in
one clock path, whose relative variation the sign-off's flat 5% derate
does not model, in a top whose plan keeps SLVT out. The 9 BUFx4 cells
also have other pins than the cells that they replace, so 18 clock nets
of the frozen tree would be routed again, against the ECO's goal of 760
rerouted nets with 737 already used. clk_core skew therefore stays at
89.3 ps at FF, within the 100 ps limit, and the top's clk_h crossing
pairs at 88.7 ps at FF. The swap stays available to a later ECO that has
the routing to spare.

6 Skew by Domain
================

ECO 1 adds no clock cell and moves none, so the tree of release 1.0 is
the tree of release 1.1. The following table gives the skew per domain
from the checks of both releases, in ps. clk_core is unchanged. The
earliest clk_h and clk_q pins, at the output alignment buffers and the
event counters, arrive 1.4 to 3.6 ps later on the ECO's extraction. The
ECO's new wires run beside those registers, and the cause was not traced
further.

=========  ===========  ===========  ===========  ===========
Domain     1.0 SS       1.0 FF       1.1 SS       1.1 FF
=========  ===========  ===========  ===========  ===========
clk_core   61.8         89.3         61.8         89.3
clk_h      76.3         54.0         74.7         52.6
clk_q      74.5         62.3         70.9         60.9
=========  ===========  ===========  ===========  ===========

7 Not Checked
=============

The swap was timed only. It was not placed, routed or extracted, so the 18
rerouted nets carry the parasitics of the release layout, and DRC, LVS,
the TT corner, the ECO's six timing sessions and sign-off were not run on
it.
