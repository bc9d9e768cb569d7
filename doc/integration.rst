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
memory and eight fakeregfile_128x64 delay buffers, 214,214 cells over both
levels with buffers and ties left out (run top-s4). Samples enter from the
front end at the south edge and 4-bit LLRs leave for the FEC at the north
edge, one symbol per clk_core cycle in each lane. The block runs from one
clock, ``clk_core`` at 1.125 GHz from the chip PLL, and divides its own
clk_h and clk_q. The register port runs on ``clk_reg``. Signals route on M1
to M7, and VDD and VSS form a mesh on M8 and M9 fed from bumps above the
block.

Release 1.1 (commit e025b98) is release 1.0 with ECO 1 applied to the
top, so that a read of LOCK_CNT or SLIP_CNT clears the counter and ID
reads 0x5C580002 (section 5.1). One ``make signoff`` from a clean checkout
of it passed at both levels (runs lane-s6 and eco1-s1). Since then the
sources hold that change as register map revision 2, and ECO 1's patch,
edit script and configuration stay in commit e025b98.

Release 1.2 recovers power and area in the same outline. It changes no
port, pin, macro place, constraint or register. Inside, the lane has
eleven more clock gates on its load-enable groups, and the top gates its
valid maps (64 gates), the pilot memory's clock and the eight delay
buffers' write clocks. Every gate is an ICGx2_ASAP7_75t_L behind the
project's clock gate wrapper, with its test enable on ``test_mode``
(section 9.3). Hold repair uses the kit's hold buffers, and the top's clock
tree was rebuilt to balance the gated branches against the free ones.

Release 1.3 adds spare cells at both levels for a fix in metal alone
(section 10), moves every clock gate's test enable to ``scan_en`` so that
a capture cycle tests the enables, and lets the domain resets follow
``rst_n`` under ``test_mode`` (section 7.2). It changes no port, pin,
macro place or register. The top's clock trunk is routed with double
spacing, and the top's chains run by clock leaf.

Release 1.4 mends four faults at the ports of release 1.3 (*Release 1.4
Runs*). Every frame phase of a lane now lies within the delay buffer's
range, so the out-of-range status is gone. The register port ties each
acknowledge to its access by a tag, and its clk_reg side is reset on
leaving shift (section 7.2). Two new outputs, ``phase_q`` and
``phase_h``, give the divided clocks' phase at the south and north edges
(section 4.2). The lane is unchanged, and the top is built again in the
same outline with the same macro places.

Release 1.5 mends the register port, whose DSP side could take an access
a second time when ``rst_reg_n`` cut it after the acknowledge (*Release
1.5 Runs*). The request now comes on one of two levels chosen by the
access's tag, like the acknowledge. The lane is unchanged. The top is
built again in the same outline, with each lane's clock tap under its
lane (section 4.3).

Release 1.6 keeps the top's upper clock-tree buffers clear of the
memories' sides, where the top's IR drop of release 1.5 stood (section
8.3, *Release 1.6 Runs*). Its RTL, constraints and lane are those of
release 1.5.

Every figure below names the run that made it. Release 1.6 is commit
be5f466. One ``make signoff`` from a clean checkout of it rebuilt both
levels and passed at both levels (runs lane-s15 and top-s10), and every
project check passed (*Release Runs*, section 12). Run lane-r6 is the
lane's flow build of release 1.4, which the release run reproduced, and
run top-r31 is the top's flow build on that lane, with its ECO stage, and
top-p15 and top-p16 its partial sign-offs. "Checks" names the project's
own checks of the release run (flat timing, clock and crossing reports,
floorplan rules, cell report, scan shift and capture, clock start and
phase, pilot handshake and loop budgets).

A figure that names a run of release 1.5 or earlier (lane-s3 to lane-s14,
lane-r3 to lane-r5, top-r2 to top-r29, top-s2 to top-s9, top-p2 to
top-p12, eco1-p1) was not measured again on the build of release 1.6.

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
Die                                 467.424 x 226.8 um, 106,012 um2  top-s4
Core                                465.696 x 224.64 um, at (0.864,  top-s4
                                    1.08)
