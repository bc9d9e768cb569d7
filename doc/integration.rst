.. ===========================================================================
.. integration.rst : SCRX hand-off data for chip integration
.. ===========================================================================

=====================================
SCRX Integration Notes
=====================================

1 Design
========

The top ``scrx`` is a hard block of 467.424 x 226.8 um in ASAP7 that holds
eight copies of the lane partition ``scrx_lane``, one fakeram7_256x32 pilot
memory and eight fakeregfile_128x64 delay buffers, 222,187 cells over both
levels (run top-s2). Samples enter from the front end at the south edge and
4-bit LLRs leave for the FEC at the north edge, one symbol per clk_core cycle
in each lane. The block runs from one clock, ``clk_core`` at 1.125 GHz from
the chip PLL, and divides its own clk_h and clk_q. The register port runs on
``clk_reg``. Signals route on M1 to M7, and VDD and VSS form a mesh on M8 and
M9 fed from bumps above the block.

Every figure below names the run that made it. Run lane-r2 is the lane
rebuilt after the acquisition fix, and run top-r12 is the routed top of
commit 22ba25e on that lane, with its ECO. The release run built commit
22ba25e from a clean checkout with ``make signoff``, rebuilt both layouts
identically and ran the whole sign-off of the lane (lane-s4) and of the top
(top-s2). The project's own checks ran on the release build and all
passed (runs/release.rst).

The lane passes its whole sign-off (lane-s4), and the top passes its
whole sign-off (top-s2, second pass, once its figures were recorded). One
``make signoff`` from a clean checkout of release 1.0 then gave SIGNOFF
PASS at both levels with the same figures, and every project check passed.

Release 1.1 is ECO 1 on that top (layout eco1-t4): a read of LOCK_CNT or
SLIP_CNT clears the counter and ID reads 0x5C580002 (section 5.1). It adds
364 cells to the top and changes no pin, outline, clock cell or place of a
1.0 cell, and the lane is that of release 1.0. Figures below that name no
ECO run hold for both releases: the ECO's own checks gave the same clock
insertion, the same clk_core skew and the same IR drop, and section 9.4
gives its timing at the hand-off. Release 1.1 is signed off by one ``make
signoff`` from a clean checkout (runs lane-s6 and eco1-s1). After
release 1.1 the sources hold the change of ECO 1 (register map revision
2), and ``make signoff`` builds both levels from them; ECO 1's patch, edit
script and configuration stay in commit e025b98.

2 Outline
=========

2.1 Sizes
---------

The outline is set by eight lanes at 58% utilization in one row, as the
following table gives. Coordinates are in um from the south-west corner of
the die, x east and y north.

==================================  ===============================  ========
Figure                              Value                            Run
==================================  ===============================  ========
Die                                 467.424 x 226.8 um, 106,012 um2  top-s2
Core                                465.696 x 224.64 um, at (0.864,  top-s2
                                    1.08)
Utilization of the core             63.2%                            top-s2
Standard cells of the top           33,810                           top-r12
Lane die                            45.09 x 163.62 um                lane-s4
Lane utilization                    57.4%                            lane-s4
Lane pitch                          50.112 um                        top-r12
Channels between lanes and east     5.022 um                         top-r12
West column, channel to lane 0      x 0 to 50, x 50 to 66.528        top-r12
South strip                         y 0 to 21.6                      top-r12
North band                          y 185.22 to 226.8                top-r12
==================================  ===============================  ========

2.2 Macro placement
-------------------

The macros are fixed at the places in the following table, which are
those of the final DEF of run top-r12. Lane k counts
from 0 at the west end and takes ``fe_data`` bits 160k to 160k+159.

============================================================  ===================  ===========================  ======
Instance                                                      Master               Origin (um)                  Orient
============================================================  ===================  ===========================  ======
``g_lane[k].u_lane``                                          scrx_lane            (66.528 + 50.112k, 21.6)     R0
``u_output_alignment.g_lane[k].u_buffer.u_buffer.u_buffer``   fakeregfile_128x64   (103.248 + 50.112k, 190.08)  R0
``u_pilot_memory.u_ram.u_ram``                                fakeram7_256x32      (4.752, 179.28)              MY
============================================================  ===================  ===========================  ======

