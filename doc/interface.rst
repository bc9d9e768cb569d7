.. ===========================================================================
.. interface.rst : SCRX ports, registers and port behaviour
.. ===========================================================================

=====================================
SCRX Interface Specification
=====================================

SCRX receives eight DP-16QAM subcarriers from the front end, one per lane,
and delivers 4-bit LLRs to the FEC. The top ``scrx`` holds eight copies of
the lane partition ``scrx_lane`` and the shared clock generator, register
port, pilot memory, laser-offset combiner, counters and output alignment.
The signal processing inside a lane is defined in the block specification
(SCRX Receiver Block Specification, section 4).

1 Clocks and Resets
===================

1.1 Clocks
----------

The block uses the four clocks in the following table.

=========  ============  ==========================================  ==========
Clock      Period (ps)   Source                                      Relation
=========  ============  ==========================================  ==========
clk_core   888.889       port ``clk_core``                           master
clk_h      1777.778      divide-by-2 of clk_core inside the block    synchronous
clk_q      3555.556      divide-by-4 of clk_core inside the block    synchronous
clk_reg    10000         port ``clk_reg``                            asynchronous
=========  ============  ==========================================  ==========

clk_h and clk_q are not ports of the top. Every rising edge of clk_q
coincides with a rising edge of clk_h, and every rising edge of clk_h with
a rising edge of clk_core. In scan shift (``test_mode`` = 1) the dividers are
bypassed and clk_h and clk_q are copies of clk_core.

1.2 Reset release and the first divided edges
---------------------------------------------

``rst_n`` is active low and synchronous to clk_core. Let edge R be the first
rising edge of clk_core at which ``rst_n`` is sampled high after a reset.
The following table gives the edges that follow, counted in clk_core rising
edges. The same figures hold when ``test_mode`` falls with ``rst_n`` high,
with R the first clk_core rising edge after the fall.

==============================================  =================
Event                                           clk_core edge
==============================================  =================
``rst_n`` sampled high                          R
First rising edge of clk_h and clk_q            R + 3
Last clk_q edge that sees the domain resets     R + 15
First clk_q edge with every domain running      R + 19
First ``fe_data`` word captured (symbol 0)      R + 19
==============================================  =================

All nine copies of clk_h and clk_q start on the same edge. The
dividers run while ``rst_n`` is low, are held low on R + 2, and restart
on R + 3. From then on clk_h rises on R + 3 + 2i and clk_q on
R + 3 + 4i. The front end and the FEC must run their own dividers so
that their clk_h and clk_q rise on these edges.

``phase_q`` and ``phase_h`` give these edges at the boundary. Each is a
copy of its divided clock launched by a clk_core register: ``phase_q`` is
1 in the two clk_core cycles that begin on R + 3 + 4i and R + 4 + 4i, and
``phase_h`` in the cycle that begins on R + 3 + 2i. Both are 0 from the
first clk_core edge with ``test_mode`` at 1 until R + 3. Sampled on
clk_core, ``phase_q`` reads 1 on edges R + 4 + 4i and R + 5 + 4i, so a
neighbour's clk_q must rise on the third edge after each edge at which the
sample turns to 1. ``phase_h`` reads 0 on edges R + 5 + 2i, on which clk_h
rises.

The minimum ``rst_n`` pulse is 8 clk_core cycles, so that every register on
clk_h and clk_q sees its reset before release. The minimum ``rst_reg_n``
pulse is 4 clk_reg cycles.

1.3 What each reset does
------------------------

