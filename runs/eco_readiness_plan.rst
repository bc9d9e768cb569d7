.. ===========================================================================
.. eco_readiness_plan.rst : spare cells, testable gates and trunk of 1.3
.. ===========================================================================

=================================
Release 1.3 ECO Readiness Plan
=================================

1 Starting Point
================

Release 1.3 makes the block ready for the chip. It adds spare cells at both
levels, so that a fault found late can be fixed in metal alone, and clock
gates and domain resets that a capture cycle tests. It also removes the
heavier first trunk stage of run top-r16, which made the lanes' clocks
later and brought 3,168 routed hold buffers. Function, throughput, every
target of the specification, the outlines, the loop budgets, the scan
rules, and the flow's margins and uncertainties stay as in release 1.2.

The figures below are those of release 1.2 (commit 9c3a82e, runs lane-s8
and top-s5, with the release checks).

=====================================  ===========  ================
Figure                                 Lane         Top
=====================================  ===========  ================
power_mw                               5.412        74.108
cell_area_um2                          3,948.6      3,569.9
Setup slack at SS, ps                  +25.4        +4.6 (flat +4.9)
Hold slack at FF, ps                   +8.6         +12.9 (flat +5.8)
Hold buffers, um2 (cells)              76.3 (947)   448.7 (6,559)
Scan repeaters, um2                    none         535.4
clk_core insertion at SS, ps           none         588.8
=====================================  ===========  ================