Utilization of the core, placed     61.8%                            checks
Utilization of the core, final      62.8%                            top-s4
Standard cells of the top           28,540                           top-s4
Lane die                            45.09 x 163.62 um                lane-s7
Lane utilization                    56.2%                            lane-s7
Lane pitch                          50.112 um                        top-r18
Channels between lanes and east     5.022 um                         top-r18
West column, channel to lane 0      x 0 to 50, x 50 to 66.528        top-r18
South strip                         y 0 to 21.6                      top-r18
North band                          y 185.22 to 226.8                top-r18
==================================  ===============================  ========

The top's standard cells are counted without filler, decap and tap cells.
Release 1.1 placed 34,694 (eco1-s1). The utilization counts the macros,
and it rose from placement to the final layout as the clock tree and
repair added cells.

2.2 Macro placement
-------------------

The macros stand at the places in the following table, which are those
of the final DEF of run top-r18 and of release 1.1. Lane k counts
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
run top-r25 by edge and layer. M4 pins are 0.24 x 0.024 um and M5 pins
0.024 x 0.24 um, on the routing tracks.

=====  =====  =====  ============================================  =======================
Edge   Layer  Pins   Ports                                         Span (um)
=====  =====  =====  ============================================  =======================
West   M4     1      ``clk_core``                                  y 45.996
West   M4     620    ``rst_n``, ``test_mode``, ``scan_en``,        y 47.196 to 169.068
                     ``clk_reg``, ``rst_reg_n``, ``reg_*``,
                     ``scan_in``, ``scan_out``
South  M5     25     ``phase_q``, ``fe_offset``                    x 50.652 to 65.916
South  M5     1280   ``fe_data``                                   x 73.356 to 455.580
North  M5     1      ``phase_h``                                   x 44.988
North  M5     520    ``fec_data``, ``fec_valid``                   x 67.212 to 461.724
North  M5     1      ``fec_sof``                                   x 233.724
=====  =====  =====  ============================================  =======================

From south to north the west pins run ``rst_n``, ``test_mode``,
``scan_en``, ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``,
``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``scan_in`` (from
y 64.524) and ``scan_out`` (from y 116.892), all below the pilot memory. Each
``fe_data`` pin stands directly below the lane pin that it feeds. Each
lane's 64 ``fec_data`` bits and its ``fec_valid`` bit are spread over the
lane's width. ``phase_q`` and ``fe_offset`` lie between the PLL halo and
lane 0, and ``phase_h`` above the west column, nearest the clock generator
that launches it.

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
Driver, load               BUFx2_ASAP7_75t_R, 1.1 to 1.6 fF       top-r18
Transition at the port     14 to 16 ps SS, 9 to 11 ps TT,         top-s2
                           7 to 8 ps FF
Narrowest pulse slack      359.3 ps at SS                         top-s4
=========================  =====================================  ========

The port drives one BUFx6f input through 0.17 fF of wire in run top-r18,
the same load range as in release 1.1, so the transitions measured in
run top-s2 were not measured again.

Because every register of the block takes the rising edge, the duty cycle
matters only for the pulse-width checks. The uncertainties are all that the
timing allows for the PLL's period jitter. A slower edge than the BUFx2
model at the port adds directly to the insertion delay, which has 6.2 ps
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
clk_core, so clk_h and clk_q are copies of it. The front end and the FEC
divide their own from clk_core with the phase that the *SCRX Interface
Specification*, section 1.2, gives. ``phase_q`` at the south edge and
``phase_h`` at the north edge show that phase: each is a copy of its
divided clock, launched by a clk_core register in the clock generator.

The divider delay from a lane's clk_core pin to its clk_h and clk_q pins
was measured on the routed top of run top-r2 at 108.3 to 118.7 ps at SS,
75.4 to 81.9 ps at TT and 56.6 to 61.1 ps at FF. The lane is hardened with
that delay, widened by 5%, as source latency on its divided clocks.

4.3 Insertion, skew and crossings
---------------------------------

The clock figures of the block are measured from the ``clk_core`` port in
flat timing with the parasitics of both levels, as the following table
gives. Skew is over every register and memory clock pin of the domain in
the block, the flops behind clock gates and the gated memory pins
included.