``rst_n`` alone resets every register on clk_core, clk_h and clk_q. Let E
be the first clk_core edge at which ``rst_n`` is sampled low. The domain
resets reach the lanes and the top's own logic on E + 3, and the divided
clocks keep running, so every register on clk_h and clk_q is reset on
one of its edges from E + 3 to E + 7. ``fec_valid`` and ``fec_sof``
therefore fall on a clk_h edge from E + 3 to E + 5, before ``rst_n`` can
be released, and stay low until a valid word is read after R + 19. The
dividers also run from whatever state they power up in, so the same holds
after power-up. A four-state simulation cannot show that, because the
dividers' power-up state is unknown. In such a simulation the divided
domains are unknown until the dividers are held on R + 2, and known from
R + 3 on. ``fe_offset`` is 0 from the first clk_q edge after E + 3 until
its first update. ``rst_n`` does not touch the pilot memory contents, the
delay buffer contents or the clk_reg side of the register port.

``rst_reg_n`` alone resets the clk_reg side of the register port. It does
not touch the DSP side or the configuration registers. In revision 1 it
does not touch the counters either. In revision 2 a read of LOCK_CNT or
SLIP_CNT that ``rst_reg_n`` cuts after the port has accepted it still
clears its counter (section 5.2).

The clk_reg side keeps its state until a clk_reg edge resets it. At
power-up, ``rst_reg_n`` must therefore be asserted for at least 4 clk_reg
cycles, with clk_reg running, before ``rst_n`` is released. Otherwise a
request in the power-up state is performed once the DSP side leaves reset.
Under ``test_mode`` every clk_reg edge with ``scan_en`` at 0 also loads
the clk_reg side's reset state, so leaving shift by the exit steps of the
integration notes (SCRX Integration Notes, section 7.2) leaves it reset,
and ``rst_reg_n`` is not needed after a scan test.

1.4 Modes
---------

The block has two modes, given in the following table.

=======  ===========  ==================================================
Mode     test_mode    Clocks
=======  ===========  ==================================================
func     0            clk_core 1.125 GHz, clk_h and clk_q divided
shift    1            every clock at 100 MHz, dividers held and bypassed
=======  ===========  ==================================================

``test_mode`` may change only while clk_core is stopped low, and at
least one clk_core edge must occur while it is 1. While
``test_mode`` is 1 the reset sequencer, the start pipelines and the
``sync_phase`` counter are held in their reset state and are not on any
scan chain, so that leaving shift runs the start sequence of section 1.2.
Every domain is therefore reset again when shift ends.

Under ``test_mode`` a scan pattern is shifted with ``scan_en`` at 1 and
captured with ``scan_en`` at 0. Every clock gate is open while ``scan_en``
is 1 and follows its own enable while it is 0, so a capture edge tests the
enables. The domain resets of the lanes and the top follow ``rst_n`` one
clk_core edge later: the tester holds ``rst_n`` high to capture with the
domains out of reset, and low to load reset values. The gates of the
delay buffers and the pilot memory clock only memories, so no capture
observes their enables.

2 Top Ports
===========

2.1 Port list
-------------

The top ``scrx`` has the ports in the following table. Lane k of a bus
holds the bits given in the width column.

==============  =====  ======  ========  =========================================  =====
Port            Dir    Width   Clock     Function                                   Edge
==============  =====  ======  ========  =========================================  =====
clk_core        in     1       --        main clock, 1.125 GHz                      west
rst_n           in     1       clk_core  reset, active low                          west
clk_reg         in     1       --        register port clock, 100 MHz               west
rst_reg_n       in     1       clk_reg   register port reset, active low            west
fe_data         in     1280    clk_q     samples, lane k on 160k+159 to 160k        south
fe_offset       out    24      clk_q     coarse frequency correction                south
phase_q         out    1       clk_core  copy of clk_q (section 1.2)                south
fec_data        out    512     clk_h     LLRs, lane k on 64k+63 to 64k              north
fec_valid       out    8       clk_h     word valid, bit k for lane k               north
fec_sof         out    1       clk_h     frame start in bits 31:0 of every lane     north
phase_h         out    1       clk_core  copy of clk_h (section 1.2)                north
reg_req         in     1       clk_reg   access request                             west
reg_we          in     1       clk_reg   1 for a write                              west
reg_addr        in     16      clk_reg   word address                               west
reg_wdata       in     32      clk_reg   write data                                 west
reg_ack         out    1       clk_reg   access acknowledge                         west
reg_rdata       out    32      clk_reg   read data, valid while reg_ack is 1        west
test_mode       in     1       static    1 in scan shift                            west
scan_en         in     1       static    scan enable                                west
scan_in         in     266     shift     chain inputs                               west
scan_out        out    266     shift     chain outputs                              west
==============  =====  ======  ========  =========================================  =====

