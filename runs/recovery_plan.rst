.. ===========================================================================
.. recovery_plan.rst : power and area recovery plan of release 1.2
.. ===========================================================================

=====================================
Release 1.2 Recovery Plan
=====================================

1 Starting Point
================

Release 1.2 recovers power and area at both levels of the block with ECO 1
folded into the sources. Function, throughput, every target of the
specification, the outline, the loop budgets, the scan rules and the
flow's margins and uncertainties stay as in release 1.1. The figures below
are those of the release 1.1 run (runs lane-s6 and eco1-s1, commit
e025b98). Power is sign-off's: TT, the whole ``+test=workload`` run
(12.4 us, 14,039 clk_core cycles), extracted parasitics, and
``power.macro_mw`` as it stands.

The following table gives the figures that the goals of section 6 start
from.

==========================  =========  =========
Figure                      Lane       Top
==========================  =========  =========
power_mw                    6.04       91.1
cell_area_um2               4,037.7    4,034.2
Cells placed (no fill)      26,944     34,694
==========================  =========  =========

The block's cell area is 36,336 um2 (the top and eight lanes).

The workload run is mostly idle at the lanes. Lane 0 is locked in 15.1%
of the clk_core cycles, and its data registers change in about 19% of
them. The bench's sustained window, from the cycle in which all eight
lanes are locked to the end of the run, spans 10,897 to 12,466 ns (1,768
clk_core cycles). Gains that depend on idle cycles are given for both the
whole run and that window.

2 Where the Power and Area Are
==============================

2.1 Method
----------

Each instance of sign-off's power table (``power/instances.tsv`` of both
runs) was put in one class by its name and cell: flops by RTL register and
by whether synthesis gave them a load enable (``$_DFFE_`` and
``$_SDFFE_`` names), clock cells by the port that their net traces back
to, and the flow's own cells by their prefixes (``hold``, ``rebuffer``,
``load_slew``, ``max_length``, ``input`` and ``output``, the scan
repeaters and control trees). Unnamed logic was given the module of the
flops that its fan-out reaches. The enable of every load-enable register
was counted in an RTL simulation of the workload run with a probe module
bound into the bench (seed 1, lane 0). The switching of a clock net,
which includes the flops' clock pins, is booked to the buffer that drives
it.

2.2 Lane
--------

The following table gives the lane's power and area by group.

====================================  ======  =========  ===========
Group                                 Cells   Area um2   Power mW
====================================  ======  =========  ===========
Flops, load every cycle               2,161   788.3      2.061
Flops with a load enable              765     279.0      1.065
Clock tree (155 buffers, 1 gate)      156     27.1       1.306
Logic                                 23,217  2,702.7    1.238
Repair buffers (rebuffer, load_slew)  1,381   103.1      0.318
Hold buffers                          1,274   108.3      0.037
Port, scan and test buffers           381     29.2       0.017
**Total**                             29,335  4,037.7    6.042
====================================  ======  =========  ===========

The clk_core flops take 2.72 mW, 1,775 flops at about 1.53 uW each, and
almost all of it is internal power at their clock pins whether or not the
data changes. The clk_core tree adds 1.12 mW, 0.63 uW for each flop it
drives. The clk_h flops take 0.05 mW and the clk_q flops 0.36 mW. The
only clock gate, on the LMS accumulators, holds 256 clk_q flops at 0.02
mW. Leakage is 0.073 mW, 0.056 mW of it in SLVT cells.

Of the 765 load-enable flops, 676 are on clk_core. Their enables are true
in the following share of cycles, for the groups of eight or more flops.

========================================  =====  =======  =======  ========
Enable (module)                           Flops  Run      Window   Power mW
========================================  =====  =======  =======  ========
CORDIC ``start | busy`` (estimator, 2)    168    0.06,    0.06,    0.256
                                                 0.47     0.47
