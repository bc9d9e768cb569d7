.. ===========================================================================
.. lane_size.rst : first lane synthesis and the choice of TAPS
.. ===========================================================================

=====================================
Lane Size at First Synthesis
=====================================

The lane RTL of commit 1532466 was synthesized at the SS corner with LVT,
RVT and SLVT cells, once for each allowed equalizer length. The following
table gives the results.

====  ======  =========  ============================
TAPS  Cells   Registers  Clock met on the estimate
====  ======  =========  ============================
2     25,911  2,744      yes, 3 ps spare
3     31,009  3,122      yes, 3 ps spare
4     36,577  3,486      yes, 1 ps spare
====  ======  =========  ============================

The tap update holds the most cells (10,500 at TAPS 3), then the block
estimator (6,500 and 2,300 for its CORDIC) and the equalizer (5,200).
About 665 tap-update flops are pure delay, forced by the fixed start of
new taps at symbol 4(m+8).

The lane flow's own synthesis of the same RTL at TAPS 3, with registers
kept, gave 30,165 cells and 4,092 um2, and sized the outline (SCRX
Receiver Block Specification, section 6.3).

The choice of TAPS waits for the RTL with the crossing and estimator
fixes of the same day, which changes the count.