Scan chains 32k to 32k+31 belong to lane k, chains 256 to 265 to the top.
Each chain holds at most 300 flops of one clock domain.

2.2 Timing at the ports
-----------------------

Port delays count from the mean arrival of the port's clock at the
registers that launch or capture it. The following table gives the
budgets. The neighbour's own clock must reach its registers at that same
mean arrival, measured from the ``clk_core`` port. The figures measured
on the routed block are given in the integration notes (SCRX Integration
Notes, section 6.1).

============  ========  ================  ================
Ports         Clock     Input delay (ns)  Output delay (ns)
============  ========  ================  ================
fe_data       clk_q     0.0 to 1.6        --
fe_offset     clk_q     --                0.0 to 1.6
fec_*         clk_h     --                0.0 to 0.9
phase_*       clk_core  --                0.0 to 0.4
reg_*         clk_reg   0.0 to 4.0        0.0 to 4.0
============  ========  ================  ================

Every port is driven by a BUFx2 and loaded with 5 fF in the constraints.

3 Front-End Interface
=====================

``fe_data`` carries four symbols per clk_q cycle for each lane. Symbol j
(0 to 3) of lane k is on bits 160k+40j+39 to 160k+40j, and symbol 0 is the
earliest. Each 40-bit symbol holds two T/2-spaced samples per polarization,
each a complex number with 5-bit two's complement I and Q, as the
following table gives.

=======  ======================================
Bits     Field
=======  ======================================
4:0      X polarization, on-time sample, I
9:5      X polarization, on-time sample, Q
14:10    X polarization, half-symbol sample, I
19:15    X polarization, half-symbol sample, Q
24:20    Y polarization, on-time sample, I
29:25    Y polarization, on-time sample, Q
34:30    Y polarization, half-symbol sample, I
39:35    Y polarization, half-symbol sample, Q
=======  ======================================

The nominal 16QAM levels at the input are -12, -4, 4 and 12. ``fe_data``
is sampled on every clk_q edge from R + 19 on. Words sampled earlier are
discarded.

``fe_offset`` is the absolute coarse frequency correction that the front
end applies, in two's complement units of 2^-24 turn per symbol. The front
end adds C / 2^24 turn to the phase of its correction at every symbol, so
a change of C changes the frequency without a phase step. It changes at most once per pilot block (32 symbols, 8 clk_q
cycles). The combiner samples the lanes on the clk_q edges R + 19 + 32j,
and ``fe_offset`` takes the result three clk_q edges later, on
R + 31 + 32j. The update rule is given in the block specification (SCRX
Receiver Block Specification, section 5.4).

4 FEC Interface
===============

Each clk_h cycle carries one 64-bit word per lane, which holds two symbols
with the earlier in bits 31:0. A symbol holds 32 bits of LLRs, given in the
following table. A positive LLR favours the bit value 0.

=======  ==========================================
Bits     Field
=======  ==========================================
3:0      X, I, sign bit (1 for a negative level)
7:4      X, I, magnitude bit (1 for an outer level)
11:8     X, Q, sign bit
15:12    X, Q, magnitude bit
19:16    Y, I, sign bit
23:20    Y, I, magnitude bit
27:24    Y, Q, sign bit
31:28    Y, Q, magnitude bit
=======  ==========================================

