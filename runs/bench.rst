.. ===========================================================================
.. bench.rst : first sign-off of the sources, with mutants
.. ===========================================================================

=====================================
Bench and Mutants, First Pass
=====================================

1 First Mutant Check
====================

The testbench was written from the specification alone, with a model
that predicts every valid FEC word and every ``fe_offset`` step. Its nine
runs first passed together on the RTL of commit b264410, after the
lane's loop change of commit 9a6d34c. Before that, the lane did not
acquire with the specified loop (Frequency Estimate and Acquisition).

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
with 4 cores. Four survive, and the following table gives the reason for
each.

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

2 Delay Buffer Check and Seeds
===============================

Mutant 24 holds off lane 4's clk_h domain reset. When the first clk_h edge
after the domain resets arrive is E + 4, the lane's output register keeps
one valid word past that edge, and the top writes it into address 0 of the
lane's delay buffer while the reference is held there. The delay buffers
keep their contents through ``rst_n`` and take only valid words, so an
invalid word at the FEC port shows what the buffer held at that frame
position. The output checker now holds every invalid word to the last valid
word read at its position, or to the word that the model had made for that
position and the port had not yet shown when ``rst_n`` fell. Words read in
the first frame after a reset are placed once a frame start gives the
reference phase. The reset_core run applies ``rst_n`` in mid-traffic at both
clk_h phases, and the mutant fails it with the following line.

::

    BENCH FAIL fec: cycle 137 lane 4: invalid word at frame position 0 reads
    324ec5caca4e5eb6, the buffer held 22b9cadac5dad5d5

The other three survivors have no test. Mutants 9 and 102 shorten the
request spacing of lanes 5 and 7, which shows only on the lane's
``pilot_req``. The sign-off check of the bench does not let it reach inside
the design, and the mutants run on a flattened netlist that keeps no inner
names. A register write that lands between the early and the correct
request would show the change, but its clk_q cycle depends on the register
port's synchronizers and is not fixed by the specification. Mutant 110
makes lane 2's phase CORDIC report a second result 16 cycles after the
first. The step is applied 7 cycles after the first result, and the next
block's result replaces the second one before the next step, so no port of
the lane or the top changes. In the workload run, lane 2 starts at cycle
3007, reports at 3022, applies the step at 3029, reports again at 3038
with the change, starts at 3039, reports at 3054 and applies at 3061.

The check of the sources (run bench-m3, with
``--only lock,design,bench,coverage,mutants``) gave the following figures.

=======================  ==================  ==================  ===========
Check                    bench-m2            bench-m3            Bar
=======================  ==================  ==================  ===========
bench                    14 of 14 items      14 of 14 items      all
mutants, all modules     28 of 30 caught     29 of 30 caught     26 of 30
mutants, control logic   18 of 20 caught     18 of 20 caught     14 of 20
coverage, lines          97.0%               97.0%               90%
coverage, branches       96.2%               96.2%               90%
=======================  ==================  ==================  ===========

Both mutant counts also leave 1 control mutant proved equivalent and 1 set
aside. The mutant check took 740 s with 4 cores.

Seeds 1 to 8 of every run were run in the simulator and in Verilator, 80
combinations in each. A seed does not give the same stimulus in both,
because the channels' random streams run through the first epoch, whose
length depends on how coincident clk_reg and clk_q edges resolve at the
register port. On the bench of bench-m2 the combinations listed before
(slips seed 2, skew_lock seeds 3, 4 and 6, coarse_offset seed 3) pass in
both. The failures found instead are given in the following table.

===============  ====  =========  ========  ========  ======  ==============================
Run              Seed  Simulator  bench-m2  bench-m3  Fault   Cause
===============  ====  =========  ========  ========  ======  ==============================
skew_lock        2     Verilator  fail      pass      bench   23 wrong decisions around a
                                                              natural slip of lane 1
pilot_collision  7, 8  simulator  fail      pass      bench   lane 4's narrow loop held to
                                                              the transmitted symbols
sequence_search  3     Verilator  fail      fail      design  frequency step in sequence
                                                              search
skew_lock        5     simulator  fail      fail      design  frequency step in sequence
                                                              search
===============  ====  =========  ========  ========  ======  ==============================

A slip is seen only at the next pilot and corrected 8 symbols later, so
the decisions of the block on either side of that pilot are no longer held
to the transmitter. Lane 4 of pilot_collision runs kp 8 and ki 13 for the
model to check. It locked with a frequency word 84 counts off and slipped
every 8 blocks, so it is now held to the model alone.

In both remaining failures the RTL agrees with the model, and the lane
loses its aligned pilots to its own frequency step. While a lane is not
locked, every group applies half of its frequency estimate. The group
estimates spread over several hundred counts, with single values up to
868, against offsets of 15 and 17 counts. In sequence_search seed 3, lane
3 reaches the transmitter's alignment at symbol 3126 (index 144). A step of
+216 applies at update 3103, and the pilot at symbol 3190 shows a quarter
turn (k = 3 against K = 0), so the run stops at 2 of 4. In skew_lock
seed 5, lane 5 searches again after its Y rotation ends. A step of +434
applies at update 1823, and at the aligned pilot of symbol 1844 the X and
Y rotations differ (k = 3 and 0). Each lane must then wait a full cycle of
the sequence index, which is longer than the run allows. Given the time,
lane 5 locks again at symbol 12,629. Both were fixed in the design after
RTL freeze (Acquisition Fix After RTL Freeze).