=========================================  =======  =============  =============  ========
Figure                                     Limit    SS             FF             Run
=========================================  =======  =============  =============  ========
Insertion, clk_core                        595 ps   537.5 ps       342.4 ps       checks
Insertion, clk_h                           714 ps   629.6 ps       405.9 ps       checks
Insertion, clk_q                           714 ps   592.9 ps       370.7 ps       checks
Skew, clk_core                             100 ps   63.9 ps        39.3 ps        checks
Skew, clk_h                                100 ps   72.7 ps        60.4 ps        checks
Skew, clk_q                                100 ps   35.0 ps        47.2 ps        checks
Crossing pairs, every lane                 100 ps   88.6 to        46.4 to        checks
                                                    94.5 ps        49.7 ps
Crossing pairs, top's own registers        100 ps   92.1 ps        63.6 ps        checks
=========================================  =======  =============  =============  ========

A crossing pair is a clk_core register and a clk_h or clk_q register with a
path between them. The figure is the divided clock's arrival minus
clk_core's, so it is negative where the divided clock arrives first, and
the table gives the pair of largest magnitude. The crossing report gives
every pair of every lane at SS and FF. In every lane the worst pair at SS
is the output pair's valid register, behind its clock gate on clk_core,
against the clk_h register ``out_valid`` that reads it, and lanes 0 and 7
have the largest. At the top it is the clock cell's ``rst_h_n`` against a valid-map
register of the output alignment. The least margin is in the lane pairs
(5.5 ps in lane 0 at SS), and clk_core insertion has 57.5 ps of margin at
SS. The slowest clock-pin transition at TT is 54.6 ps against 60 ps, at
the clk_h divider flop of the top's own clock cell (top-s10).

Each lane's clk_core tap buffer stands in the lane's clock window, 3 um
below the lane's clock pins, and drives the lane's ``clk_core`` pin, the
lane's divider and the leaf of its clock cell's registers over 7 to 15 um
of M5 and M6. The branch net above it carries the leg from the trunk's
strip. The generator's feed starts with its own buffer beside lane 0's
tap.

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
untouched, and the order of the two resets at power-up. After
``rst_reg_n`` the register port refuses requests for at least six clk_reg
cycles (same document, section 5.2).

5.1 Counter reads and resets since release 1.1
----------------------------------------------

Releases 1.1 and 1.2 implement revision 2 of the register map, in which a
read of LOCK_CNT or SLIP_CNT returns the count and clears that counter,
and ID reads 0x5C580002. Firmware that must also run on release 1.0 tells
the revisions apart by ID. CLEAR keeps its function, and the counters
still saturate at 0xFFFF. A read that meets an increment returns the count before it and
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
table gives those means as the sign-off timing measured them (top-s4).

=========  ===========  ==========  ==========  ==========
Clock      Mode         SS (ps)     TT (ps)     FF (ps)
=========  ===========  ==========  ==========  ==========
clk_core   func, shift  460.3       355.2       294.4
clk_h      func         537.5       408.0       336.5
clk_q      func         538.4       398.2       318.6
clk_reg    func, shift  145.3       107.2       86.2
clk_h      shift        449.4       347.7       291.3
clk_q      shift        459.3       343.7       277.7
=========  ===========  ==========  ==========  ==========

At SS no register behind a port lies more than 30.8 ps from its mean,
against 5% of the period (top-s4). That register is the reset
sequencer's ``start`` flop, which samples ``rst_n``, with 13.7 ps left.
``fe_data`` is captured inside the lanes, whose registers the clk_q mean
leaves out. Flat timing (checks) counts every port from the mean over the
lanes' registers as well, which is later, and every port meets its budget
there too.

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
``phase_q``, ``phase_h`` out           clk_core  0.0 to 0.4      0.0 to 0.4
``reg_*`` in and out                   clk_reg   0.0 to 4.0      0.0 to 4.0
``rst_n`` in                           clk_core  0.0 to 0.4      0.0 to 0.4
``rst_reg_n`` in                       clk_reg   0.0 to 4.0      0.0 to 4.0
``scan_in``, ``scan_out`` 0 to 264     clk_core  not timed       0.0 to 4.0
``scan_in``, ``scan_out`` 265          clk_reg   not timed       0.0 to 4.0
``test_mode``                          static    held at 0       held at 1
``scan_en``                            static    held at 0       held at 1
=====================================  ========  ==============  ==============

