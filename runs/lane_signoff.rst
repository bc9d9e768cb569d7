.. ===========================================================================
.. lane_signoff.rst : first whole sign-off of the lane
.. ===========================================================================

=====================================
Lane Sign-off, First Full Pass
=====================================

The lane of commit 48f3c56 (RTL of 9a6d34c, TAPS 2) was taken from
synthesis to GDS and signed off whole (run lane-s1). Every check passed
but ``record``, which needs a row of runs/signoff.csv written by a run
with ``--record``. The following lines are from the run's report.

::

    PASS   bench        15 of 15       PASS   placement    4 of 4
    PASS   coverage     3 of 3         PASS   grid         7 of 7
    PASS   mutants      2 of 2         PASS   routing      6 of 6
    PASS   gatesim      20 of 20       PASS   power        5 of 5
    PASS   equiv        5 of 5         PASS   ir           2 of 2
    PASS   rtl          6 of 6         PASS   drc          3 of 3
    PASS   structure    6 of 6         PASS   lvs          7 of 7
    PASS   crossings    4 of 4         PASS   slack        30 of 30
    PASS   clocks       22 of 22       PASS   electrical   13 of 13
    ERROR  record       0 of 1

The main figures of the run are given in the following table.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack, func, SS / TT / FF     +24.6 / +267.5 / +388.5 ps
Hold slack, func, SS / TT / FF      +25.0 / +14.6 / +8.0 ps
Setup and hold slack, shift         +6,769 ps, +8.5 ps
Clock arrival at SS, clk_core       240 ps
Clock arrival at SS, clk_h / clk_q  245 / 242 ps
Clock skew, port skew               6.5 ps, 3.6 ps
Cells (logic), registers            26,862, 2,926
Cell area, utilization              4,063 um2, 44.9%
Power at TT on the workload         6.08 mW
Static IR drop                      0.27% (1.9 mV)
DRC, router violations              0, 0
Line and branch coverage            98.6%, 97.1%
==================================  ==================================

The first run of this pass failed ``grid``, because the filler cells were
added after the last supply connection (74,454 supply pins on no net),
and ``ir`` with it. The flow now connects supplies after fill. It also
failed two bench runs, which were being extended at the time, and
passed them once the bench of commit ae60b38 was in.

With the divider's source latency of the SDC included, clk_h and clk_q
arrive within 5 ps of clk_core at SS, as section 2.4 of the plan asks. Utilization is 44.9% against 58%,
because the outline was sized at TAPS 3. A trial run on the outline
fixed at RTL freeze (run lane-o58, core 44.01 x 161.46 um, doc/plan.rst
section 6.3) routed with no overflow and no violation, at 57.5%
utilization, setup +20.1 ps at SS, hold +8.7 ps at FF and a clk_core tree
of 223 ps at SS. The top's floorplan follows the lane's outline, so the
switch waits for the next full pass of both levels.

The lane's own trees are longer than the plan's lane share: 240 ps for
clk_core and 168 ps for the divided clocks at SS, against 200 and 125.
Flat checks on the first routed lane put the top's divider path at about
106 ps at SS and 56 ps at FF, against the 75 and 35 ps of source latency
that the lane is hardened with; crossing pairs still lie within 40 to
49 ps.