Each delay buffer (8.36 x 33.6 um) stands at the east end of the band
above its lane with its pins toward the west. The pilot memory
(8.36 x 42 um) stands at the top of the west column with its pins toward
the east.

2.3 PLL keep-out
----------------

The chip PLL sits in a keep-out of 45 x 40 um at the south-west corner,
with a 5 um halo. Nothing of the block is placed in x 0 to 50, y 0 to 45.
The rows start east of it, and routing obstructions on M1 to M7 keep every
signal wire out. The supply mesh crosses the keep-out on M8 and M9 only.
Three bumps lie above it (VSS at (4.864, 10) and (26.464, 10), VDD at
(8.064, 35)).

3 Pins
======

Every signal pin is placed on the edge that its neighbour faces, and the
east edge has none. The following table gives the pins of the final DEF of
run top-r12 by edge and layer. M4 pins are 0.24 x 0.024 um and M5 pins
0.024 x 0.24 um, on the routing tracks.

=====  =====  =====  ============================================  =======================
Edge   Layer  Pins   Ports                                         Span (um)
=====  =====  =====  ============================================  =======================
West   M4     1      ``clk_core``                                  y 45.996
West   M4     620    ``rst_n``, ``test_mode``, ``scan_en``,        y 47.196 to 169.068
                     ``clk_reg``, ``rst_reg_n``, ``reg_*``,
                     ``scan_in``, ``scan_out``
South  M5     24     ``fe_offset``                                 x 50.652 to 65.868
South  M5     1280   ``fe_data``                                   x 73.356 to 455.580
North  M5     520    ``fec_data``, ``fec_valid``                   x 67.212 to 461.724
North  M5     1      ``fec_sof``                                   x 233.724
=====  =====  =====  ============================================  =======================

From south to north the west pins run ``rst_n``, ``test_mode``,
``scan_en``, ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``,
``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``scan_in`` (from
y 64.524) and ``scan_out`` (from y 116.892), all below the pilot memory. Each
``fe_data`` pin stands directly below the lane pin that it feeds. Each
lane's 64 ``fec_data`` bits and its ``fec_valid`` bit are spread over the
lane's width. ``fe_offset`` lies between the PLL halo and lane 0.

The supplies are pins on M9 only. VDD and VSS each have 22 straps of
1.6 um that run the height of the die (y 1.071 to 225.729) at a pitch of
21.6 um, VDD from x 8.064 and VSS from x 4.864.

4 Clocks
========

4.1 clk_core at the port
------------------------

``clk_core`` enters on M4 at the west edge, 1 um above the PLL halo, and
must come straight from the PLL. The constraints assume the port as the
following table gives.

=========================  =====================================  ========
Figure                     Value                                  Run
=========================  =====================================  ========
Period, func               888.889 ps (1.125 GHz)
Period, shift              10 ns
Duty cycle                 50%
Setup uncertainty, func    27 ps (3% of the period)
Hold uncertainty           8 ps
Setup uncertainty, shift   300 ps
Driver, load               BUFx2_ASAP7_75t_R, 1.1 to 1.6 fF       top-s2
Transition at the port     14 to 16 ps SS, 9 to 11 ps TT,         top-s2
                           7 to 8 ps FF
Narrowest pulse slack      338.5 ps at SS                         top-s2
=========================  =====================================  ========

Because every register of the block takes the rising edge, the duty cycle
matters only for the pulse-width checks. The uncertainties are all that the
timing allows for the PLL's period jitter. A slower edge than the BUFx2
model at the port adds directly to the insertion delay, which has 23.7 ps
left at SS (section 4.3).

4.2 Dividers
------------

The block divides clk_core by 2 (clk_h, 562.5 MHz) and by 4 (clk_q,
281.25 MHz) in nine dividers. One stands in the south strip under each
lane's clock pins and one in the clock generator at the ``clk_core`` pin
for the top's own logic. Each is a pair of flops followed by one bypass mux
per output, and the generated clocks are defined on the mux outputs. clk_q
rises only with clk_h, and all nine copies start on the same clk_core edge
after reset and after scan shift. With ``test_mode`` at 1 the muxes pass
clk_core, so clk_h and clk_q are copies of it. Neither divided clock leaves
the block, so the front end and the FEC must divide their own from
clk_core with the phase that the *SCRX Interface Specification*, section
1.2, gives.