Output pair load (output gearbox)         66     0.50     0.50     0.097
Error capture (LMS capture)               61     0.25     0.25     0.089
Error hold, ``phase == 1`` (LMS capture)  49     0.25     0.25     0.071
Snapshot, ``phase == 2`` (status,         39     0.26     0.25     0.054
acquisition)
Pilot entry 0 and 1 (pilot fetch, clk_q)  78     0.005    0.007    0.027
Search mask (acquisition)                 32     0.80     0.00     0.044
Phase step, ``phase_done`` (estimator)    17     0.04     0.03     0.024
Frequency step, ``freq_done``             17     0.01     0.004    0.023
Frequency word (NCO)                      16     0.01     0.00     0.022
Pilot index (acquisition)                 8      0.01     0.03     0.011
Block totals, integral, theta, counters   186    0.99     1.00     0.258
========================================  =====  =======  =======  ========

Synthesis builds every one of these enables as a hold multiplexer in
front of a flop that is clocked on every edge: 741 cells of at most 85.6
um2 and 0.026 mW, many of them merged with next-state logic.

The hold buffers sit on the input word (431 cells) and on the output ports
(205). Every one is a BUFx2 or BUFx4 RVT, since the flow's list of barred
cells also holds the kit's hold buffers (``HB*xp67``).

2.3 Top
-------

The following table gives the top's own cells by kind.

==========================================  ======  =========  ========
Kind                                        Cells   Area um2   Power mW
==========================================  ======  =========  ========
Flops from synthesis                        2,480   898.2      1.52
Logic from synthesis                        9,085   857.6      0.15
Rebuffers of global placement               7,958   795.7      0.28
Hold buffers                                6,344   502.7      0.18
Scan repeaters on the lanes' scan nets      2,461   374.6
Port buffers                                2,422   176.6      0.07
Length and slew buffers                     1,972   168.7
scan_en and test_mode trees                 451     123.8
Clock tree                                  410     63.6       1.82
ECO 1, tie cells, scan port delays          1,111   72.5
**Total**                                   34,694  4,034.2    4.11
==========================================  ======  =========  ========

Power of kinds without a figure is within the 0.04 mW of the last rows.

The output alignment is the largest part of the logic: the eight
128-entry valid maps are 1,024 flops with about 470 um2 of write decode
and read multiplexers, 21% of the top's cell area. Their enables are
built as hold multiplexers, so each map flop is clocked on every clk_h
edge (0.70 mW). The FEC output register, 512 flops that load every clk_h
cycle, takes 0.41 mW. The clock trees take 1.82 mW (clk_h 0.89, clk_core
0.68, clk_q 0.24).

Every rebuffer was made by the repair that timing-driven global placement
runs (wire length, slew and capacitance), which the flow keeps. Setup
repair after the clock tree added no buffer. The following table gives
the large groups of repair and hold cells by net.

==================================  =========  =====  =========  ========================
Net group                           Kind       Cells  Area um2   Cause
==================================  =========  =====  =========  ========================
Scan ports to the lanes' scan_in    rebuffer,  2,594  about 290  buffered by placement's
(256 nets, 278 um median)           length                       repair, then again by the
                                                                 scan stitch's repeaters
scan_en and test_mode               rebuffer,  823    about 160  the same, and one root
                                    trees                        BUFx16f for each of the
                                                                 346 nets that placement
                                                                 left behind its buffers
fe_data ports to the lanes          hold       3,636  299.6      minimum input delay 0
(1,280 nets)                                                     against the lane pins'
                                                                 hold time, uncertainty
                                                                 and the flow's margin
Top scan chains, Q to SI            hold       1,875  139.5      chain order ignores the
                                                                 clock leaves: capture up
                                                                 to 37 ps after launch
Lanes' out_data to the delay        hold,      1,221  97.7       122 um of wire and the
buffers' write data                 rebuffer                     memory's hold time
Output alignment inside             rebuffer   978    116.3      fan-out of the read
                                                                 address and write decode
==================================  =========  =====  =========  ========================

The register and reset distribution to the eight lanes holds under 200
repair cells (162 on ``cfg_*`` with 2.8 ns of slack, 40 on the resets),
so a planned tree or pipeline stage there would save under 20 um2 and is
not part of this plan.