A frame is 256 symbols, 128 words, and starts with pilot 0 of a pilot word
(SCRX Receiver Block Specification, section 4.8). ``fec_sof`` is 1 on the
word that holds the frame start of every valid lane in its bits 31:0, and
only when at least one lane is valid. The alignment reference is
free-running from reset and never moves, so all valid lanes leave their
frame starts on the same clk_h cycle. ``fec_valid[k]`` is 1 on words of lane
k that were written while lane k was locked. A lane that loses lock drops
its ``fec_valid`` bit after the last word it wrote while locked, and a lane
that relocks raises it with the first word of its next frame. Other lanes
are not disturbed.

A lane's word at frame position a is read when the reference reaches a.
Its delay through the delay buffer therefore lies between 1 and 128 clk_h
cycles. A word written on the clk_h cycle in which the reference reads its
address is read 128 clk_h cycles later, with its valid flag, so every
frame phase is within range.

5 Register Port
===============

5.1 Handshake
-------------

The register port is a four-phase request and acknowledge interface on
clk_reg. The master holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
from raising ``reg_req`` until it sees ``reg_ack``. The block raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read.
The master then lowers ``reg_req``, and the block lowers ``reg_ack``. The
master raises the next request only after ``reg_ack`` is low. For a write,
``reg_rdata`` is 0.

The DSP side runs on clk_q, behind two-flop synchronizers in both
directions. It takes an access on the first clk_q edge at which it sees the
request, and performs it exactly once.

5.2 Resets during an access
---------------------------

The DSP side also drives a busy level, high from the clk_q edge at which
it takes an access until it lowers its acknowledge. After ``rst_reg_n``
the port refuses requests until the synchronized busy level and the
synchronized acknowledge have both been low for six consecutive clk_reg
cycles. Six cycles cover the synchronizer round trip, from a request that
the DSP side took just before the reset to its busy level reaching
clk_reg, for clk_reg at 100 MHz or slower. A low acknowledge alone does
not show that the DSP side is idle, because an access taken before the
reset may still be waiting for the pilot memory. A request raised earlier
is held by the master and taken once the port is ready. ``reg_ack`` is
low during and after ``rst_reg_n`` until a new access completes.

An access cut by ``rst_reg_n`` is lost, except that a write the DSP side
has already taken still completes. The master must issue it again. In
revision 2 the same holds for a read of LOCK_CNT or SLIP_CNT. The port
raises its request on the clk_reg edge that accepts the read and holds it
for at least one clk_reg cycle, in which a clk_q edge always samples it,
so the DSP side takes the read even if ``rst_reg_n`` then clears the
request. If ``rst_reg_n`` acts one or more clk_reg cycles after the
accepting edge, the counter is therefore cleared, whether or not
``reg_ack`` reaches the master. A repeated read then returns only the
events since that clear, and the count that the cut read carried is lost
without a sign. Firmware that resets the register port while such a read
is outstanding must take the count as unknown. If ``rst_reg_n`` acts on
the accepting edge itself, no request is raised and the counter is left
as it was.

An access cut by ``rst_n`` waits. The DSP side takes no request while it is
in reset, and takes the held request after the clk_q domain leaves reset. A
write that the DSP side had taken before ``rst_n`` may then be performed
twice, which leaves the same result. In revision 2 a read of LOCK_CNT or
SLIP_CNT cut by ``rst_n`` returns one of two values. The acknowledge of a
read that the DSP side finished before the clk_q domain reset acts is high
for about 3.6 ns (one clk_q cycle). If a clk_reg edge samples it in that
time, the master gets the count from before the reset. Otherwise the held
request is taken again after reset and returns the count since reset
(normally 0), which that read then clears. After a short ``rst_n`` a read
that the master has already received can also be taken a second time, with
its result dropped, which clears the count since reset. ``rst_n`` clears
every counter, so no count from before the reset is kept in either case.
The port raises each request, and the DSP side its acknowledge, on one of
two levels chosen by a tag that alternates from one access to the next. An
access taken a second time therefore never completes a later one.