In release 1.2 filler and decap take every free site, so a fix needs a new
base layer set, and the 85 clock gates (12 in each lane, 64 on the valid
maps, 8 on the delay buffers' write clocks and one on the pilot memory)
take ``test_mode`` on their test enable. They stay open in capture, so a
stuck enable is never seen (section 2 of the design review, finding P7).

2 Late Fixes That the Spares Serve
==================================

The spare set is sized from fixes that could plausibly be found after
tape-out. The following table gives each one, with the cells that it needs
by kind, its clock and whether its flops extend a gated group. Gate counts
are for the netlist as synthesized, in which the logic of a fix joins
existing nets (a saturation term, a decode) rather than rebuilding them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 17 15 23

   * - Fix
     - Fault and change
     - Level
     - Gates
     - Flops
     - Clock and group
   * - F1
     - The lane's LLR saturates at -8 where the FEC wants a symmetric
       range of -7 to +7. Bit 0 of each of the 8 LLR nibbles is forced high
       when its value saturates negative (slicer).
     - lane
     - 8 OAI21, 8 INV
     - none
     - clk_core, free leaf
   * - F2
     - One more bit in the lane's status snapshot: the frequency word's
       saturation, taken from the existing saturation term, held beside
       ``total_held`` and passed to the clk_q side.
     - lane
     - 2 NAND2, 2 INV (reset terms), 1 AOI21 (output merge)
     - 2 (one clk_core, one clk_q)
     - clk_core behind ``u_snapshot_gate`` (the gate's output net); clk_q
       free leaf
   * - F3
     - The lock detector's threshold is one count off (acquisition), a
       compare against a constant.
     - lane
     - 1 XOR2, 2 NAND2, 1 NOR2
     - none
     - clk_core, free leaf
   * - F4
     - The LMS update runs before lock. Its gate's enable is qualified by
       ``locked`` (the gate's enable cone, not its flops).
     - lane
     - 1 NAND2, 1 INV
     - none
     - clk_core, enable of the LMS gate
   * - F5
     - One more control bit in the register file (a read and write bit in
       CONTROL), with its write decode and read-back merge.
     - top
     - 1 NAND2, 1 NOR2, 1 AOI21, 1 OAI21, 1 INV
     - 1
     - clk_q, free leaf (west column)
   * - F6
     - LOCK_CNT and SLIP_CNT saturate one count early under a clearing
       read. Each of the 16 event counters gets one term.
     - top
     - 16 AOI21, 16 INV
     - none
     - clk_q, free leaf (west column)
   * - F7
     - The combiner takes a lane's offset before the lane is locked. Each
       of the 8 offsets is qualified by its lane's ``locked``.
     - top
     - 8 NAND2, 8 INV
     - none
     - clk_q, free leaf (south strip)
   * - F8
     - A lane's FEC valid must be held low while its alignment is out of
       range. One term for each of the 8 output registers.
     - top
     - 8 NOR2
     - none
     - clk_h, free leaf (north band)

The largest single fix in a lane is F1 (16 gates around the slicer), and
in the top F6 (32 gates in the west column). A flop of a fix that extends
a gated group (F2's clk_core flop) joins that gate's output net, and no
other fix here adds a flop behind a gate. A spare flop has no reset pin,
so its reset is a gate on its D input, which acts only while its clock
runs. Behind a gate it needs a gate whose enable carries a reset term, as
``u_snapshot_gate`` does (``snapshot | ~rst_core_n``). Behind any other
gate the fix adds that term to the enable with one more spare gate. At the top the 1,024 valid-map
flops are gated, but none of the fixes above touches the maps. A fix that
would add a valid-map flop joins its group's gate output in the north band
in the same way.

3 Spare Groups
==============

3.1 Cell Mix
------------

Every group holds the cells of the following table. The gates and the
spare flop are the LVT cells that the design's logic and flops use, so a
fix keeps the timing of the logic around it. The hold buffers are the RVT
cells that the hold repair uses. One is the hold loop of the spare flop's
D input, on a free leaf or behind a gate, where the flop captures a gate
delay later than its launch. The other serves the flop's scan hop when a
fix stitches it into a chain.

==============================  =====  ==========
Cell                            Count  Area, um2
==============================  =====  ==========
NAND2xp5 (LVT)                  3      0.175
NOR2xp33 (LVT)                  3      0.175
INVx1 (LVT)                     4      0.175
AOI21xp5 (LVT)                  2      0.146
OAI21xp5 (LVT)                  2      0.146
XOR2xp5 (LVT)                   1      0.131
BUFx2 (LVT)                     1      0.073
SDFHx1 (LVT), the scan flop     1      0.365
HB4xp67 (RVT), hold loops       2      0.204
TIEHIx1 and TIELOx1 (LVT)       2      0.087
Group                           21     1.677
==============================  =====  ==========

3.2 Placement Grid
------------------

At 1.125 GHz a fix's logic must stand near the nets that it joins. A spare
gate that is d um from the logic it joins adds up to 2d of M2 and M3 wire
to the path, and each spare gate adds a stage. An xp5 gate driving 40 um
of that wire is taken at about 25 ps at SS, and a stage at about 10 ps, so
a fix of two stages on a path with s ps of setup slack can reach about
(s - 20) x 0.8 um. A grid of pitch p by q reaches every point within
(p + q) / 2. The grids below reach about 19 um, so a fix of two stages
needs about 45 ps of slack at the place where it joins. A fix on a path
with less slack, such as the lane's worst path of release 1.2 (+25.4 ps)
or the top's reset paths, cannot be made in metal and needs a new base.
These rates are estimates until the first metal-only change measures them
on its own nets.

==========================  =====================  ======  =============
Region                      Grid                   Groups  Farthest, um
==========================  =====================  ======  =============
Lane core (44.0 x 161.5)    3 columns x 7 rows     21      18.9
Top west column (50 wide)   3 columns, 20 um rows  24      18.3
Top north band              one row, every 25 um   about   12.5 plus the
                                                   17      band's half
                                                           height
Top south strip (21.6)      one row, every 25 um   about   12.5 + 10.8
                                                   17
==========================  =====================  ======  =============

The spares are counted by reach, not by the level's total. F1 needs 8
OAI21 and 8 inverters at the slicer's outputs, which the four groups that
reach them hold (8 OAI21, 16 inverters). F5 and F6 need 17 AOI21 in the
west column, whose groups hold 48, and F6's 16 counters lie across about
half of the column's rows. F7 needs 8 NAND2 and 8 inverters along the
south strip, one pair at each lane's clock cell, and F8 one NOR2 at each
lane's output registers in the north band. Each region can so take its
largest fix and one small one at the same time. The top's groups are
about 58.

3.3 How the Spares Are Held
---------------------------

- A readable script of each level creates the groups after global
  placement and after the scan stitch, so that no spare flop is in a chain.
  It finds a legal site near each grid point by query, and detailed
  placement legalises them with the rest.
- Every input is tied to its group's tie cells, the spare flop's D, SI, SE
  and clock pins among them. Outputs stay open.
- Spare gates, tie cells and their tie nets are dont_touch from creation.
  Spare flops stay free until the clock tree is built, because a
  dont_touch flop stops the tree builder, and are dont_touch from then on.
  With their clock pins on a tie net, the tree builder gives them no
  clock.
- Fill and decap go around them, since they are placed cells.
- The spares' name prefix ``spare_`` stands in each level's list of
  unscanned flops of the floorplan rules, and nowhere else. The rule
  excuses such a flop only while its clock pin is on a tie net, so a spare
  flop that a fix uses must be stitched into a chain or listed with a
  reason. Sign-off's
  notes say that its checks need no entry for tied spares; an entry is
  added only where a run shows a finding, with its reason.

4 How a Metal-Only Change Uses Them
===================================

- A spare flop joins the clock net of the group that it extends: a gate's
  output net for a gated group, otherwise the nearest leaf of its domain.
  It adds one SDFHx1 clock pin (about 0.6 fF) and up to 20 um of M2 and
  M3 wire (about 4 fF) to that net. How far that moves the net's other
  sinks depends on its driver, a clock buffer on a free leaf and the
  ICGx2 on a gated group, and is measured on the routed database at SS
  and FF before the change, as ps per fF of that driver. Skew, insertion
  and the crossing pairs of the net's registers move by the same amount.
  Release 1.2 leaves clk_core insertion 6.2 ps below its limit and clk_h
  skew 5.5 ps over its aim, so the change is timed again with its
  measured figures, not with this estimate.
- A spare flop's D takes one of its group's HB4xp67 where hold fails, on
  a free leaf or behind a gate. Its SI and SE stay tied unless the fix
  stitches it into a chain of its own domain, where the lane's chains (up
  to 94 flops) and the top's own (up to 271) stay within 300 flops, and
  the group's second HB4xp67 serves that scan hop.
- A spare gate's ties are cut and its inputs routed to the nets of the
  fix. Its output drives the load that the fix names.
- Such a change may touch the lane's layers M1 to M6 and the top's M1 to
  M7, and no base layer (diffusion, poly, cells and fill stay as built).
- Sign-off would hold it with a ``[frozen]`` table: ``start`` is the
  released database, ``keep`` holds ``base_layers`` (the same cells in the
  same places, fill too) with ``pins`` and ``outline``, and ``layers``
  names the metal and via layers that the change may touch. The metal-only
  edit script comes with the first such change, not in this release.

5 Clock Gates and Resets That Capture Tests
===========================================

5.1 Change
----------

- The gate wrapper's test enable takes ``scan_en``. Every gate is open in
  shift and follows its enable in capture. In the functional mode
  ``scan_en`` is 0, so nothing changes there.
- While ``test_mode`` is 1, the nine clock cells' domain-reset registers
  take ``rst_n`` instead of the sequencer's ``run_domains``. The tester
  holds ``rst_n`` high so that the domains stay out of reset for capture.
  Release 1.2 held them low, so in every capture the five lane gates with
  a reset term in their enable and all 64 valid-map gates were open, and
  their flops loaded reset values.
- The sequencer is held in reset under ``test_mode`` as before. When
  ``test_mode`` falls it keeps ``run_domains`` low until its release count
  ends, so every domain is reset after scan. The dividers' bypass stays.
- The domain-reset registers take ``test_mode ? rst_n : run_domains``
  where release 1.2 took ``!test_mode && run_domains``, so the functional
  reset path keeps one cell in front of each register.
- Leaving test mode, the tester drives ``rst_n`` low with ``scan_en`` at 0
  for at least two clk_core edges, then lowers ``test_mode`` and raises
  ``rst_n`` as after any reset. The domain resets are then asserted before
  the dividers leave bypass, as in release 1.2, and no valid word, write
  or acknowledge is driven from scan data after test mode. Without that
  low ``rst_n`` the domains would run on scan data until the first edge
  after the fall.
- A pattern that holds ``rst_n`` high captures with the domains out of
  reset and tests the gates' enables. A pattern that holds ``rst_n`` low
  from its last shift edge captures reset values and tests the reset
  terms, as every capture of release 1.2 did.
- The lane keeps its ``test_mode`` port, which nothing inside now reads.
  Sign-off's structure check lists it as an unread input with that reason.

5.2 Constraints, Chains and Sign-off
------------------------------------

- Shift mode: the top holds ``test_mode`` at 1 by case analysis and now
  leaves ``scan_en`` free, with an input delay on the clk_core pin's clock,
  as the lane's shift mode already does. Capture paths in bypass, the
  gates' enables and test enables among them, are so timed at 100 MHz at
  SS and FF, flat timing included. In bypass clk_h and clk_q lose the
  divider's clock-to-output, so a clk_h or clk_q launch into clk_core
  holds with less margin than in the functional mode. ``rst_n`` now
  reaches the 27 domain-reset registers in shift mode, against the input
  delay that the shift constraints already give it.
- Functional mode: ``scan_en`` and ``test_mode`` are 0 by case analysis,
  and the gates and resets are those of release 1.2.
- Chains: unchanged. No chain ends on a synchronizer's first stage.
- Sign-off's crossing entries: the domain resets keep their functional
  entries. A shift-mode entry is added only if the crossing check shows
  one, with its reason.

5.3 Gates That No Scan Pattern Tests
------------------------------------

The nine memory gates (eight delay buffers' write clocks and the pilot
memory's clock) drive only memory clock pins. No scan flop sits behind
them, so capture cannot see their enables. They stay listed as untested by
scan. The 76 other gates can be tested by a capture cycle: the 12 gates of
each lane and the 64 valid-map gates. The project has no pattern
generator, so this release shows it for three gates by simulation
(section 5.4), and the fault coverage of a pattern set is not measured.

5.4 Test
--------

A capture simulation on the routed top netlist through the clock
generator, with ``test_mode`` at 1 and ``rst_n`` high, shifts a pattern
through chains that hold gated flops, gives one capture edge with a
group's enable low and one with it high, shifts out and compares. It
covers a lane gate without a reset term, a lane gate with one and a
valid-map group. Each group must hold with its enable low and load with it
high, and the run must fail once on a netlist whose gate enable is tied
high. The scan shift, clock-start, four-state reset and netlist clock-phase
simulations must still pass, the phase after leaving scan shift included.

6 The Top's Trunk
=================

Between runs top-r15 and top-r16 the only change was the top clock cell's
own leaf, aimed 25 ps late. With it the first trunk stage's load rose from
16.4 fF to 22.5 fF for the same 96.7 um of wire, clk_core insertion at SS
from 564.4 ps to 588.8 ps, and the routed repair added 3,168 hold buffers.
No database of those runs is kept.

The 1.2 commit is built with and without that leaf, and the first trunk
net's loads, layers and length are compared, with every cell that the leaf
adds and the net that it hangs from. The cause is fixed in the clock
scripts so that the top cell's three registers keep their late leaf, the
top's reset pairs stay within 80 ps and the sequencer's port skew within
sign-off's 44.4 ps, while the first trunk stage returns to its load and
the lanes to their arrival of top-r15.

The top's scan chains are then ordered by clock leaf first and place
second (item T2 of the release 1.2 plan), with the hold buffers on scan
hops counted before and after, and the top's ECO stage keeps the macros
FIXED.

7 Goals and Aims
================

7.1 Goals
---------

The goals stand as ``[[goal]]`` entries in each level's configuration.

==============================  =========  ========  ==================
Goal                            Release    Goal      Expected
                                1.2
==============================  =========  ========  ==================
Lane power_mw                   5.41       5.55      5.42
Block power_mw, whole run       74.1       76.0      74.5
Lane cell_area_um2 with spares  3,948.6    4,000     3,984
Lane functional cells, um2      3,948.6    3,980     3,949
Top cell_area_um2 with spares   3,569.9    3,600     3,440
==============================  =========  ========  ==================

The block goal of release 1.2 was 86.5 mW. Less the memory gates'
10.46 mW, which saves nothing in the sustained window, it gives 76.0 mW
on the whole workload run, so that sign-off holds the goal as release 1.2
judged it. The workload run and ``power.macro_mw`` are unchanged. The
lane's functional-cell goal is held by the project's cell report, under a
key in signoff/pending while it is missed. The lane's expected area is
that of release 1.2 with 21 groups (35.2 um2). The top's is release 1.2
less the 3,168 hold buffers of the heavier trunk stage (about 217 um2 at
release 1.2's mean hold buffer of 0.068 um2), plus about 58 groups
(97 um2) and about 10 um2 for a repair aimed at 20 ps. The chain order's
saving is not counted.

7.2 Aims
--------

Each aim is reported before and after. Only the insertion and the setup
aims have an expected figure that follows from a measured one.

==================================  =============  ======  ===============
Aim                                 Release 1.2    Aim     Expected
==================================  =============  ======  ===============
clk_core insertion at SS            588.8 ps       575 ps  565 ps
Top and flat setup at SS            +4.6, +4.9 ps  +15 ps  +15 ps
Skew per domain, SS and FF          80.5 ps        75 ps   no estimate
Crossing pairs                      55.3 ps        80 ps   no estimate
Top functional cells                3,569.9 um2    3,300   3,343 um2
==================================  =============  ======  ===============

The expected insertion is that of run top-r15, if the trunk's first stage
gets its load back. The extra 6.1 fF alone explains only a few ps, so the
comparison of section 6 must find the rest of the 24.4 ps before this
figure stands. The top's setup aim assumes a routed repair aimed at 20 ps
of setup, in place of 10 ps. The worst path of release 1.2 is launched at
the top clock cell's late leaf and captured in a lane, so earlier lane
clocks take slack from it: the repair, not the trunk, has to give it.

7.3 Cost of the Spares
----------------------

==========================  ==============  ==============
Figure                      Lane            Top
==========================  ==============  ==============
Groups                      21              about 58
Cells                       441             about 1,218
Area, um2                   35.2            about 97
Utilization                 +0.50 points    not a target
Leakage                     measured        measured
==========================  ==============  ==============

The lane's utilization goes from 56.2% to about 56.7%, against the target
of 58%. The spares' leakage is measured by sign-off's power run at TT and
reported with the release.