The divider delay from a lane's clk_core pin to its clk_h and clk_q pins
was measured on the routed top of run top-r2 at 108.3 to 118.7 ps at SS,
75.4 to 81.9 ps at TT and 56.6 to 61.1 ps at FF. The lane is hardened with
that delay, widened by 5%, as source latency on its divided clocks.

4.3 Insertion, skew and crossings
---------------------------------

The clock figures of the block are measured from the ``clk_core`` port in
flat timing with the parasitics of both levels, as the following table
gives. Skew is over every register of the domain in the block.

=========================================  =======  =============  =============  ========
Figure                                     Limit    SS             FF             Run
=========================================  =======  =============  =============  ========
Insertion, clk_core                        595 ps   571.3 ps       373.2 ps       top-r12
Insertion, clk_h                           714 ps   620.8 ps       394.6 ps       top-r12
Insertion, clk_q                           714 ps   618.7 ps       389.0 ps       top-r12
Skew, clk_core                             100 ps   61.8 ps        89.3 ps        top-r12
Skew, clk_h                                100 ps   76.3 ps        54.0 ps        top-r12
Skew, clk_q                                100 ps   74.5 ps        62.3 ps        top-r12
Crossing pairs, every lane                 100 ps   51.0 to        18.8 to        top-r12
                                                    58.7 ps        29.7 ps
Crossing pairs, top's own registers        100 ps   78.6 ps        88.7 ps        top-r12
=========================================  =======  =============  =============  ========

A crossing pair is a clk_core register and a clk_h or clk_q register with a
path between them. The figure is the divided clock's arrival minus
clk_core's. The crossing report gives every pair of every lane at SS and FF.
The least margins are in the skew of clk_core at FF (10.7 ps) and in the
top's own clk_h crossing pairs at FF (11.3 ps). The slowest clock-pin
transition at TT is 49.9 ps against 60 ps (top-s2).

5 Resets
========

Both resets are active low and synchronous, and each is timed as a port of
its own clock, as the following table gives.

=============  ========  ============  ==================  =================================
Port           Clock     Budget (ns)   Minimum pulse       Resets
=============  ========  ============  ==================  =================================
``rst_n``      clk_core  0.0 to 0.4    8 clk_core cycles   every register on clk_core, clk_h
                                                           and clk_q
``rst_reg_n``  clk_reg   0.0 to 4.0    4 clk_reg cycles    the clk_reg side of the register
                                                           port
=============  ========  ============  ==================  =================================

``rst_n`` is registered once by the reset sequencer. The dividers keep
running while it is low, so every divided register sees its reset. With R
the first clk_core edge at which ``rst_n`` is sampled high, clk_h and clk_q
rise first on R + 3, and every domain is running from R + 19, where the
first ``fe_data`` word is captured. The *SCRX Interface Specification*,
sections 1.2 and 1.3, gives the full sequence and what each reset leaves
untouched. After ``rst_reg_n`` the register port refuses requests for at
least six clk_reg cycles (same document, section 5.2).

5.1 Counter reads and resets in release 1.1
-------------------------------------------

Release 1.1 implements revision 2 of the register map, in which a read of
LOCK_CNT or SLIP_CNT returns the count and clears that counter, and ID
reads 0x5C580002. Firmware that must run on both releases tells them apart
by ID. CLEAR keeps its function, and the counters still saturate at
0xFFFF. A read that meets an increment returns the count before it and
leaves a count of 1, so no event is lost between reads.

Any reader clears the counters, a debugger that dumps the register map
included, so such a dump loses the counts that firmware would have read.

A reset that cuts a counter read can lose a count without a sign:

- ``rst_reg_n`` one or more clk_reg cycles after the port accepted the
  read clears the counter although ``reg_ack`` never reaches the master.
  Firmware that resets the register port during a counter read must take
  that count as unknown.
- ``rst_n`` during a counter read returns either the count from before the
  reset or the count since reset (normally 0), and clears every counter
  anyway.

