.. ===========================================================================
.. port_faults.rst : runs of release 1.4, the port faults of 1.3
.. ===========================================================================

=====================================
Release 1.4 Runs
=====================================

1 Starting Point
================

A simulation of release 1.3 (commit 29db94b) at its ports found four
faults that need RTL changes. Release 1.4 mends them in the sources and
builds both levels again in the outline, pins and macro places of release
1.3, with two new pins. The lane's RTL did not change. Every run here used
THREADS=8 on one machine, on which the lane took about 5 minutes to GDS and
the top about 7.

2 Faults and Mends
==================

2.1 A lane at the reference's read phase
----------------------------------------

The delay buffer marked a word written on the clk_h edge that reads its
own address as invalid (``out_valid && !collision``) and set the lane's
out-of-range bit. A lane whose frame phase puts every write on that edge
locked normally but never raised ``fec_valid``: one write phase in 128 for
each frame-start parity. The memory model returns the old word on such a
read, which is the delay of 128 clk_h cycles that the specification
allows, so the valid map now does the same and keeps the bit. The
out-of-range status had no other cause and is removed.

2.2 An acknowledge that answers the wrong access
------------------------------------------------

After a minimum ``rst_n`` that cut a read, the clk_q side took the read
again from its synchronizer, which still held the request. Its
acknowledge reached clk_reg after the master had started the next access,
whose ``accept`` saw no busy level yet, and completed that access with the
re-taken read's data. Each access now carries a tag that alternates, the
DSP side acknowledges on one of two levels chosen by the tag, and the
clk_reg side completes only on its own tag's level. An acknowledge also
ends when a request of the other tag stands, so a long re-taken PILOT read
cannot hold up the next access.

2.3 The clk_reg side across a scan exit and at power-up
-------------------------------------------------------

Every clk_reg flop of the register port was reset by ``rst_reg_n`` alone,
so a request or acknowledge left by shift survived the exit and the DSP
side performed it. Under ``test_mode`` every clk_reg edge with ``scan_en``
low now loads the reset state, and exit step 6 gives ``clk_reg`` at least
one edge. At power-up the clk_reg side cannot be reset without its clock,
so the specification states the order instead: ``rst_reg_n`` with
``clk_reg`` running before ``rst_n`` is released.

2.4 No divided-clock phase at the boundary
------------------------------------------

``phase_q`` (south edge) and ``phase_h`` (north edge) are copies of clk_q
and clk_h, launched by clk_core registers in the clock generator one stage
from the sequencer, like ``sync_phase``. A neighbour samples them on its
clk_core to find the divided edges. They are clk_core outputs with a
budget of 0.0 to 0.4 ns, since a divided-clock output with the 0.9 ns or
1.6 ns budget of the data ports cannot be resolved to one clk_core cycle.
The bench found them holding a functional value on the first edge under
``test_mode``, and they now clear on that edge.

3 Bench
=======

Four runs of the top bench check the cases, run by sign-off as an extra
bench, since the design's list holds the twelve runs that sign-off allows.
``make port-cases-release-1.3`` runs them on the RTL of commit 29db94b,
where each must fail. The following table gives the first failing line of
each on release 1.3. All four pass on the RTL of release 1.4 in the
event-driven simulator and in Verilator.

==============  ===========================================================
Run             Release 1.3
==============  ===========================================================
frame_phase     ``fec: cycle 708 lane 4: model word of slot 506 never
                delivered`` (lanes 4 and 5 meet the read)
reset_retake    ``clk_reg 12 ns, rst_n 47 edges after the raise: LOCK_CNT
                read 00000008 after the COMB_CTRL read, 00000000
                expected`` (fails from 12 to 16 ns)
scan_exit_port  ``reg_ack 1 with reg_req 0 after the scan exit left a write
                pending``
divided_phase   the bench does not build: ``scrx has no port phase_q``
==============  ===========================================================

The function check of the top's working build (top-p5) passed with the
bars met, but its draw left mutant 0 alive: bit 0 of the valid-map write
in group 1 of lane 1's buffer inverted. That entry then holds the wrong
value for an odd delay under 16 clk_h cycles, and lane 1 runs at a delay
of 2 in frame_phase. A fifth run, frame_phase_late, places every lane one
clk_h cycle later, so that each lane's delay takes the other parity (lane
1 at 1). On a copy of the RTL with that entry inverted in every lane,
frame_phase failed on lanes 2 and 3 only and frame_phase_late on lanes 0
and 1.