In run top-s4 the tightest output for setup is ``fec_data[51]`` with
558.5 ps of slack at SS, and for hold ``fec_data[93]`` with 43.2 ps at FF.
Flat timing (checks) gives no port a per-port figure. Its worst hold in any
domain is 5.8 ps at FF, at a configuration register of lane 3, so every
port has at least that much. The output ports on clk_q are padded 80 ps past the hold margin and
the others 40 ps (run top-r18), since flat timing counts them from the
later mean over the lanes' registers.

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
32k to 32k+18      lane k      clk_core  94 in chains 2, 4, 7, 9, 11, 14,     lane-r5
                                         16 and 18 of the lane, 93 in the
                                         others
32k+19             lane k      clk_h     66                                   lane-r5
32k+20 to 32k+31   lane k      clk_q     91 in chains 22, 24, 27, 29 and      lane-r5
                                         31 of the lane, 90 in the others
256 to 261         top         clk_h     263, 276, 269, 270, 262 and 277      top-r31
262 to 264         top         clk_q     229                                  top-r31
265                top         clk_reg   97                                   top-r31
=================  ==========  ========  ===================================  ========

Each scan flop takes the inverted output of the one before it, so a chain
of odd length delivers the complement of what entered it. The 81 flops of
the clock generator (dividers, reset sequencer, start, domain-reset,
``sync_phase``, ``phase_q`` and ``phase_h`` registers) and the spare flops
(section 10) are on no chain. The flops behind clock gates stay on the chains of their clock. The
top's chains take the flops of one clock gate in a row, and the free flops
by place within groups of about 15 um, so that a chain passes few clock
leaves.

7.2 Shift, capture and exit
---------------------------

``test_mode`` may change only while the clocks are stopped low. Every
clock gate takes ``scan_en`` on its test enable, so it is open while
``scan_en`` is 1 and follows its own enable while it is 0. Under
``test_mode`` the lanes' and the top's domain resets follow ``rst_n`` one
clk_core edge later. A scan test runs as follows:

1. Stop ``clk_core`` and ``clk_reg`` low, with ``rst_n`` and
   ``rst_reg_n`` high.
2. Set ``test_mode`` and ``scan_en`` to 1.
3. Shift: run ``clk_core`` and ``clk_reg`` at 100 MHz. A bit applied to a
   chain of length L before rising edge i is seen at its scan output
   before edge i + L, inverted where L is odd.
4. Capture: set ``scan_en`` to 0 for one or more edges. With ``rst_n``
   high the domains capture out of reset and the gates' enables are
   tested. With ``rst_n`` low from the last shift edge on, the flops load
   their reset values. The register port's clk_reg side loads its reset
   state on every clk_reg edge of capture.
5. Unload with ``scan_en`` at 1 as in step 3, and load the next pattern.
6. Exit: with ``scan_en`` at 0, hold ``rst_n`` low for at least two
   ``clk_core`` edges and give ``clk_reg`` at least one edge, stop the
   clocks low, and set ``test_mode`` to 0.
7. Raise ``rst_n`` and restart ``clk_core`` at 1.125 GHz. With R the first
   rising edge after that, the dividers restart on R + 3 and every domain
   is reset again and running from R + 19.

``scan_en`` is timed in shift mode against the ``clk_core`` port with an
input delay of up to 4 ns, at SS and FF, so it may also change between
edges at 100 MHz. Without step 6 the domains would run on the scan data
for one edge after ``test_mode`` falls, and the register port's clk_reg
side would keep the request or acknowledge that shift left in it. Scan
shift and capture can write the pilot memory, so PILOT is loaded again
after a scan test. The scan-shift simulation of the
routed netlists shifted all 266 top chains and all 32 lane chains with
this procedure, and the netlist clock-phase simulation left scan by steps
6 and 7 from every divider phase. A capture simulation on the routed top
(``make scan-capture``) shows three gates holding with their enable low
and loading with it high: a lane gate without a reset term, one with a
reset term and a valid-map group. The eight memory gates of the delay
buffers and the pilot memory's gate clock only memories, so no capture
observes their enables. No pattern generator was run and no fault
coverage is given.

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