2.4 Memories
------------

The eight delay buffers take 37.3 mW and the pilot memory 1.4 mW. Their
Liberty views charge 1.345 pJ on every edge of each clock pin, whatever the
enables do, and ``power.macro_mw`` adds 1.5 and 0.5 mW for each instance.
A delay buffer has two clock pins on clk_h, the write clock 1.51 mW and
the read clock 1.51 mW. The pilot memory has one on clk_q, 0.76 mW.

The delay buffers read on every clk_h edge, since the FEC ports show what
the buffer holds at an invalid position (SCRX Interface Specification,
section 4), so their read clock is not gated. They write only a valid
word, on ``out_valid``: in 14.4% of the clk_h cycles of the run and in
every cycle of the bench's throughput window (11,009 to 11,918 ns). Most
of the run is spent loading pilot words through the register port while
the lanes have no input, and every lane writes from 10,704 ns on. The
pilot memory reads in 2.8% of the clk_q cycles of the run and 12.5% of the
window, and is written in 3.2% and 0.8%.

3 Causes and Fixes
==================

The following table gives each change, its cause from section 2 and the
expected gain. Gains of power are at TT on the whole workload run, with
the sustained window beside them where they differ.

===  ==============================================  =============  ==================
#    Change                                          Level          Expected gain
===  ==============================================  =============  ==================
L1   Clock gates for the load-enable groups of       lane           -0.65 mW,
     section 2.2 whose enable is true in half the                   -45 um2
     cycles or fewer, one gate for each enable
L2   Hold repair with the kit's hold buffers         lane, top      lane -45 um2,
     (``HB1xp67`` to ``HB4xp67``), freed for hold                   top -150 um2
     repair only
T1   Lanes' scan and test nets kept out of           top            -400 um2
     placement's repair, buffered once by the
     scan stitch
T2   Top scan chains ordered by clock leaf           top            -100 um2
T3   Clock gates on the valid maps, one for each     top            -0.58 mW,
     group of 16 entries of a lane                                  about 0 um2
T4   Clock gate on the pilot memory, open on a       top            -0.71 mW run,
     read or a write                                                -0.66 mW window
T5   Clock gates on the delay buffers' write         top            -10.4 mW run,
     clocks, open on ``out_valid``                                  0 in the window
T6   clk_core leaf of the clock generator taken      top            FF skew about
     from the trunk, so that it carries trunk                       -25 ps
     wire like the lanes
===  ==============================================  =============  ==================

3.1 Lane clock gates (L1)
-------------------------

Each gate is an instance of the project's clock gate wrapper
(``scrx_clock_gate``, an ICGx2 with its test enable on ``test_mode``), so
the gates open in scan shift and the chains shift as before. A group's
registers move to an always block on the gated clock and lose their hold
condition. A group with a synchronous reset takes the reset into the
enable (``enable | ~rst_n``), as the LMS accumulators already do. One gate
serves all registers that share an enable. The following table gives the
gates.

=================================  ==========================================  =====  ======
Gate                               Enable                                      Flops  Clock
=================================  ==========================================  =====  ======
Phase CORDIC datapath              ``start | busy``                            80     clk_core
Frequency CORDIC datapath          ``start | busy``                            80     clk_core
Output pair data                   ``pair_load``                               64     clk_core
Error capture                      ``capture``                                 60     clk_core
Error hold                         ``phase == 1``                              48     clk_core
Status snapshot                    ``phase == 2 | ~rst_core_n``                28     clk_core
Phase step                         ``phase_done | ~rst_core_n``                17     clk_core
Frequency step                     ``freq_done | ~rst_core_n``                 17     clk_core
Frequency word                     its update condition ``| ~rst_core_n``      16     clk_core
Pilot entry 0                      ``pilot_req & pilot_ack & ~request_entry``  32     clk_q
Pilot entry 1                      ``pilot_req & pilot_ack & request_entry``   32     clk_q
=================================  ==========================================  =====  ======