The runs are weaker than the cases in three ways. reset_retake depends on
the bench's fixed clock alignment: on release 1.3 it fails from 12 to
16 ns but not at 11 ns, where the case was first seen, and never at 10 ns,
and the counters are 0, so it shows a wrong register but not a lost count.
scan_exit_port sets up the clk_reg side through the ports, since sign-off
refuses a bench that reaches inside the design; its done-state pattern
fails on release 1.3 only with ``reg_req`` held through the exit, and its
power-up case confirms the specified order, which release 1.3 also
passes. No gate-level run shifts such a state into chain 265. frame_phase
finds the meeting lanes from the reference at run time, and fails with its
own message if the lanes' pipeline moves by more than about two clk_h
cycles.

4 Layout Runs
=============

Run lane-r6 built the lane from the unchanged sources. Its sign-off
figures equal those of lane-r5 (setup +19.6 ps, hold +8.9 ps, cell area
3,987.1 um2). The following table gives the top's runs. Timing is the
flow's ECO judgement on sign-off's extraction, and flat hold comes from
``make checks``.

=======  =======================================  =========  ========  ==========
Run      Change                                   Setup SS   Hold FF   Flat hold
=======  =======================================  =========  ========  ==========
top-r23  the four mends, phase ports at 40 ps of  +130.5 ps  +14.9 ps  -0.3 ps
         extra output hold
top-r24  phase ports at 80 ps, ECO stage only     +130.5 ps  +14.9 ps  +8.5 ps
top-r25  phase ports clear under ``test_mode``    +30.6 ps   +14.5 ps  +7.4 ps
=======  =======================================  =========  ========  ==========

In top-r23 flat timing read ``phase_q`` at -0.3 ps of hold in both modes
at FF. Flat timing counts a port from the mean over the lanes' registers
too, and the generator's leaf, which launches both phase ports, arrives
about 45 ps before that mean at FF. The ECO now pads clk_core outputs by
80 ps like clk_q's. Synthesis of the final RTL placed the top
differently: in top-r25 the worst setup path at SS runs from the top
clock cell's ``rst_q_n`` to a configuration register in clk_q (+32.9 ps
in the flow's report), where top-r24 had +130.5 ps. The phase ports' own
setup is +187.2 ps at SS in top-r25.

5 Sign-off
==========

Two whole sign-offs of lane-r6 in the working build did not finish as
runs of record. Lane-s11 ran while the bench was being edited and failed
on its function checks, since the bench did not build; its layout and
timing groups passed. Lane-s12 ran beside two partial runs of the top, and
its coverage build ran out of memory (``cc1plus`` killed); it was stopped.
Partial runs of the top's groups (top-p3 logic and timing, top-p4 layout,
top-p5 function) passed and gave the figures of runs/signoff.csv.

The release run of commit 4abe7a5 from a clean checkout then passed at
both levels (lane-s13 and top-s8, *Release Runs*, section 10), with the
same DEF files as lane-r6 and top-r25. The following table compares the
main figures with release 1.3.

===================================  ===========  ===========
Figure                               1.3          1.4
===================================  ===========  ===========
Top setup at SS (sign-off)           +40.1 ps     +30.6 ps
Top hold at FF (sign-off)            +13.9 ps     +14.5 ps
Flat setup at SS, hold at FF         +8.7, +8.5   +9.5, +7.4
Top ``cell_area_um2``                3,594.6      3,516.2
Block ``power_mw``                   72.626       72.614
Top IR drop, VDD and VSS             1.70, 1.19%  1.30, 1.15%
Skew at SS, clk_core and clk_h       80.8, 78.4   65.1, 96.6
Crossing pairs, lanes and top        98.3, 92.1   97.5, 93.3
Top mutants caught (all, control)    29, 18       29, 19
===================================  ===========  ===========

clk_h skew rose to 96.6 ps, 3.4 ps inside the limit, between lane 5's
delay buffer write clock and a valid-map register of lane 3; synthesis of
the changed RTL moved the top's placement, and the flow does not aim this
skew. Nothing else of the release run was near a limit that release 1.3
was not.

6 Not Checked
=============

No gate-level run shifts a pending request into chain 265 and leaves
shift, and under ``test_mode`` capture loads the clk_reg side's reset
state, so capture tests none of its logic. Power-up with ``rst_n``
released before ``rst_reg_n`` is not safe, and only the specification's
order of the resets guards it. The phase outputs were timed and simulated
at the block's ports; no neighbour model aligns its divider to them.
