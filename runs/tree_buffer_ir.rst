.. ===========================================================================
.. tree_buffer_ir.rst : runs of release 1.6, tree buffers beside the memories
.. ===========================================================================

=====================================
Release 1.6 Runs
=====================================

1 Starting Point
================

Release 1.5 (commit b0ea927) passed sign-off with the top's static IR
drop at 1.86% on VDD and 1.90% on VSS, 0.10% inside the limit of 2%
(top-s9). Release 1.4 had read 1.30% and 1.15%. Release 1.6 changes only
the top's post-tree hook, and builds the top again from its clock tree
stage in the same outline, pins and macro places. The RTL, the lane and
the constraints are those of release 1.5.

2 Cause
=======

The worst point of top-s9 was ``clkbuf_1_1_0_clock_top_h``, a BUFx16f of
the clk_h tree with 40 loads, at the west end of a row segment beside lane
5's delay buffer. Along that row the drop fell from 13.0 mV at the buffer
to about 5.5 mV 10 um further east, so the current reached the buffer
through a few um of M1 and M2 rail from one end. The other upper buffers
of the same tree, ``clkbuf_0`` and ``clkbuf_1_0_0``, stood at the same
place beside the delay buffers of lanes 3 and 1.

The tree builder places an upper buffer where its loads centre, which in
the north band is often over a memory. The alignment regions fill the
band between the memories but for a column of about 1.5 um at each
memory's east side, and a tree buffer joins no region, so legalizing left
each of them in that column. The whole sign-off of run top-r21 (top-s6)
had failed at 2.03% on the same buffer, beside the same memory (*Release
1.3 Runs*).

3 Mend and Runs
===============

In the post-tree hook every upper tree buffer of BUFx12f or more that
stands within 10.8 um, two M5 strap pitches, of a memory's side moves to
10.8 um clear of it, and joins the region that it then stands in, before
the hook's detailed placement. The following table gives the runs on the
lane of release 1.5. IR drop is the partial sign-off's, which counts no
lane power and reads about 0.1% lower than a whole run.

=======  ===========================  =========  ========  ==========  ===========
Run      Change                       Setup SS   Hold FF   Flat hold   IR VDD, VSS
=======  ===========================  =========  ========  ==========  ===========
top-r29  release 1.5                  +101.9 ps  +12.2 ps  +5.0 ps     1.80, 1.80%
top-r30  buffers moved                +145.5 ps  +12.6 ps  +3.6 ps     1.79, 1.79%
top-r31  buffers moved, in regions    +157.3 ps  +12.8 ps  +5.0 ps     1.22, 1.07%
=======  ===========================  =========  ========  ==========  ===========

In top-r30 the hook moved the buffers, but the legalizer put each one back
beside its memory, since the new places lay inside alignment regions of
which the buffers were no members. In top-r31 the three upper buffers of
the clk_h tree stand 9.5 to 9.6 um further from the memories, and the
worst drop is back at lane 3's delay buffer, as in release 1.4.

Top-r31 passed the logic, timing and layout groups (top-p16, top-p15) and
every project check. Its clk_h skew is 72.7 ps at SS (66.9 ps in
release 1.5), inside the aim of 75 ps, and its crossing pairs reach
94.5 ps in the lanes and 92.1 ps at the top. The function group was not
run on the working build, since the RTL and bench are those of top-p12;
the release run ran it.

4 Sign-off
==========

The release run of commit be5f466 from a clean checkout passed at both
levels (lane-s15 and top-s10, *Release Runs*, section 12), with the same
DEF files as lane-r6 and top-r31. The following table compares the main
figures with release 1.5.

===================================  ===========  ===========
Figure                               1.5          1.6
===================================  ===========  ===========
Top IR drop, VDD and VSS             1.86, 1.90%  1.30, 1.16%
Top setup at SS (sign-off)           +101.9 ps    +157.3 ps
Top hold at FF (sign-off)            +12.2 ps     +12.8 ps
Flat setup at SS, hold at FF         +11.2, +5.0  +11.8, +5.0
Top ``cell_area_um2``                3,241.6      3,278.0
Block ``power_mw``                   72.534       72.555
Clock-pin slew at TT                 53.7 ps      54.6 ps
Skew at SS, clk_core and clk_h       63.9, 66.9   63.9, 72.7
Crossing pairs, lanes and top        94.6, 89.7   94.5, 92.1
Top mutants caught (all, control)    29, 19       29, 19
===================================  ===========  ===========

The worst drop is back at the delay buffers of lanes 3 and 4, where
release 1.4 read 1.30% and 1.15%. Against release 1.5 the top's cells grew
by 36.4 um2 and its wire by about 3,700 um, and clk_h skew rose by
5.8 ps, 2.3 ps inside its aim of 75 ps.

5 Not Checked
=============

The move keeps only the upper tree buffers off the memories' sides. Leaf
buffers and the memories' own clock drivers still stand beside them, and
no rule bounds the drop of a row end. The clearance of 10.8 um was chosen
from the drop profile of one row and was not varied.