After ``rst_n`` the DSP side takes a held request on clk_q edge R + 27
(30.2 ns after R) and performs it on R + 31. After ``rst_reg_n`` the port
accepts a held request on clk_reg edge G + 6, 60 ns after the first clk_reg
edge G that samples ``rst_reg_n`` high, at 100 MHz. The SCRX Interface
Specification, sections 5.2 to 5.4, gives every case.

6 Port Timing
=============

6.1 Boundary reference
----------------------

Port delays count from the mean arrival of the port's clock at the
block's registers, measured from the ``clk_core`` port (*SCRX Interface
Specification*, section 2.2). The neighbour's own clock must reach its
registers at that same time. The constraints take the mean over the top's
own registers of the clock, with the lanes and memories left out, each
register at the midpoint of its early and late arrival. The following
table gives those means as the sign-off timing measured them (top-s2).

=========  ===========  ==========  ==========  ==========
Clock      Mode         SS (ps)     TT (ps)     FF (ps)
=========  ===========  ==========  ==========  ==========
clk_core   func, shift  454.4       346.2       283.4
clk_h      func         527.5       403.9       333.5
clk_q      func         517.7       386.7       313.0
clk_reg    func, shift  178.7       133.9       108.3
clk_h      shift        447.7       349.0       292.3
clk_q      shift        438.6       332.4       272.2
=========  ===========  ==========  ==========  ==========

At SS no register behind a port lies more than 24.4 ps from its mean,
against 5% of the period (top-s2). ``fe_data`` is captured inside the
lanes, whose registers the clk_q mean leaves out. Flat timing (top-r12)
counts every port from the mean over the lanes' registers as well, which
is later, and every port meets its budget there too.

6.2 Budgets by mode
-------------------

Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 5 fF in the
constraints. The following table gives the delay outside the block for
each port in both modes. In shift every clock runs at 10 ns and the
functional ports keep their budgets.

=====================================  ========  ==============  ==============
Ports                                  Clock     func (ns)       shift (ns)
=====================================  ========  ==============  ==============
``fe_data`` in                         clk_q     0.0 to 1.6      0.0 to 1.6
``fe_offset`` out                      clk_q     0.0 to 1.6      0.0 to 1.6
``fec_*`` out                          clk_h     0.0 to 0.9      0.0 to 0.9
``reg_*`` in and out                   clk_reg   0.0 to 4.0      0.0 to 4.0
``rst_n`` in                           clk_core  0.0 to 0.4      0.0 to 0.4
``rst_reg_n`` in                       clk_reg   0.0 to 4.0      0.0 to 4.0
``scan_in``, ``scan_out`` 0 to 264     clk_core  not timed       0.0 to 4.0
``scan_in``, ``scan_out`` 265          clk_reg   not timed       0.0 to 4.0
``test_mode``                          static    held at 0       held at 1
``scan_en``                            static    held at 0       held at 1
=====================================  ========  ==============  ==============

In run top-s2 the tightest output for setup is ``fec_valid`` with 579.5 ps
of slack at SS, and for hold ``fec_data`` with 21.7 ps at FF. In flat
timing (top-r12) the tightest hold at a port is 3.5 ps at ``fe_offset`` at
FF.

7 Scan
======

7.1 Chains
----------

The block has 266 chains, each within one partition and one clock domain.
Chain c of lane k runs from ``scan_in[32k+c]`` to ``scan_out[32k+c]``, and
chains 256 to 265 are the top's own. The following table gives their
lengths.

=================  ==========  ========  ===================================  ========
Chains             Partition   Domain    Flops                                Run
=================  ==========  ========  ===================================  ========
32k to 32k+18      lane k      clk_core  94 in chains 2, 4, 7, 9, 11, 14,     lane-r2
                                         16 and 18 of the lane, 93 in the
                                         others
32k+19             lane k      clk_h     66                                   lane-r2
32k+20 to 32k+31   lane k      clk_q     91 in chains 22, 24, 27, 29 and      lane-r2
                                         31 of the lane, 90 in the others