Each enable is the register group's whole load condition in release 1.1,
with the reset of the group's own domain where the group has one. The
CORDIC datapaths, the captures, the pair data and the pilot entries have
no reset, as before. The search mask (0.80 of the run), the acquisition's
pilot request words (11 flops), the block totals, the loop integral, the
NCO phase and the counters (0.99 and more) keep their hold multiplexers,
since a gate would cost more than it saves there. The nine clk_core gates
save the clock pins of their 410 flops in the share of cycles in which
they are closed, about 0.50 mW at 1.53 uW for each flop, and the leaf nets
behind the gates about 0.15 mW more. A trial synthesis of the gated RTL
gave 3,494.6 um2 against 3,554.3 um2 for release 1.1 (25,675 cells against
26,360), so L1 is expected to take about 45 um2 off the placed lane once
repair adds its share.

A gate's clock arrives ahead of its flops by about one leaf buffer (60 ps
at SS). An enable launched at a clk_core register then has, at SS, 889 ps
less the gate's early arrival, the setup uncertainty of 27 ps, the clock
to output of about 70 ps, the gate's setup of about 40 ps and 5% OCV on
about 600 ps of insertion (30 ps), about 660 ps. The enables are at most
a comparator and two gates deep. Two come from the lane's ports: the
resets, whose budget is 150 ps, and ``pilot_ack`` on clk_q, with 1.2 ns of
a 3.56 ns period. Sign-off times every gate's enable at SS and FF in both
modes as a clock gating check, in the lane's own run and in the project's
flat timing.

The gated flops stay on their clock, so they keep to the chains of their
domain, and the project's clock report counts them through the gate in
skew, insertion and crossing-pair figures.

3.2 Hold repair (L2)
--------------------

The flow bars every ``*xp*`` cell of the kit, which takes its hold buffers
with it. At FF with a 1 fF load, ``HB4xp67`` gives 42.5 ps in 0.102 um2
and ``BUFx2`` gives 16.4 ps in 0.073 um2, 416 against 225 ps for each um2.
The hold buffers are freed for the hold repair steps only and barred
again after them, so that no other repair uses them. The margins of the
hold repair stay those of release 1.1.

3.3 Scan nets of the top (T1, T2)
---------------------------------

Timing-driven global placement buffers every long net, the lanes' scan
inputs and the scan and test enables among them, and the scan stitch then
adds its own repeaters every 75 um on the same nets. The stitch also
builds one root buffer for every net that it finds behind placement's
buffers (346 BUFx16f). These nets are marked before global placement so
that its repair leaves them alone, and the stitch buffers them once.

The top's chains are stitched by place only, so a chain passes between
clock leaves whose arrivals differ by up to 37 ps, and hold repair buffers
those hops. Each chain is ordered by clock leaf first and by place within
a leaf.

3.4 Top clock gates (T3 to T5)
------------------------------

Each lane's valid map is split into eight groups of 16 entries. In
release 1.1 an entry changes only in reset and when it is the write
address, where it takes ``out_valid && !collision``; nothing else clears
it. A group's gate therefore opens on the clk_h cycles in which the write
address falls in it and through ``rst_h_n``, so 16 of the 128 flops are
clocked on a cycle in place of 128. The map keeps its write decode within
the group and its read multiplexer. The 64 gates cost 18 um2, and the
decode shrinks from seven address bits to four for each flop.

The pilot memory's clock gate opens on exactly the memory's chip enable,
the arbiter's ``ram_enable``, which is made on clk_q from the lanes'
requests and the register access already brought to clk_q, and the memory
keeps its chip enable, so that it does exactly what it did. The delay
buffers' write clocks are gated by ``out_valid``, which is their write
enable. Their read clocks are not gated (section 2.4). A memory's gate
hangs on the register tree one level above the leaf that would have taken
the memory's pin, so that the gated pin arrives with that leaf's registers
and not one gate delay after them, and the write data needs no more hold
repair. The top's register gates are moved up one level in the same way,
so that their flops arrive with the flops of the leaf beside them.

