.. ===========================================================================
.. bench.rst : first sign-off of the sources, with mutants
.. ===========================================================================

=====================================
Bench and Mutants, First Pass
=====================================

The testbench was written from the specification alone, with a model
that predicts every valid FEC word and every ``fe_offset`` step. Its nine
runs first passed together on the RTL of commit b264410, after the
lane's loop change of commit 9a6d34c. Before that, the lane did not
acquire with the specified loop (runs/frequency_estimate.rst).

The sign-off command's check of the sources (run bench-m1, with
``--only lock,design,bench,mutants``) gave the following figures.

=======================  ==============================  ===========
Check                    Result                          Bar
=======================  ==============================  ===========
bench                    13 of 13 items, 65 s            all
mutants, all modules     27 of 30 caught                 26 of 30
mutants, control logic   14 of 20 caught, 1 proved       14 of 20
                         equivalent, 1 set aside
=======================  ==============================  ===========

The workload run printed ``FIGURE symbols_per_cycle 8.000``, so the block
delivers 8 DP symbols per clk_core cycle, 9 GBd. The mutant check took
693 s with 6 cores. Nine mutants survived: a lane's kp_shift bit held at
0, a lane's clk_h reset register held at 1, four in the pilot-word fetch
(request spacing and stale-word detection), one in the sequence search
run test, one in the pilot index reset value and one in the CORDIC busy
flag.

The bench then gained checks for five of them (bench-m2, on the bench of
commit ae60b38): lane 4 runs a non-reset loop gain that the model
predicts, lane 3 runs its own full sequence search, LANE_STAT is checked
whole after reset, and a new run rewrites pilot words around the lanes'
fetches. The second mutant check caught 28 of 30 and 18 of 20 in 767 s
with 4 cores. Four survive, with the reasons below.

=========  ===========================================  ==================
Survivor   Change                                       Why no run sees it
=========  ===========================================  ==================
9, 102     a lane requests its second pilot word a few  only the lane's
           clk_q cycles early                           pilot_req shows it
24         lane 4's clk_h domain reset held off         the clk_h registers
                                                        are reloaded from
                                                        reset clk_core
                                                        registers within a
                                                        few edges
110        lane 2's phase CORDIC keeps iterating after  the angle held at
           it finishes                                  the end is not
                                                        observed to change
=========  ===========================================  ==================

The reasons for 24 and 110 rest on the runs tried, not on a proof.
Coverage of the RTL by all runs is 97.0% of lines and 96.2% of branches,
with no exclusions. No run raises ``test_mode`` or drives the arithmetic
into saturation, so those branches are not reached.

Other seeds of the bench's stimulus than the default fail in four of 54
combinations (slips seed 2, skew_lock seeds 3, 4 and 6, coarse_offset
seed 3). The cases traced were slow acquisition against the run's time
limit or the bench's pilot feeder falling behind, not a difference
between the model and the RTL. They stay listed as weaknesses.