On the testbench workload at TT the block draws 72.6 mW (top-s10), as the
following table gives. The sign-off counts each lane at the 5.228 mW of
its own run (lane-s15). The activity comes from a simulation without cell
delays, so glitch power is left out.

=========================================  ==========  ========
Part                                       Power (mW)  Run
=========================================  ==========  ========
Eight lanes, 5.228 mW each                 41.82       lane-s15
Memories, from their Liberty views         15.07       top-s10
Memories, figures of the table above       12.50       top-s10
Top's own cells                            3.16        top-s10
**Block**                                  **72.56**   top-s10
=========================================  ==========  ========

Release 1.2 drew 74.1 mW and release 1.1 91.1 mW on the same run (top-s5,
eco1-s1). About 10.4 mW of the fall from release 1.1 is in the delay
buffers' write clocks, which are gated by the write enable and toggle in
14.4% of the clk_h cycles of the workload. When every lane writes on every
clk_h cycle, as in sustained traffic, those gates save nothing, and the
block would draw about 83 mW. That figure adds back the memory gates'
gain outside the bench's sustained window, and no power run over that
window alone was made. Every memory figure rests on the memories' abstract
Liberty views and is an estimate. The spares leak 0.25 uW in each lane at
TT (lane-s10, a figure of the unchanged lane).

8.3 IR drop
-----------

The static IR-drop budget of 3% per rail is shared between the levels,
because their drops add. The following table gives the measured drop of
each level at 0.7 V.

=====  ====  ======  ==================  ===============================  ========
Level  Rail  Limit   Drop                Worst place                      Run
=====  ====  ======  ==================  ===============================  ========
Lane   VDD   1%      0.21% (1.46 mV)     lane logic cell                  lane-s15
Lane   VSS   1%      0.18% (1.23 mV)     lane clock buffer                lane-s15
Top    VDD   2%      1.30% (9.10 mV)     lane 3's delay buffer            top-s10
Top    VSS   2%      1.16% (8.09 mV)     lane 4's delay buffer            top-s10
=====  ====  ======  ==================  ===============================  ========

The sums are 1.51% on VDD and 1.34% on VSS. The alignment regions leave
only a column of about 1.5 um beside each memory's side, where a row is
fed from one end. The tree builder's upper buffers, which stand where
their loads centre and often over a memory, are moved 10.8 um clear of
the memories' sides into the regions after the tree is built. In release
1.5 they stood in those columns, and the top read 1.86% on VDD and 1.90%
on VSS at a clk_h tree buffer beside lane 5's delay buffer (top-s9). Each
level is analysed with ideal supplies at its own pins, so the drop in the
chip's bumps and package comes on top.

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
databases of both levels. For the build of release 1.2 these are those of
runs top-r18 and lane-r3.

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
                 of the clock gate cell removed (section 9.3)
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

9.3 Clock gates in scan shift
-----------------------------