256                top         clk_h     270                                  top-r12
257 to 261         top         clk_h     271                                  top-r12
262                top         clk_q     227                                  top-r12
263, 264           top         clk_q     228                                  top-r12
265                top         clk_reg   93                                   top-r12
=================  ==========  ========  ===================================  ========

Each scan flop takes the inverted output of the one before it, so a chain
of odd length delivers the complement of what entered it. The 79 flops of
the clock generator (dividers, reset sequencer, start, domain-reset and
``sync_phase`` registers) are on no chain.

7.2 Shift procedure
-------------------

``test_mode`` and ``scan_en`` may change only while the clocks are stopped
low, because neither is timed at the top in any mode. A scan test runs as
follows:

1. Stop ``clk_core`` and ``clk_reg`` low, with ``rst_n`` and
   ``rst_reg_n`` high.
2. Set ``test_mode`` and ``scan_en`` to 1.
3. Run ``clk_core`` and ``clk_reg`` at 100 MHz. A bit applied to a chain
   of length L before rising edge i is seen at its scan output before edge
   i + L, inverted where L is odd.
4. Stop both clocks low and set ``scan_en`` and ``test_mode`` to 0.
5. Restart ``clk_core`` at 1.125 GHz. With R the first rising edge after
   ``test_mode`` fell, the dividers restart on R + 3 and every domain is
   reset again and running from R + 19.

At least one ``clk_core`` edge must occur while ``test_mode`` is 1. The
scan-shift simulation of the routed netlists of the release run shifted
all 266 top chains and all 32 lane chains with this procedure, ``clk_reg``
in phase with ``clk_core``.

8 Power
=======

8.1 Supplies and bumps
----------------------

Lanes route on M1 to M6 and bring their supplies up on M6 straps. The top
drops M7 straps onto them and carries VDD and VSS on M8 and M9. Each rail
is fed from its own staggered array of bumps on the vertical M9 straps of
the block, as the following table gives. Coordinates are the bump centres
in um from the south-west corner of the block. Every bump is taken as a
16 um pad that lands on one M9 strap of its rail.

=====  =====  ==========================================  ====================  =====
Rail   Layer  Columns (x)                                 Rows (y)              Bumps
=====  =====  ==========================================  ====================  =====
VDD    M9     8.064 + 43.2 i, i = 0..10, and 461.664      35 + 50 j, j = 0..3   48
VSS    M9     4.864, and 26.464 + 43.2 i, i = 0..10       10 + 50 j, j = 0..4   60
=====  =====  ==========================================  ====================  =====

Each rail's bumps are 43.2 um apart in x and 50 um apart in y, on every
other strap of the rail, with one more column at the edge that its array
leaves open. The VSS array is offset from the VDD array by half a pitch in
x and 25 um in y. The static IR-drop analysis feeds each bump at five
points along its strap, 3 um apart.

8.2 Power figures
-----------------

For IR analysis the memories draw the figures in the following table, and
each lane draws what its own workload gives.

===================  ======  ==========
Macro                Count   Power (mW)
===================  ======  ==========
fakeregfile_128x64   8       1.5 each
fakeram7_256x32      1       0.5
===================  ======  ==========

On the testbench workload at TT the block draws 91.1 mW, of which 87.0 mW
is in the macros and 4.1 mW in the top's own cells (top-s2). The
sign-off counts each lane at the 6.04 mW of its own run (lane-s4). The
activity comes from a simulation without cell delays, so glitch power is
left out.

8.3 IR drop
-----------

The static IR-drop budget of 3% per rail is shared between the levels,
because their drops add. The following table gives the measured drop of
each level at 0.7 V.

=====  ====  ======  ==================  ===============================  ========
Level  Rail  Limit   Drop                Worst place                      Run
=====  ====  ======  ==================  ===============================  ========
Lane   VDD   1%      0.19% (1.35 mV)     lane clock buffer                lane-s4
Lane   VSS   1%      0.19% (1.36 mV)     lane clock buffer                lane-s4
Top    VDD   2%      1.78% (12.5 mV)     lane 3 delay buffer              top-s2
Top    VSS   2%      1.58% (11.1 mV)     lane 4 delay buffer              top-s2
=====  ====  ======  ==================  ===============================  ========