The earliest access after each reset is as follows, for a request that the
master already holds high. After ``rst_n`` the DSP side takes it on clk_q
edge R + 27 (30.2 ns after R at 1.125 GHz, where R is given in section 1.2)
and performs it on R + 31, which is where a counter read clears the
counter. After ``rst_reg_n`` the port accepts it on clk_reg edge G + 6
(60 ns after G at 100 MHz), where G is the first clk_reg rising edge at
which ``rst_reg_n`` is sampled high.

5.3 Register map
----------------

Addresses are word addresses. Unmapped addresses read as 0 and ignore
writes. Bits that the tables do not list read as 0 and ignore writes. The
map has two revisions, which ID tells apart. Revision 1 is release 1.0.
Revision 2 is release 1.1, in which a read of LOCK_CNT or SLIP_CNT also
clears the counter that it reads. The following table gives the map, with
the revision that each entry holds for.

==============  =========  ====  ===========================================
Address         Name       Type  Contents
==============  =========  ====  ===========================================
0x0000          ID         RO    0x5C580001 in revision 1, 0x5C580002 in
                                 revision 2
0x0001          COMB_CTRL  RW    3:0 comb_shift (8), 8 comb_hold (0)
0x0002          COARSE     RO    23:0 current ``fe_offset``
0x0003          ALIGN      RO    7:0 ``fec_valid`` by lane
0x0004          CLEAR      WO    7:0 clear lock counter k, 15:8 clear slip
                                 counter k, reads as 0
0x0100 + 16k    LANE_CTRL  RW    lane k configuration, table below
0x0101 + 16k    LANE_STAT  RO    lane k status, table below
0x0102 + 16k    LANE_FREQ  RO    15:0 lane k total frequency correction,
                                 signed, 2^-16 turn per symbol
0x0103 + 16k    LOCK_CNT   RO    15:0 lane k lock acquisitions, saturating;
                                 a read clears it in revision 2
0x0104 + 16k    SLIP_CNT   RO    15:0 lane k corrected slips, saturating;
                                 a read clears it in revision 2
0x1000 + a      PILOT      RW    pilot memory word a, a = 0 to 255
==============  =========  ====  ===========================================

In revision 2 every read of LOCK_CNT or SLIP_CNT clears that counter, once
for each register access, on the clk_q edge that captures the value that
it returns. Any reader clears them, a debugger that dumps the register map
included, so such a dump loses the counts. CLEAR keeps its function in
both revisions, and the counters still saturate at 0xFFFF.

The fields of LANE_CTRL are given in the following table, with reset
values.

=======  ==============  =======  ==========================================
Bits     Field           Reset    Meaning
=======  ==============  =======  ==========================================
3:0      kp_shift        4        phase loop proportional shift
8:4      ki_shift        11       phase loop integral shift
11:9     --              0        reserved, reads 0
15:12    mu_shift        6        LMS step shift
19:16    kf_shift        1        frequency estimator step shift
24       lms_enable      1        adapt taps while locked
=======  ==============  =======  ==========================================

The fields of LANE_STAT are given in the following table. Every field
reads 0 after ``rst_n``.

=======  ==============  ==========================================
Bits     Field           Meaning
=======  ==============  ==========================================
1:0      state           0 position search, 1 sequence search,
                         2 locked
2        valid           ``fec_valid[k]`` of the last word read
12:8     pilot_position  symbol position of pilots in a block,
                         kept through position search
23:16    pilot_index     sequence index of the next pilot, kept
                         through position search
=======  ==============  ==========================================

5.4 Requests that meet
----------------------

Where two requests meet on one address or resource, the outcome is as
the following table gives.

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
Register access to PILOT and a lane         The prefetch is served first. The
prefetch in the same clk_q cycle            register access waits for the first
                                            clk_q cycle with no prefetch.