Every clock gate of the block is an ICGx2_ASAP7_75t_L behind the project's
clock gate wrapper, with its SE pin on ``scan_en``. The lane has twelve
(the LMS tap update, the two CORDIC datapaths, the output pair data, the
error capture and hold, the status snapshot, the phase and frequency
steps, the frequency word and the two pilot entries), and the top has 73
(eight for each lane's valid map, one for the pilot memory and one for
each delay buffer's write clock). The kit's Liberty gives the gate three
arcs from CLK to GCLK: an unconditional arc, which alone passes a rising
edge, and two falling arcs with ``when`` conditions. Where case analysis
makes the condition ``(ENA) + (!ENA * SE)`` true, the timer takes that
conditional arc in place of the unconditional one, no rising edge passes
the gate, and the registers behind it are left untimed.

Since release 1.3 the shift constraints of both levels leave ``scan_en``
free, so no case analysis holds a gate's SE. The hand-off still carries a
copy of the kit's sequential Liberty of the gate's threshold
(``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib`` and its TT and FF files) in
which only that condition is removed from the gate's CLK to GCLK arc, and
sign-off times both levels with the same change, so that a constraint
that holds ``scan_en`` at 1 still times the gated registers.
``scripts/clock_gate_liberty.tcl`` writes each copy from the kit's file
in the build and fails unless exactly that one line per gate cell is gone
and nothing else differs. The copies take the place of the kit's files in
every session of the hand-off, at both levels and in both modes, since two
files may not define one cell.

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

The following table gives the slacks of the required cases for the build
of release 1.6. The hand-off was made from the final databases of the
release run (layouts of runs lane-r6 and top-r31) and checked against its
sign-off reports (lane-s15 and top-s10). Paths through the memories in the
top's figures are estimates.

=========  =====  ============  ==============  ==============  ===========  ========
Level      Mode   Check         Hand-off (ps)   Sign-off (ps)   Difference   Run
=========  =====  ============  ==============  ==============  ===========  ========
scrx_lane  func   setup at SS   19.584          19.584          0.000        lane-s15
scrx_lane  func   hold at FF    8.867           8.867           0.000        lane-s15
scrx_lane  shift  setup at SS   6,624.750       6,624.751       -0.001       lane-s15
scrx_lane  shift  hold at FF    9.469           9.469           0.000        lane-s15
scrx       func   setup at SS   157.306         157.306         0.000        top-s10
scrx       func   hold at FF    12.767          12.767          0.000        top-s10
scrx       shift  setup at SS   4,665.086       4,665.087       -0.001       top-s10
scrx       shift  hold at FF    12.767          12.767          0.000        top-s10
=========  =====  ============  ==============  ==============  ===========  ========

The other slacks of these sessions, setup at FF, hold at SS and the worst
at an output port, agree within 0.05 ps. In all twelve files each clock's
reference register is the one that sign-off chose for that level, mode
and corner.

Release 1.1 was checked in the same way, the lane against lane-s3 and the
top of ECO 1 (layout of run eco1-t3, ``HANDOFF_TOP_OUT=build/eco1/final``
at commit e025b98) against run eco1-p1, and every difference was within
0.05 ps.

The sign-off session also enables recovery, removal and clock gating
checks, which are settings of the timer and not of the SDC, so an
integration session must set them too.

10 Spare Cells
==============

10.1 Groups
-----------

Both levels carry spare cells for a fix in metal alone. They stand in
groups of 21 cells, placed after global placement at the grid points of
the following table and legalized with the rest. Every group holds three
NAND2xp5, three NOR2xp33, four INVx1, two AOI21xp5, two OAI21xp5, one
XOR2xp5, one BUFx2 and one SDFHx1, all LVT, two HB4xp67 (RVT) and one
TIEHIx1 and TIELOx1. A group takes 1.677 um2 in two abutting rows, and its
cells are named ``spare_gNN_`` with the cell's kind (``spare_g07_nand2_1``,
``spare_g07_flop_1``).

==================  ==============================================  ======
Level and region    Grid points (um, die coordinates)               Groups
==================  ==============================================  ======
Lane core           x 7.9, 22.5 and 37.2, y 12.6 + 23.07 k          21
                    (k = 0 to 6)
Top west column     x 9.1, 25.4 and 41.8, y 55.0 + 20.08 k          27
                    (k = 0 to 8)
Top south strip     y 20.0, x 76.6 + 50.112 k and 101.6 + 50.112 k  16
                    (k = 0 to 7), 12.5 um either side of each
                    lane's clock pins
Top north band      y 206.6, x 81.0 + 25 k (k = 0 to 14)            15
==================  ==============================================  ======

Each lane so holds 441 spare cells (35.2 um2) and the top 1,218 (97.2 um2).
The lane's grid reaches every point of its core within 18.9 um, the top's
west column within 18.3 um. *Release 1.3 ECO Readiness Plan* (runs,
section 3) derives the grids from the fixes that they serve.

10.2 How They Are Held
----------------------