The sums are 1.97% on VDD and 1.78% on VSS. Each level is analysed with
ideal supplies at its own pins, so the drop in the chip's bumps and
package comes on top.

9 Views and Corners
===================

The block is timed at the three corners of the following table, each with
5% OCV early and late on cells and nets. ASAP7 has one set of RC rules,
which serves every corner.

======  =======  ===========  ==============================================
Corner  Supply   Temperature  Use
======  =======  ===========  ==============================================
SS      0.63 V   100 C        setup, insertion, skew, crossings
TT      0.7 V    25 C         power, IR drop, clock-pin slew
FF      0.77 V   0 C          hold, skew, crossings
======  =======  ===========  ==============================================

``make handoff`` collects the views of the following table into
build/handoff, with a manifest that names the stage, commit, corner and
mode of each file. It runs as the last step of ``make signoff``, once every
project check has passed, and takes the layout views from the final
databases of both levels (top-r12 and lane-r2).

===============  ==================================================  ===============
View             Content                                             Corners
===============  ==================================================  ===============
GDS              top with the lanes merged, and the lane alone
LEF              abstract of the top and of the lane
Netlist          Verilog of the top and of the lane, scan stitched
SPEF             parasitics of the top and of the lane, extracted    SS, TT, FF
                 as sign-off extracts them
SDC              both levels, func and shift, one file per corner    SS, TT, FF
Liberty          timing view of the top and of the lane, func mode   SS, TT, FF
Liberty          the kit's LVT sequential cells, with one condition  SS, TT, FF
                 of the lane's clock gate removed (section 9.3)
Crossing report  every crossing pair of every lane                   SS, FF
===============  ==================================================  ===============

The top's timing views leave out the port driver and the derates, which the
chip applies itself.

The memories have a typical view only, and the constraints derate their
arcs by 10% either way at every corner. Every timing figure of a path that
starts or ends at a memory, the top's timing views at all three corners,
the power and the IR drop rest on that model and are estimates. The GDS
holds no layout for the memories, which are abstracts to be replaced by
the chip's own memory views.

9.1 Parasitics
--------------

Each level's SPEF is extracted from its final DEF with the platform's rule
file and the cut resistances that the technology LEF leaves out, as
sign-off extracts it. The router's own SPEF, which the hand-off carried
before, read the lane's worst setup slack at SS as 15.7 ps against
sign-off's 22.5 ps (lane-s3).

9.2 Constraints
---------------

The project's own constraints measure each port's reference clock arrival
in the timing session, through the sign-off installation's procedure, and
the lane's constraints read the corner from the environment. Neither works
outside the project, so the hand-off holds generated files instead, named
``LEVEL_MODE_CORNER.sdc`` (``scrx_func_ss.sdc`` to
``scrx_lane_shift_ff.sdc``, twelve in all). They load in a plain OpenSTA
session with the hand-off views alone. Nothing is sourced and no variable
of the environment is read.

Each file is the project's file of its level and mode with every port
delay resolved to a number for its corner. The number is the budget with
the clock's delay at one register near the mean arrival of the port's
registers, as sign-off's timer takes it, added for an input and subtracted
for an output:

- An input adds the latest arrival at that register to its ``-max``
  budget and the earliest to its ``-min`` budget.
- An output subtracts, for ``-max``, the late network delay with the early
  source latency and, for ``-min``, the early network delay with the late
  source latency. This is how the timer treats an output delay that has a
  reference pin.

The delays carry ``-source_latency_included``, because the number already
holds the source latency of the lane's divided clocks and the insertion of
the top's generated clocks. A comment above each block gives the register
and the delays. The reference register and its delays differ by corner, so
every corner has its own file. Clocks, uncertainties, derates, case
analysis, exceptions, drivers and loads are those of the project's files.
The lane's divider and bypass latency is the corner's row of its table, and
every file ends by propagating all clocks.

