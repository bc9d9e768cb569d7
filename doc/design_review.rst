.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=====================================
SCRX Design Review
=====================================

1 Method
========

The plan was reviewed before design work by readers who had no part in
it and had only the requirements and the plan. Each worked concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the same kind followed on the
specification. Only faults shown by a failing case are listed.

2 Findings
==========

The following table lists each fault with its failing case, severity, fix
and the test or run that covers it. Severity is high where the block
would fail in use or at sign-off, and medium where a limit or a corner
case would be missed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The divider counter was reset with the clk_core reset. During reset
       clk_h and clk_q stopped after at most one edge, so the LMS taps,
       pilot handshake, combiner, counters, buffer pointers and
       ``fec_valid`` never saw a reset edge and stayed unknown.
     - high
     - A reset sequencer runs the dividers with the domain resets asserted
       while ``rst_n`` is low, restarts them together on R + 3, and keeps
       the divided domains in reset for four clk_q cycles after the restart
       (SCRX Receiver Block Specification, section 2.3).
     - tests/reset_x_tb.sv (``make reset-x``) and bench run
       ``test=reset_core``
   * - R2
     - With ``rst_n`` asynchronous, the divided clocks' phase against the
       front end and the FEC was arbitrary. Two clk_core cycles of offset
       at the front end left 71 ps of the 1.85 ns setup budget, and one
       cycle at the FEC left -11 ps.
     - high
     - ``rst_n`` is synchronous to clk_core, and the first clk_h and clk_q
       edges are fixed at R + 3 (SCRX Interface Specification, section 1.2).
     - tests/clock_start_tb.sv on RTL (``make clock-start``), and
       tests/clock_phase_netlist_tb.sv on the routed top and lane netlists
       (``make clock-phase-netlist``)
   * - R3
     - Leaving shift with the divider in three of its four states raised
       a divided clock with no clk_core edge, or one without the other,
       and the lanes fell out of step with ``sync_phase``.
     - high
     - Divider flops are not scanned, ``test_mode`` holds them at (0, 0),
       and clk_core is stopped low while ``test_mode`` changes.
     - tests/clock_start_tb.sv, from each divider state
   * - R4
     - The divider's clock-to-output (55 to 86 ps at SS) lies between
       clk_core and the divided clocks at every lane flop. A lane hardened
       with aligned port clocks repaired hold to 0 ps on crossing paths,
       which then failed by 30 to 55 ps in flat timing.
     - high
     - The lane is hardened with the clock-to-output as source latency on
       clk_h and clk_q per corner, and its divided trees are built shorter
       by that delay.
     - Crossing report and flat timing (first full pass)
   * - R5
     - A trunk running east along the strip reached lane 0 after 81 um and
       lane 7 after 410 um, giving at least 170 ps of block-wide skew.
     - high
     - The trunk runs to the middle of the south strip and splits in
       equal-length binary branches.
     - Skew script on flat timing (first full pass)
   * - R6
     - A lane sized at synthesized area over 0.58 reaches 65% after the scan
       swap and 70 to 81% after repair and the tree.
     - high
     - The outline is sized for 58% of the routed lane, first estimated as
       synthesized area x 1.3 / 0.58, and fixed at RTL freeze.
     - ``make check-floorplan`` on the placed and routed lane
   * - R7
     - Pairing symbols by clk_h phase let a frame start land in bits
       63:32, so a lane stayed one symbol off the others.
     - medium
     - The output gearbox starts every word pairing on the frame start's
       parity (SCRX Receiver Block Specification, section 4.11).
     - Bench run ``test=skew_lock``
   * - R8
     - Setting the coarse correction to the mean residual gives a loop
       gain of -1. From 100 MHz the correction alternates 100, 0,
       100 MHz, and with no lane locked the mean divides by zero.
     - medium
     - The combiner integrates a scaled step once per pilot block and
       holds with no lane locked (SCRX Receiver Block Specification,
       section 5.4).
     - Bench run ``test=coarse_offset``
   * - R9
     - fakeram7_256x32 is 42.0 um tall against a 30 um north band, and
       turned, its pins lie on one line.
     - medium
     - The pilot memory stands at the top of the west column, MY, pins
       east. The delay buffers are fakeregfile_128x64.
     - ``make check-floorplan`` (macro rules)
   * - R10
     - Clocked at the root, the divider flops gave 450 ps of clk_core skew.
       Balanced with the other registers, the divided insertion reached
       1,020 ps, and ``sync_phase`` from the counter missed hold by 430 ps.
     - medium
     - Divider flops are clock-generation cells outside the skew
       population, and ``sync_phase`` comes from the sequencer's own
       counter.
     - Skew script exclusion list and flat hold at FF
   * - R11
     - After ``rst_reg_n`` with the DSP side still holding a request, the
       next access saw the old acknowledge and completed without data,
       and the pending write was lost or used the new address.
     - high
     - The DSP side takes an access when it first sees the request, and
       the port refuses requests until the synchronized acknowledge has
       been low for two clk_reg cycles (SCRX Interface Specification,
       section 5.2).
     - Bench run ``test=reset_reg``
   * - S1
     - The sequencer, start registers and ``sync_phase`` counter were
       scanned. Shift could end with one lane's start stage at 1 and
       another's at 0, so their divided clocks started apart, and
       ``sync_phase`` kept a wrong offset until the next reset.
     - high
     - These registers are left off the chains and held in their reset
       state while ``test_mode`` is 1, so leaving shift runs the normal
       start sequence (SCRX Interface Specification, section 1.4).
     - tests/clock_start_tb.sv
   * - S2
     - One ``fec_valid`` for eight lanes either dropped seven good lanes
       when one lost lock or passed its invalid LLRs. A relocking lane
       moved the other read pointers and repeated 20 words in mid-frame.
     - high
     - ``fec_valid`` is per lane, the frame reference never moves, and a
       lane out of the buffer's range is flagged (SCRX Interface
       Specification, section 4).
     - Bench run ``test=skew_lock``
   * - S3
     - Port delays counted on the propagated divided clock add its source
       latency to the launch, so hold at ``fe_data`` could be short by up
       to 355 ps after a clean sign-off.
     - high
     - Port delays count from the mean clock arrival at the port
       registers, and that arrival is stated for the neighbours
       (SCRX Interface Specification, section 2.2).
     - Sign-off ``sdc`` and ``clocks`` checks
   * - S4
     - ``fec_valid`` kept its last value through reset, because clk_h stops
       while reset holds the dividers, so the FEC could take a stale word
       after release.
     - high
     - The dividers keep running while ``rst_n`` is low, so the clk_h
       domain reset clears ``fec_valid`` and ``fec_sof`` from E + 4, within
       the 8-cycle minimum reset. A clk_core gate on the outputs was tried
       first and dropped, because a clk_core launch against the 0.9 ns
       clk_h output budget misses setup by 385 ps.
     - Bench run ``test=reset_core``
   * - S5
     - A pilot read taken by the DSP side waited 28 ns behind eight lane
       prefetches. A one-cycle ``rst_reg_n`` at 10 ns let the port accept a
       write at 30 ns, because the acknowledge was still low. The read's
       acknowledge then completed the write, which was never performed.
     - high
     - The DSP side drives a busy level, and after ``rst_reg_n`` the port
       accepts requests only when busy and acknowledge have both been low
       for six clk_reg cycles (SCRX Interface Specification, section 5.2).
     - Bench run ``test=reset_reg``