Prefetch of word a in the cycle before a    The prefetch returns the old word,
register write to a                         and every later prefetch the new
                                            one.
Read of LOCK_CNT or SLIP_CNT in the cycle   The read returns the value before
of an increment                             the increment. In revision 2 the
                                            read clears the counter, which
                                            becomes 1, so no event is lost.
CLEAR and an increment of one counter in    The counter becomes 1.
the same clk_q cycle
Read of LOCK_CNT or SLIP_CNT and            Revision 2 only. The counter is
``rst_reg_n``                               cleared if the reset acts one or
                                            more clk_reg cycles after the
                                            read was accepted, and the count
                                            is lost (section 5.2).
Read of LOCK_CNT or SLIP_CNT and ``rst_n``  Revision 2 only. The master gets
                                            the count from before the reset or
                                            the count since reset
                                            (section 5.2).
Write to LANE_CTRL while the lane runs      The new value acts from the next
                                            clk_q edge. The order against the
                                            lane's own updates is free.
Write to COMB_CTRL during a combiner step   The step uses the old value.
==========================================  ====================================

A lane requests at most one pilot word per 8 clk_q cycles, so every
prefetch is served within 8 clk_q cycles. A register access to PILOT can
wait for two words from every lane, 16 clk_q cycles, and is performed
within 18 clk_q cycles of its take.

6 Lane Partition Ports
======================

The lane ``scrx_lane`` has the ports in the following table. The top
connects every lane alike.

=================  =====  =====  ========  ====================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ====================================
clk_core           in     1      --        lane clk_core
clk_h              in     1      --        lane clk_h
clk_q              in     1      --        lane clk_q
rst_core_n         in     1      clk_core  clk_core domain reset
rst_h_n            in     1      clk_h     clk_h domain reset
rst_q_n            in     1      clk_q     clk_q domain reset
sync_phase         in     2      clk_core  clk_core cycle within clk_q cycle
fe_data            in     160    clk_q     four symbols
out_data           out    64     clk_h     two symbols of LLRs
out_valid          out    1      clk_h     both symbols valid
out_sof            out    1      clk_h     frame start in bits 31:0
pilot_req          out    1      clk_q     pilot word request
pilot_word         out    5      clk_q     word of the lane's sequence
pilot_ack          in     1      clk_q     one-cycle acknowledge with data
pilot_data         in     32     clk_q     pilot word
freq_word          out    16     clk_q     total frequency correction
lock_state         out    2      clk_q     acquisition state
locked             out    1      clk_q     lane locked
lock_event         out    1      clk_q     one-cycle pulse on lock
slip_event         out    1      clk_q     one-cycle pulse on a slip
pilot_position     out    5      clk_q     pilot position in a block
pilot_index        out    8      clk_q     sequence index of the next pilot
cfg_kp_shift       in     4      clk_q     LANE_CTRL field
cfg_ki_shift       in     5      clk_q     LANE_CTRL field
cfg_mu_shift       in     4      clk_q     LANE_CTRL field
cfg_kf_shift       in     4      clk_q     LANE_CTRL field
cfg_lms_enable     in     1      clk_q     LANE_CTRL field
test_mode          in     1      static    not read inside the lane
scan_en            in     1      static    scan enable, gates' test enable
scan_in            in     32     shift     chain inputs
scan_out           out    32     shift     chain outputs
=================  =====  =====  ========  ====================================

``sync_phase`` is k in the clk_core cycle that begins k clk_core edges
after a clk_q rising edge. ``out_valid`` and ``out_sof`` follow the output
gearbox of the block specification (SCRX Receiver Block Specification,
section 4.11). The pilot request is held until acknowledged.
``pilot_ack`` is 1 for one clk_q cycle, with the word of address
32 x lane + ``pilot_word`` on ``pilot_data``.