``scripts/handoff_sdc.tcl`` writes each file in a session like sign-off's
timing of one corner: the final DEF, the hand-off SPEF, the corner's
Liberty (at the top with the lane's timing view and the memories), the
project's constraints and propagated clocks.

9.3 Clock gate in scan shift
----------------------------

The LMS tap update is clocked through one clock gate (ICGx2_ASAP7_75t_L),
whose SE pin follows ``test_mode``. In scan shift the constraints hold
``test_mode`` at 1, so the gate is held open. The kit's Liberty gives the
gate three arcs from CLK to GCLK: an unconditional arc, which alone passes
a rising edge, and two falling arcs with ``when`` conditions. Once case
analysis makes the condition ``(ENA) + (!ENA * SE)`` true, the timer takes
that conditional arc in place of the unconditional one. No rising edge of
clk_q then passes the gate, and the registers behind it are left unclocked
and untimed in shift mode.

The hand-off therefore carries a copy of the kit's sequential Liberty of
the gate's threshold (``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib`` and its TT
and FF files) in which only that condition is removed from the gate's CLK
to GCLK arc. Sign-off times the lane with the same change.
``scripts/clock_gate_liberty.tcl`` writes each copy from the kit's file in
the build and fails unless exactly that one line per gate cell is gone and
nothing else differs. The copies take the place of the kit's files in
every session of the hand-off, at both levels and in both modes, since two
files may not define one cell. The top instantiates no clock gate of its
own, so its figures are the same with either file.

Integration must time the lane's scan shift with these copies, or with an
equivalent fix of the gate's arcs. With the kit's files the lane's worst
setup slack in shift at SS reads 6,906.857 ps against sign-off's
6,600.313 ps, because the paths of the gated registers are missing.

9.4 Check against sign-off
--------------------------

``make handoff`` also runs ``make handoff-timing``. In a plain OpenSTA
session for each level, mode and corner (SS and FF), it reads the hand-off
netlist, SPEF, Liberty and SDC, enables recovery, removal and clock gating
checks as sign-off does, and compares four slacks with the level's sign-off
report: the worst setup and hold slack (figures ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns``) and the worst at an output port (the
slack check's items ``output_setup/MODE/CORNER`` and
``output_hold/MODE/CORNER``). It fails on a difference over 1 ps, on a
driver with a load but no parasitics, and on a missing report, a missing
figure or a line that it cannot read. The reports are
``HANDOFF_LANE_REPORT`` and ``HANDOFF_TOP_REPORT``, and
``HANDOFF_TOP_OUT`` names the top's layout, so that an ECO of the top is
checked against its own sign-off. ``make handoff-timing-selftest`` first
passes the lane's functional SDC at SS, then shows that the check fails on
a copy with the ``fe_data`` budget 2 ns later and on a report without the
setup figure.

Before its sessions the check also fails if either netlist holds a clock
gate cell for which the hand-off carries no Liberty copy (section 9.3).

The following table gives the slacks of the required cases. The lane was
checked against lane-s3, the whole sign-off of lane-r2. The top is that of
ECO 1 (``HANDOFF_TOP_OUT=build/eco1/final`` at commit e025b98, layout of run eco1-t3),
checked against run eco1-p1, a sign-off run of the ECO's configuration
with the logic, timing, layout and deck checks. Paths through the memories in the top's figures are estimates.

=========  =====  ============  ==============  ==============  ===========  ========
Level      Mode   Check         Hand-off (ps)   Sign-off (ps)   Difference   Run
=========  =====  ============  ==============  ==============  ===========  ========
scrx_lane  func   setup at SS   22.540          22.540          0.000        lane-s3
scrx_lane  func   hold at FF    10.027          10.027          0.000        lane-s3
scrx_lane  shift  setup at SS   6,600.313       6,600.313       0.000        lane-s3
scrx_lane  shift  hold at FF    10.027          10.027          0.000        lane-s3
scrx       func   setup at SS   21.462          21.462          0.000        eco1-p1
scrx       func   hold at FF    14.430          14.430          0.000        eco1-p1
scrx       shift  setup at SS   3,833.302       3,833.302       0.000        eco1-p1
scrx       shift  hold at FF    14.430          14.430          0.000        eco1-p1
=========  =====  ============  ==============  ==============  ===========  ========

The other slacks of these sessions, setup at FF, hold at SS and the worst
at an output port, agree within 0.05 ps. In all twelve files each clock's
reference register is the one that sign-off chose for that level, mode
and corner.

