.. ===========================================================================
.. lane_signoff.rst : first whole sign-off of the lane
.. ===========================================================================

=====================================
Lane Sign-off, First Full Pass
=====================================

1 First Pass
============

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
arrive within 5 ps of clk_core at SS, as the block specification asks (SCRX
Receiver Block Specification, section 2.4). Utilization is 44.9% against
58%, because the outline was sized at TAPS 3. A trial run on the outline
fixed at RTL freeze (run lane-o58, core 44.01 x 161.46 um, SCRX Receiver
Block Specification, section 6.3) routed with no overflow and no violation,
at 57.5% utilization, setup +20.1 ps at SS, hold +8.7 ps at FF and a
clk_core tree of 223 ps at SS. The top's floorplan follows the lane's
outline, so the switch waits for the next full pass of both levels.

The lane's own trees are longer than the lane share of the clock budget,
with 240 ps for clk_core and 168 ps for the divided clocks at SS against 200
and 125 ps (SCRX Receiver Block Specification, section 7). Flat checks on
the first routed lane put the top's divider path at about 106 ps at SS and
56 ps at FF, against the 75 and 35 ps of source latency that the lane is
hardened with. Crossing pairs still lie within 40 to 49 ps.

2 Second Pass on the 58% Outline
================================

The lane of commit 5ee45a1 was built on the outline fixed at RTL freeze
(44.010 x 161.46 um core), with its domain resets timed from clk_core and
the divider delay measured on the routed top (Top Sign-off, First Full
Pass, sections 2.1 and 2.2), and signed off whole with ``--record`` (run
lane-s2, ``make signoff-lane``). The run ended in SIGNOFF PASS, with 26
checks passed and frozen, macros, antenna, rebuilt, levels, goals, faults
and record not applicable. The following table compares its main figures
with those of lane-s1.

==================================  ====================  ====================
Figure                              lane-s1               lane-s2
==================================  ====================  ====================
Setup slack, func, SS / TT / FF     +24.6 / +267.5 /      +21.3 / +267.3 /
                                    +388.5 ps             +388.0 ps
Hold slack, func, SS / TT / FF      +25.0 / +14.6 /       +23.3 / +13.9 /
                                    +8.0 ps               +9.7 ps
Setup slack, shift, SS              +6,769 ps             +6,629 ps
Clock arrival at SS, clk_core       240 ps                209 ps
Clock arrival at SS, clk_h / clk_q  245 / 242 ps          259 / 260 ps
Clock skew, port skew               6.5 ps, 3.6 ps        13.8 ps, 9.0 ps
Synthesized cells, registers        26,862, 2,926         26,425, 2,926
Cell area, utilization              4,063 um2, 44.9%      4,062 um2, 57.8%
Power at TT on the workload         6.08 mW               6.03 mW
Static IR drop                      0.27%                 0.21% (1.5 mV)
DRC, router violations              0, 0                  0, 0
Line and branch coverage            98.6%, 97.1%          98.6%, 97.1%
Mutant check                        pass                  pass, 96.7% of all,
                                                          85.0% of control
==================================  ====================  ====================

The clock arrivals include the divider delay that the constraints give as
source latency on clk_h and clk_q. clk_core now reaches the registers
about 50 ps ahead of the divided clocks, as the root delays intend, and the
lane's crossing pairs lie within 47 to 54 ps at SS in flat timing
(Crossing Report). The run's figures replace the lane's rows of
runs/signoff.csv.