3 ECO 1 Review
==============

The change request of release 1.1, a read of LOCK_CNT or SLIP_CNT that
clears the counter, was reviewed in the same way against the revision-1
specification before the patch was written. The following table lists
each case where a clearing read meets something else, with the outcome
that revision 2 of the SCRX Interface Specification gives (sections 1.3,
5.2 to 5.4) and the bench run that accepts exactly that outcome. The runs
are those of the revision-2 bench, which release 1.1 applied as a patch
and the sources hold since (tb/scrx_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clearing read and an increment of the same counter in one clk_q
       cycle. A clear that wins loses the event, and one that loses counts
       it twice.
     - high
     - The read captures the count and the clear loads the increment on
       the same edge, so the read returns the value before the increment
       and the counter becomes 1 (section 5.4).
     - Bench run ``test=read_clear``: a read swept across a slip and a
       lock event at every clk_q offset, with the value read plus the
       next read equal to the events at every offset, and the meeting
       offset identified
   * - E2
     - ``rst_reg_n`` during a clearing read that the DSP side has already
       taken. The counter is cleared while ``reg_ack`` never reaches the
       master, so the count is lost without a sign, and section 1.3 of
       revision 1 ("``rst_reg_n`` does not touch the counters") is false.
     - medium
     - The loss is stated in sections 1.3 and 5.2, and the integration
       notes tell firmware to take the count as unknown after a reset-cut
       read. Clearing only on delivered data was not chosen, because it
       adds synchronized state and clock sinks to the frozen clock tree.
     - Bench run ``test=reset_read``: ``rst_reg_n`` at each clk_reg cycle
       of a clearing read from the accepting edge A to A + 5, the counter
       required to be kept for a cut on A and cleared for a later one,
       and the repeated read to return exactly that count
   * - E3
     - ``rst_n`` during a clearing read. The acknowledge is high for about
       3.6 ns before the clk_q reset acts, so the master gets either the
       count from before the reset or the count since reset, and after a
       short ``rst_n`` a finished read can be taken a second time.
     - medium
     - Section 5.2 gives both outcomes and when each applies, and that
       ``rst_n`` clears every counter.
     - Bench run ``test=reset_read``: ``rst_n`` at each clk_q cycle from
       3 before to 15 after the read's request, with pulses of 8 and 20
       clk_core cycles, every trial explained by one timing model
   * - E4
     - The earliest access after each reset was stated only as a number
       of quiet cycles, so firmware could not time a read after a reset.
     - medium
     - Section 5.2 states it as a time: after ``rst_n`` a held request is
       taken on clk_q edge R + 27 and performed on R + 31, after
       ``rst_reg_n`` accepted on clk_reg edge G + 6.
     - Bench run ``test=reset_read``: a clearing read held through each
       reset, accepted exactly on G + 6; for ``rst_n`` the ports cannot
       tell R + 27 from R + 31 (two timing models fit every trial), which
       the run reports
   * - E5
     - A debugger that dumps the register map clears the counters, and
       its user loses the counts.
     - low
     - The register map of revision 2 warns that any reader clears them
       (section 5.3).
     - Bench run ``test=read_clear``: every read after a clearing read
       returns only the events since

4 Release 1.2 Plan Review
=========================

The recovery plan of release 1.2 (Release 1.2 Recovery Plan, runs) was
reviewed before its RTL was written, in the same way, by one reader who
had no part in it and had only the requirements and the plan. The
following table lists each fault with its failing case, its fix and the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The valid map's gates open only on the write address and reset. An
       entry cleared in any other way (on a read, on a loss of lock) would
       stay set in the seven groups whose clock is stopped, and the FEC
       ports would flag stale words as valid.
     - high
     - The plan states the map's whole load condition of release 1.1: an
       entry changes only in reset and as the write address, where it
       takes ``out_valid && !collision`` (section 3.4). Each group's enable
       is exactly that.
     - The top bench's FEC checks on all lanes (``test=slips``,
       ``test=skew_lock``, ``test=reset_core``) and the seed sweep
   * - P2
     - Nothing proved the gated RTL equal to that of release 1.1 at the
       ports. A gate whose enable lost one load term (the frequency word,
       which loads in 1% of the run) would pass every check of the plan.
     - high
     - ``make equiv-release`` proves the gated lane RTL equal to the lane
       of release 1.1 from reset, with ``test_mode`` and ``scan_en`` at 0.
       The top's gates sit on black-box memories and have no such proof,
       which the plan states.
     - ``make equiv-release``; for the top, the bench and the seed sweep
   * - P3
     - A memory gate hung where the memory pin was delays the pin by the
       gate, which adds to clk_h and clk_q skew and to the write data's
       hold repair on about 600 nets, none of it counted.
     - medium
     - A memory's gate hangs one tree level above the leaf that would have
       taken the pin, and the top's register gates move up one level too
       (section 3.4).
     - The clock report of the top before and after, memory pins included
   * - P4
     - The top's expected power took 10.4 mW that exists only in idle
       cycles and only because the memories' abstract views charge every
       clock edge, without marking it as an estimate, and two different
       windows were used.
     - medium
     - The goals are judged with only the window's share of the memory
       gates' gain, every memory figure is marked as an estimate, and one
       window is defined (section 6).
     - The release record's power table, whole run and window share
   * - P5
     - L1's area gain of 60 um2 exceeded the plan's own bound (56 um2),
       the gate and flop counts disagreed, and the block's area goal did
       not equal the sum of the level goals.
     - medium
     - L1's gain is taken from a trial synthesis (-59.7 um2 synthesized,
       -45 um2 expected placed), the gate table is recounted, and the
       block area is reported without a goal of its own.
     - Run lane-r3 against lane-r2
   * - P6
     - The enable budget of more than 700 ps left out clock to output,
       the gate's setup, uncertainty and OCV, and the enables that enter
       at the lane's ports.
     - medium
     - The budget is derived at SS (about 660 ps), and the two port
       enables (the resets, ``pilot_ack``) are named with their budgets.
     - Sign-off's clock gating checks at both levels, and flat timing
   * - P7
     - With their test enable on ``test_mode``, the gates are open in
       capture as well as in shift, so a stuck enable cannot be seen by
       scan.
     - medium
     - Kept: the gates open on ``test_mode``, as the release asks and as
       the LMS gate of release 1.1 does. The loss of observability of the
       enables in capture is listed as open. Release 1.3 moves the test
       enable to ``scan_en`` (section 5).
     - Not covered; no fault coverage is measured
   * - P8
     - A pilot memory gate opened by the clk_reg request would take an
       unsynchronized input into its latch.
     - medium
     - The gate opens on exactly ``ram_enable``, made on clk_q from the
       lanes' requests and the register access already on clk_q.
     - Sign-off's crossing check of the top
   * - P9
     - A gate that took another domain's reset would stay closed through
       its own domain's reset.
     - medium
     - Each gate takes the reset of its own domain (``rst_core_n``,
       ``rst_q_n``, ``rst_h_n``); groups without a reset stay without one.
     - Bench runs ``test=reset_core`` and the lane bench's
       ``test=reset_mid_fetch``; the four-state reset simulation
   * - P10
     - Skew and crossing pairs were goals of the top only, though gated
       clk_core groups in the lanes feed the crossings into clk_h and
       clk_q.
     - medium
     - The skew and crossing aims hold for every domain and pair at both
       levels, reported before and after, with no expected figure.
     - The project's clock and crossing reports of both levels