Every input of a group is tied to its tie cells (NAND inputs high, the
rest low, the flop's D, SI, SE and CLK low), and outputs are open. The
gates, tie cells and tie nets are ``dont_touch``, and the flops are
``dont_touch`` from the clock tree on. No spare flop is on a scan chain or
a clock tree, and fill and decap stand around the groups. The floorplan
rules of both levels excuse a flop named ``spare_*`` from the chains only
while its clock pin is tied. Sign-off needs no entry for the spares.

10.3 A Metal-Only Change
------------------------

A fix cuts a spare gate's ties and routes its inputs and output to the
nets of the fix. A spare flop joins the clock net of the group that it
extends: a gate's output net for a flop behind a clock gate, otherwise the
nearest leaf of its domain. Its D takes one of the group's hold buffers
where hold fails, and the other serves its scan hop when it is stitched
into a chain of its own domain, within 300 flops a chain. A flop behind a
gate resets only while the gate is open, so it needs a gate whose enable
carries a reset term, or the fix adds one. The change touches M1 to M6 in
the lane and M1 to M7 at the top, and no cell, fill or diffusion moves. The
driver of every clock net that it loads is measured on the routed
database at SS and FF first, since that net's sinks move by the driver's
ps per fF, and the block is timed again with the change. A fix of two
stages needs about 45 ps of setup slack where it joins; paths with less
need a new base. Sign-off holds such a change with a ``[frozen]`` table
whose ``keep`` names ``base_layers``, ``pins`` and ``outline`` and whose
``layers`` name the metal and via layers that it may touch. No such change
has been made, and the edit script comes with the first one.

11 Limits of the Checks
=======================

The following were not checked, or checked in part:

- Capture at the test clock is timed in shift mode at both levels, with
  ``scan_en`` free. No separate capture mode with other clocks is timed.
- Equivalence with ``test_mode`` or ``scan_en`` at 1, and of the scan
  outputs. The scan-shift simulation covers the chains.
- Full equivalence proofs. 20 of 11,262 compare points of the top (top-s4)
  and 821 of 8,884 of the lane (lane-s7) rest on 20,000 random cycles.
- Equivalence of the top's clock gates with release 1.1. The memories are
  black boxes to the checker, so the gated valid maps and memory clocks
  are covered by the bench alone. The lane's gated RTL is proven equal to
  the lane of release 1.1 at its ports from reset, with ``test_mode`` and
  ``scan_en`` at 0.
- A clock gate enable stuck at 1. A capture cycle can see it at 76 of
  the 85 gates, shown by simulation for three of them (section 7.2). The
  nine memory gates cannot be seen by scan, and no pattern set or fault
  coverage exists.
- DRC on the whole die. The deck ran on 217 of 1,081 windows of the top
  (top-s4) and 36 of 85 of the lane (lane-s7). Markers of the rules that
  stock ASAP7 blocks also break are not judged.
- Devices in LVS. ASAP7 has no LVS deck. The metal was traced to the
  cells' pins, and the lanes to their own pins only.
- Antennas. The kit has no antenna rules.
- Clock-domain crossings in shift at the top, which the crossing check
  does not search (top-s4). In the lane it searches shift with
  ``scan_en`` taken as 0, so paths along the scan chains are left out
  (lane-s7).

12 Open Items
=============

12.1 Sign-off
-------------

Nothing is pending at either level. Both levels of release 1.6 passed
their whole sign-off with the goals of release 1.3 in the level's
configuration in the clean ``make signoff`` of commit be5f466 (lane-s15
and top-s10), and the project's checks passed on that build, so release
1.6 is the signed-off design (section 1).

The following table gives the goals of release 1.3 against the figures of
the 1.5 and 1.6 builds. Power is sign-off's, at TT on the whole workload
run. Cell areas count the spares unless the row says otherwise.

==================================  ==========  ==========  ==========  ========
Figure                              Goal        1.5 build   1.6 build   Run
==================================  ==========  ==========  ==========  ========
Lane ``power_mw``                   5.55        5.228       5.228       lane-s15
Lane ``cell_area_um2``              4,000       3,987.1     3,987.1     lane-s15
Lane functional cells, um2          3,980       3,951.9     3,951.9     checks
Block ``power_mw``                  76.0        72.534      72.555      top-s10
Top ``cell_area_um2``               3,600       3,241.6     3,278.0     top-s10
Skew per domain, SS and FF, ps      75 (aim)    66.9        72.7        checks
Crossing pairs, ps                  80 (aim)    94.6        94.5        checks
==================================  ==========  ==========  ==========  ========

The skew and crossing aims are not limits of the specification.

12.2 Weaknesses
---------------

The weaknesses in the following table remain, each with its figure.

================================  ========================================  ========
Weakness                          Figure                                    Run
================================  ========================================  ========
Mutants 27 and 105 of the top     survive the sign-off's draws              top-s10
Mutants 104 and 107 of the lane   survive the sign-off's control draw       lane-s15
Lane crossing pairs               up to 94.5 ps at SS, aim 80 ps            checks
Flat setup inside the lanes       +11.8 ps at SS, +19.6 ps in the lane's    checks
                                  own sign-off
Flat hold                         +5.0 ps at FF, at lane 0's input gearbox  checks
Row ends beside the memories      only upper tree buffers are kept off      top-r31
                                  them (section 8.3)
Skew and top cells by placement   clk_h skew 96.6, 66.9 and 72.7 ps and     checks
                                  top functional cells 3,419.0, 3,144.3
                                  and 3,180.8 um2 in the 1.4, 1.5 and 1.6
                                  builds
Lane clk_q tree                   up to 77 ps later with another placement  lane-r4
Power-up order                    the clk_reg side is safe only with        none
                                  ``rst_reg_n`` before ``rst_n`` is
                                  released
Register port in capture          the clk_reg side loads its reset state    none
                                  on every capture edge, so capture does
                                  not test its logic
Port cases at gate level          no netlist run shifts a pending request   none
                                  into chain 265, and none cuts an access
                                  with ``rst_reg_n``
Memory timing and power           typical view only, so an estimate         top-s10
Lane input hold                   the lane's timing view reads up to        top-r11
                                  6.2 ps more than flat timing
================================  ========================================  ========

The top's draws caught 29 of 30 mutants and 19 of 20 control mutants
(top-s10), and the lane's 30 of 30 and 18 of 20 (lane-s15), above the
limits of 85% and 70%. Mutant 27 of the top drives lane 0's status
snapshot gate from the inverted clock of a CORDIC gate, so the snapshot
loads the same values half a clk_core cycle early and no port shows it.
Mutant 105 of the top and mutants 104 and 107 of the lane change the
spacing of a lane's pilot requests, which only delays a request. The
working build's draw left mutant 0 of the top alive (a valid-map entry
of lane 1 inverted), which the run frame_phase_late now catches (*Release
1.4 Runs*, section 3).