3 Pilot Handshake, Loop Budgets and the CORDIC Mutant
=====================================================

Mutants 9 and 102 of the top's draw make lane 5 or lane 7 request word 1
of its sequence 7 or 4 clk_q cycles after word 0, against the interface's
one request per 8 clk_q cycles. The sign-off bench may not reach inside the
design, and the top's mutants run on a flattened netlist, so the handshake
is checked in two other places. ``tb/scrx_pilot_checker.sv`` checks one
lane's ports: the request is held with a stable word until acknowledged,
requests start at least 8 clk_q cycles apart, only words 0 and 1 are due on
entering position search and word w+2 when the word of h passes w, and the
word of the next pilot has been delivered when ``pilot_index`` reaches it.
The lane bench ``tb/scrx_lane_tb.sv`` drives one lane with a pilot memory
whose acknowledge waits take every value from 0 to 7 cycles, and it is an
extra bench of the lane's sign-off configuration. ``make pilot-handshake``
runs it and binds the same check into all eight lanes of every top run.

The lane bench's two runs passed with 110 and 13 requests. All ten top runs
passed with eight lanes checked in each (25 s). ``make
pilot-handshake-selftest`` applies each change to a copy of the RTL, and
both fail the lane bench and the bound check, as below.

::

    pilot_spacing_seven:
    BENCH FAIL pilot handshake: clk_q 14: request for word 1 starts 7 clk_q cycles after the last one
    pilot_spacing_held:
    BENCH FAIL pilot handshake: clk_q 10: request for word 1 starts 4 clk_q cycles after the last one

Where the change sits in every lane, the top runs see it in lanes 0 to 3
of every run, in lane 5 in skew_lock and in lane 7 in coarse_offset and
pilot_rewrite. The lane's mutant check with the new bench (run
so-lane-mut, ``--only design,bench,mutants -j 2``) passed its bench, 15 of
15 items in 230 s, and left the same four survivors as before in 679 s.
Its draw holds no early request. Survivors 104 and 107 only delay a
request by one or two cycles, which the specification allows. In the top's
own check, 9 and 102 stay survivors, because no top port shows them.

The loop budgets are measured by ``tests/loop_budget_tb.sv`` on two lanes
that see the same input but for one symbol. The first difference at each
point gives the following figures (``make loop-budgets``).

=================================  ===========  ========  =====
Loop                               Measured     Pipeline  Limit
=================================  ===========  ========  =====
Derotator input to phase updated   8 clk_core   8         9
NCO phase update                   1 clk_core   1         1
Pilot in fe_data to taps in use    9 clk_q      9         10
=================================  ===========  ========  =====

``make loop-budgets-selftest`` adds one register behind the loop filter in
a copy, and the bench fails with ``derotator input to correction takes 9
clk_core against the pipeline's 8``. A stage of that kind stays within the
limit of 9, and fails on the loop delay that the block specification
defines (SCRX Receiver Block Specification, section 4.6).

Mutant 110 (lane 2's phase CORDIC busy flag held at 1) was not proved.
``make cordic-busy-equiv`` synthesizes the changed lane and checks it
against the lane's RTL from the three domain resets. With a wall budget of
900 s and 3 threads it ended as follows.

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end
    of its wall budget; no-ticks the designs differ if the clocks do not tick
    in step at first

The check lets the three clocks tick freely against one another, while the
reason for equivalence rests on a CORDIC start every 32 clk_core cycles.
No bench check was written for it, since no port of the lane or the top
shows the second result.

The ten runs of the bench passed in the simulator, and ``signoff run
signoff/scrx.toml --only lock,design,bench`` passed lock, design and
bench (14 of 14 items, 62 s). ``make bench-seeds THREADS=3`` ran seeds 1
to 8 of every run in both simulators in 3 min 40 s. Two of 160 failed,
the two design failures listed above (skew_lock seed 5 in the simulator,
sequence_search seed 3 in Verilator).

On the tree that holds both the new checks and the acquisition fix
(commit d664511), ``make bench-seeds THREADS=4`` ran the 160 combinations
with none failing, and ``make pilot-handshake loop-budgets`` with their
self-tests passed.

4 Mutant 13 After the Release
=============================

In the release run's mutant draw at the top (run top-s2), mutant 13
survived. It inverts bit 17 of lane 0's ``total_sum`` in the saturation
test of the status block, so that a negative frequency word reads as
-32768. No run gave lane 0 a negative offset, so no checked read of
``LANE_FREQ`` showed it. The reset_core run now gives its offsets, the
same set of -0.2 to 0.5 MHz, to the lanes in reverse order, so that lane
0 runs at -0.2 MHz, and the run checks lanes 0 and 7 as before.

With the change in every lane of a scratch copy, reset_core fails with
the following lines, and it passes on the design in both simulators.

::

    BENCH FAIL fe_offset: clk_q edge 183: fe_offset -6518 after 0 hits no combiner step of the locked lanes
    BENCH FAIL 10 errors

``signoff run signoff/scrx.toml --only lock,design,bench,coverage,mutants``
then caught 29 of 30 mutants and 18 of 20 control mutants, with 9, 102
and 110 still surviving, and coverage stayed at 97.0% of lines and 96.2%
of branches. ``make bench-seeds THREADS=3`` ran the 160 combinations with
none failing. The lock times of section 4.13 of the plan were measured
before this change. The whole sign-off of the release does not hold it.