5 Release 1.3 Plan Review
=========================

The plan of release 1.3 (Release 1.3 ECO Readiness Plan, runs) was
reviewed before its changes were made, by one reader who had no part in it
and had only the requirements and the plan. The following table lists
each fault with its failing case, its fix and the check or run that covers
it. Finding P7 of section 4 is closed by this release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A pattern leaves a lane's FEC valid register at 1. The tester lowers
       ``test_mode`` with ``rst_n`` high, and the domains run on scan data
       until the first clk_core edge after the fall loads ``run_domains``
       into the reset registers, so a valid word or a memory write can
       leave the block.
     - high
     - The tester's exit sequence is specified: ``rst_n`` low with
       ``scan_en`` at 0 for at least two clk_core edges, then
       ``test_mode`` low, then ``rst_n`` high (plan section 5.1, interface
       section on modes). The domains are then in reset before the
       dividers leave bypass, as in release 1.2.
     - The netlist clock-phase simulation, which leaves scan shift by that
       sequence
   * - E2
     - The top's shift mode held ``scan_en`` at 1 by case analysis, so no
       capture path was timed in any mode. In bypass clk_h and clk_q lose
       the divider's clock-to-output, and a clk_h or clk_q launch into
       clk_core with less functional hold margin than that fails in
       capture.
     - high
     - The top's shift constraints leave ``scan_en`` free with an input
       delay, as the lane's do, so capture paths are timed at SS and FF.
     - Sign-off's slack check of the top's shift mode; flat timing in
       shift mode
   * - E3
     - Spares were counted per level. F1 needs 8 OAI21 at the slicer, and
       the groups that reach it held only 3 or 4. The west column held 16
       AOI21 against the 17 of F5 and F6.
     - high
     - Groups hold 21 cells (4 inverters, 2 AOI21, 2 OAI21, 2 hold
       buffers) and are counted by reach: 21 in the lane, about 58 in the
       top, with the west column at 3 columns (plan section 3).
     - The cell report's spare counts by level and the placed spare grid
   * - E4
     - The reach rule spent the whole setup slack on wire and left nothing
       for the spare gates' own stages. The grids reached 21 to 26 um,
       about 27 to 33 ps of wire, more than the lane's worst slack.
     - medium
     - The reach is derived from the slack of the path that a fix joins,
       less two stages. The grids reach about 19 um, and a fix on a path
       with less than about 45 ps of slack is stated to need a new base.
     - Not covered: the wire rates are estimates until a metal-only change
       measures them
   * - E5
     - The plan moved a leaf by 2 to 5 ps for 4.6 fF, while the trunk
       moved 24.4 ps for 6.1 fF. A flop behind a gate is driven by the
       ICGx2, captures a gate delay late and had no hold cell, and its
       reset acts only while the gate is open.
     - medium
     - A change measures its net's driver in ps per fF at SS and FF on the
       routed database and is timed again. Each group has a second hold
       buffer. A flop behind a gate uses a gate whose enable carries a
       reset term, or the fix adds that term.
     - Not covered until the first metal-only change
   * - E6
     - With ``rst_n`` held high in every pattern no capture asserts a
       domain reset, so the reset terms that every capture of release 1.2
       tested are lost.
     - medium
     - A pattern may hold ``rst_n`` low from its last shift edge and then
       captures reset values. Both pattern kinds are specified.
     - Not covered: the project has no pattern generator and measures no
       fault coverage
   * - E7
     - A selection in front of each of the 27 domain-reset registers adds
       a stage to the functional reset path.
     - low
     - None needed. The registers took ``!test_mode && run_domains`` in
       release 1.2 and take ``test_mode ? rst_n : run_domains`` now, one
       cell either way.
     - Sign-off's setup check of the top
   * - E8
     - The expected figures did not follow from the numbers given: 3,168
       hold buffers at the mean size are 217 um2, not 340, and a lane
       clock 20 ps earlier takes slack from a path that the late top cell
       leaf launches into a lane.
     - medium
     - The expected figures are derived in the plan (section 7), and those
       without a derivation are given as aims only.
     - The release record's before-and-after table
   * - E9
     - A spare flop that a fix uses keeps its name, so the name alone
       would excuse a working flop from the chains.
     - medium
     - The floorplan rules excuse a spare flop only while its clock pin is
       on a tie net.
     - The floorplan checks of both levels, with a failure case
   * - E10
     - A group held 14 cells, not 15, and the plan called 86.5 mW a
       release 1.2 figure.
     - low
     - Counts and the power wording corrected.
     - Not applicable