The clk_h skew and the top's functional cells meet their aims in release
1.6 (72.7 ps and 3,180.8 um2), but they read 96.6 ps and 3,419.0 um2 in
release 1.4, and the top's first build of release 1.5 (run top-r26, before
the change of the lane taps) already read 64.6 ps, and 3,333 um2 of
standard cells in the flow's own count (3,250 um2 in top-r31). Both follow
the top's placement, which synthesis of changed RTL moves, and nothing in
the flow aims them. The top's hold buffers fell from 7,000 cells
(435.0 um2) in release 1.4 to 2,500 (150.2 um2) in the same way.

The lanes' crossing pairs stand between a clk_core register behind the
output pair gate and the clk_h register that reads it. The lane's root
delays keep clk_core 50 ps short of the divided clocks, a margin set for
an insertion limit that release 1.3's earlier trunk no longer reaches
(*Release 1.3 Runs*, section 6).

The lane's clk_q tree came out 77 ps later in run lane-r4, where only the
gates' test-enable net differed, because the placer no longer drew the
gates together and the tree builder balanced a deeper tree. The spare
groups of lane-r5 brought it back, but nothing in the flow bounds it, and
the top's insertion limit of 595 ps could not absorb it.

At lane inputs the top reads hold through the lane's timing view, which
the lane's flow wrote from its own extraction, one corner a session. In
release 1.0, flat timing read one lane input up to 6.2 ps lower (top-r11).
The ECO stage's hold margin of 12 ps covers that difference, and flat
timing of the release 1.5 build passes hold at every lane input (checks).

At power-up the clk_reg side of the register port has no clock until
``clk_reg`` runs, so no reset of the design can clear a request that it
powers up with. The *SCRX Interface Specification*, section 1.3, orders
the resets instead, and a system that releases ``rst_n`` first can see an
access that no master raised.