In the sustained window the delay buffers write on every clk_h cycle, so
their gates save power only in reset, pilot loading and acquisition. The
power goals of section 6 are met without that gain, which is the window's
share of it. Every memory figure is an estimate: it rests on the
memories' abstract Liberty views, which charge a fixed energy for each
clock edge.

3.5 Clock tree of the top (T6)
------------------------------

The clk_core skew at FF of release 1.1, 89.3 ps, is set by the clock
generator's leaf of 24 LVT delay buffers next to the root, against the
lanes' path through the trunk and branch wire (section 2 of the clk_core
skew record of release 1.1). The generator's leaf is taken from the end
of the trunk branch nearest to it, so that it carries trunk wire like the
lanes, and the balance step then adds only the delay that the lanes'
own trees add. The aim is 75 ps or less per domain at SS and FF, and 80 ps
or less for every crossing pair (90.0 ps in release 1.1).

4 What Is Left As It Is
=======================

- The estimator's datapath registers load every cycle and hold nonzero
  data in more than 89% of the cycles of the run, so gating them on zero
  data saves little, and gating them while the lane is locked would
  change the estimates after a loss of lock.
- The LMS sample and error pipelines (520 clk_q flops, 0.22 mW) could only
  be gated ahead of an update that is not known when their data enters.
- The delay buffers' read clocks (section 2.4), the FEC output register
  and the register distribution to the lanes (section 2.3).

5 Checks of the Change
======================

- ``make equiv-release`` proves the gated lane RTL equal to the lane of
  release 1.1 at its ports from reset, with ``test_mode`` and ``scan_en``
  held at 0, so that no gate's enable can lose a load term. The top's
  gates have no such proof: its memories are black boxes to the checker.
  They are covered by the bench, whose runs check every lane's FEC words,
  the words held at invalid positions and the pilot handshake against the
  reference model, and by the seed sweep (seeds 1 to 8 of every run).
- The bench and every project check run on the new RTL; mutants and
  coverage are drawn on it, and a survivor gets a test in a new file.
- Sign-off's ``equiv`` proves each level's netlist equal to its RTL, and
  the lane's equivalence job runs in continuous integration.
- Each gate's enable is timed at SS and FF in both modes (clock gating
  checks), and scan shift runs through every chain.
- Skew, insertion and crossing pairs count the gated flops and memory
  pins, before and after.

6 Goals
=======

The goals are set before the first run of the change. Each level's
configuration carries them as goals of sign-off. Power is judged as in
release 1.1.

==============================  ========  ========  ==========  ===========
Figure                          1.1       Goal      Expected    Expected,
                                                                window share
==============================  ========  ========  ==========  ===========
Lane ``power_mw``               6.04      5.55      5.39
Lane ``cell_area_um2``          4,037.7   3,980     3,945
Top ``power_mw``                91.1      86.5      74.2        84.6
Top ``cell_area_um2``           4,034.2   3,600     3,385
Block cell area                 36,336              34,945
Skew per domain, SS and FF      89.3      75 (aim)
Crossing pairs                  90.0      80 (aim)
==============================  ========  ========  ==========  ===========

The last column is the whole-run figure with only the sustained window's
share of the memory gates' gain, which is how the power goals are judged;
it is not the power of the window. The window is the bench's own, from
the cycle in which all eight lanes are locked to the end of the run. The
skew and crossing aims hold for every domain and pair at both levels, and
the record gives them before and after; no figure is expected for them,
since the tree is rebuilt.

The top's expected power counts eight lanes at 5.39 mW (-5.2 mW), the
valid maps (-0.58 mW), the pilot memory (-0.71 mW over the run, -0.66 mW
in the window) and the delay buffers' write clocks (-10.4 mW over the run,
nothing in the window). The block cell area counts eight lanes. Every other figure stays
within its target and at least as good as in release 1.1: slack, hold,
shift timing, insertion, IR drop, the loop budgets (9 clk_core cycles,
10 clk_q cycles, the NCO in one cycle) and throughput.
