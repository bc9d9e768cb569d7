.. ===========================================================================
.. integration.rst : SCRX outline, supplies and bumps for chip integration
.. ===========================================================================

=====================================
SCRX Integration Notes
=====================================

1 Design
========

The top ``scrx`` is a hard block of 467.424 x 226.8 um that holds eight
copies of the lane partition ``scrx_lane``, one fakeram7_256x32 pilot memory
and eight fakeregfile_128x64 delay buffers. Signals route on M1 to M7. The
supplies VDD and VSS form a mesh on M8 and M9 and are fed from bumps above
the block. The chip PLL sits in the keep-out of 45 x 40 um with a 5 um halo
at the south-west corner, where the block has no cells and no signal wires.

2 Power Bumps
=============

Each rail is fed from its own staggered array of bumps on the vertical M9
straps of the block, as the following table gives. Coordinates are the bump
centres in um from the south-west corner of the block. Every bump is taken
as a 16 um pad that lands on one M9 strap of its rail.

=====  =====  ==========================================  ====================  =====
Rail   Layer  Columns (x)                                 Rows (y)              Bumps
=====  =====  ==========================================  ====================  =====
VDD    M9     8.064 + 43.2 i, i = 0..10, and 461.664      35 + 50 j, j = 0..3   48
VSS    M9     4.864, and 26.464 + 43.2 i, i = 0..10       10 + 50 j, j = 0..4   60
=====  =====  ==========================================  ====================  =====

Each rail's bumps are 43.2 um apart in x and 50 um apart in y, with one
more column at the edge that its array leaves open. The VSS array is offset
from the VDD array by half a pitch in x and 25 um in y. The static IR-drop
analysis feeds each bump at five points along its strap, 3 um apart. The
block's share of the static drop is 2% of the supply, and the lane's own
share of 1% comes on top of it.

3 Macro Power
=============

For IR analysis the memories draw the figures in the following table, and
each lane draws what its own workload gives.

===================  ======  ==========
Macro                Count   Power (mW)
===================  ======  ==========
fakeregfile_128x64   8       1.5 each
fakeram7_256x32      1       0.5
===================  ======  ==========