The sign-off session also enables recovery, removal and clock gating
checks, which are settings of the timer and not of the SDC, so an
integration session must set them too.

10 Limits of the Checks
=======================

The following were not checked, or checked in part:

- Capture in scan mode at the top. The top's shift constraints hold
  ``scan_en`` at 1 and time only shifting. The lane's shift
  constraints time capture as well.
- Equivalence with ``test_mode`` or ``scan_en`` at 1, and of the scan
  outputs. The scan-shift simulation covers the chains.
- Full equivalence proofs. 24 of 11,253 compare points of the top (top-s2)
  and 827 of 8,884 of the lane (lane-s4) rest on 20,000 random cycles.
- DRC on the whole die. The deck ran on 217 of 1,081 windows of the top
  (top-s2) and 36 of 85 of the lane (lane-s4). Markers of the rules that
  stock ASAP7 blocks also break are not judged.
- Devices in LVS. ASAP7 has no LVS deck. The metal was traced to the
  cells' pins, and the lanes to their own pins only.
- Antennas. The kit has no antenna rules.
- Clock-domain crossings in shift, which the crossing check does not
  search.

11 Open Items
=============

11.1 Sign-off
-------------

Nothing is pending at either level. The release build's first pass of the
top's sign-off failed its record check, since the project's sign-off table
still held the figures of the earlier top layout. With the figures
recorded, the top passed, and a clean ``make signoff`` of release 1.0
passed at both levels (the Release Run record, section 5).

11.2 Weaknesses
---------------

The weaknesses in the following table remain, each with its figure.

================================  ========================================  ========
Weakness                          Figure                                    Run
================================  ========================================  ========
Mutants 9 and 102 of the top      survive the sign-off's mutant draw, fail  top-s2
                                  the pilot handshake check
Mutant 13 of the top              survived the draw of top-s2; caught       top-s2
                                  since the bench change of commit e2ba278
Mutant 110 of the top             not proved equivalent (inconclusive       top-s2
                                  after 900 s), no bench check
clk_core trunk slope              about 17 ps from west to east at the      top-r8
                                  lanes' clk_core pins
Memory timing                     typical view only, so an estimate         top-s2
Lane input hold                   the lane's timing view reads up to        top-r11
                                  6.2 ps more than flat timing
CI duration                       1,221 s against an aim of 20 minutes      CI
================================  ========================================  ========

The top's draw caught 28 of 30 mutants and 18 of 20 control mutants
(top-s2), above the limits of 85% and 70%. Mutants 9 and 102 make lane 5
or lane 7 request the second word of its pilot sequence 7 or 4 clk_q
cycles after the first, against one request per 8 clk_q cycles. No port of
the top shows the early request, so they survive the sign-off's own bench.
The pilot handshake check binds a monitor into every lane of every top run
and fails on both (*Bench and Mutants, First Pass*, section 3).

Mutant 13 inverts bit 17 of lane 0's ``total_sum`` in the saturation
test that drives ``total_held`` in the status block, so that a negative
frequency word reads as -32768. It survived top-s2, since no run gave lane
0 a negative offset. The bench of commit e2ba278 gives lane 0 the
negative offset of reset_core and catches it (*Bench and Mutants, First
Pass*, section 4).

Mutant 110 holds lane 2's phase CORDIC busy flag at 1. The equivalence
checker stopped inconclusive at its wall budget of 900 s, because it lets
the three clocks tick freely while the argument for equivalence rests on
one CORDIC start every 32 clk_core cycles. No port of the lane or the top
shows the second result, and no bench check covers it.

The trunk's branch levels leave each west buffer's input 1.5 to 3.2 ps
behind the east one's, from the legalized buffer positions and the jogs
into their pins. The slope sums to about 17 ps across the lanes
(*Top Closure*, section 5). It lies within the skew limit and was not
traced further.

At lane inputs the top reads hold through the lane's timing view, which
the lane's flow wrote from its own extraction. Flat timing reads one lane
input up to 6.2 ps lower. The ECO's hold margin of 12 ps covers that
difference.

The CI run took 1,221 s on a loaded machine, against the aim of 20
minutes.
