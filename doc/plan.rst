.. ===========================================================================
.. plan.rst : SCRX specification, clocking and floorplan
.. ===========================================================================

=====================================
SCRX Receiver Block Specification
=====================================

1 Design
========

SCRX is the eight-lane pilot-aided subcarrier receiver of a 100G
point-to-multipoint coherent DSP, built in ASAP7 with a main clock of
1.125 GHz. Each lane takes one DP-16QAM subcarrier at 1.125 GBd from the
front end, equalizes it, removes the frequency offset and the carrier
phase, and slices it into 4-bit LLRs for the FEC. A lane processes one
dual-polarization symbol per clk_core cycle, so the block carries 9 GBd.
The DSP receives 16 subcarriers in two copies of this block.

The carrier recovery follows the feedforward structure of
*Digital Coherent Receiver Technology for 100-Gb/s Optical Transport
Systems* (section on carrier phase recovery). Frequency offset is removed by
an NCO ahead of the decisions, with a fourth-power estimator that needs no
decisions, and the carrier phase is estimated from the fourth power of
the symbols over a block. *Differential Carrier Phase Recovery for QPSK with
Tunable Lasers* resolves the four-fold ambiguity of such an estimate by
differential decoding. SCRX replaces that with known QPSK pilots every 32
symbols, so a cycle slip is corrected at the next pilot instead of
spreading into the data.

The design has two levels, given in the following table with their
instance counts at ``TAPS`` = 2 in the release layouts of runs lane-r2 and
top-r12. The counts leave out taps, fill and decap cells, and the top's
counts hold its memories but not its eight lane instances.

=========  =============  ===========  ===========  ===========================
Level      Module         Synthesized  Placed       Memories
=========  =============  ===========  ===========  ===========================
Lane       ``scrx_lane``  26,360       29,335       none
                          each         each
Top        ``scrx``       11,592       34,339       1 x fakeram7_256x32,
                                                    8 x fakeregfile_128x64
Block                     222,472      269,019
=========  =============  ===========  ===========  ===========================

The block was planned at about 223,000 instances, 26,000 in each lane and
15,000 in the top. Synthesis matches that estimate because the estimate
counted the logic of the RTL, while placement adds cells that the layout
needs and the RTL does not describe. The following table gives those cells
by kind, counted by instance name and master in the final DEF of each level
(runs lane-r2 and top-r12). The block column holds eight lanes and the top.

===========================================  ==========  ========  ========
Kind                                         Lane, each  Top       Block
===========================================  ==========  ========  ========
Synthesized                                  26,360      11,592    222,472
Removed by repair, mostly buffers            -217        -18       -1,754
Clock tree and delay buffers                 155         410       1,650
Hold buffers                                 1,274       6,351     16,543
Repeaters and timing repair                  1,381       9,930     20,978
Port buffers                                 316         2,442     4,970
Scan repeaters, delay chains and test trees  66          3,112     3,640
Tie cells                                    0           520       520
Placed without taps                          29,335      34,339    269,019
Taps and end caps                            1,496       15,929    27,897
Placed                                       30,831      50,268    296,916
===========================================  ==========  ========  ========

The top's synthesis reports 11,600 cells, which include the eight lane
instances.

The equalizer has ``TAPS`` complex taps per filter, allowed 2 to 4, which
sets the lane size and not its throughput. The ports, the register map and
the behaviour at the ports are given in the interface specification (SCRX
Interface Specification).

2 Clocking
==========

2.1 Clocks
----------

clk_core enters at the west edge beside the PLL. clk_h and clk_q are
divided from it inside the block and are timed with it as single-cycle
paths at the faster clock, with no false paths, clock groups or
multicycle paths among the three. clk_reg is asynchronous and is crossed
only through the register port's synchronizers. The setup uncertainty is
3% of each period, as the following table gives.

=========  ===========  ==========================  =================
Clock      Period (ps)  Setup uncertainty (ps)      Hold uncertainty
=========  ===========  ==========================  =================
clk_core   888.889      27                          8
clk_h      1777.778     53                          8
clk_q      3555.556     107                         8
clk_reg    10000        300                         8
=========  ===========  ==========================  =================

2.2 Dividers
------------

The top holds nine dividers, one at the clock entry of each lane and one
at the clock generator for the top's own clk_h and clk_q logic. Each is a
pair of flops, h and q, whose outputs are the divided clocks. With start
low the pair is held at h = q = 0. With start high it steps through
(h, q) = (1, 1), (0, 1), (1, 0), (0, 0), so q rises only with h. The next
state is h' = not h and q' = q when h is 1, not q when h is 0.

Each divided clock then passes one bypass mux, which selects clk_core
when ``test_mode`` is 1. The generated clocks clk_h and clk_q are defined
on the mux outputs, one name for all nine copies. Divider flops are
clock-generation cells. They are not scanned and are not part of the skew
population.

2.3 Reset sequencer
-------------------

The reset sequencer runs on clk_core at the generator. It registers
``rst_n`` once and drives one start signal through one register stage
beside each divider. The dividers run while reset is asserted, so that
every register on clk_h and clk_q sees its reset, and are held for one
clk_core cycle after release, so that all nine restart on one edge. The clk_h
and clk_q domain resets stay asserted for four clk_q cycles after the
dividers start, and the clk_core domain reset is released on the same
edge as theirs, so every domain leaves reset on clk_core edge R + 19
(SCRX Interface Specification, section 1.2). The sequencer also runs the
``sync_phase`` counter, whose value reaches every lane through registers
of equal depth.

While ``test_mode`` is 1 the sequencer, the start registers and the
``sync_phase`` counter are held in their reset state and are left off the
scan chains. Leaving shift therefore starts every divider on one clk_core
edge with the right ``sync_phase``, and resets every domain. The domain
resets beside the dividers follow ``rst_n`` one clk_core edge later while
``test_mode`` is 1, so that a capture cycle can run with the domains out
of reset, and every clock gate takes ``scan_en`` on its test enable
(SCRX Integration Notes, section 7.2).

2.4 Lane clock timing
---------------------

A lane sees clk_h and clk_q one divider clock-to-output later than
clk_core. The lane's divided trees are built shorter than its clk_core
tree by that delay, and the lane is hardened with the divider's
clock-to-output as source latency on clk_h and clk_q in ``func`` at each
corner, so that its own tree and hold repair see the offsets that flat
timing sees.

3 Resets
========

``rst_n`` resets the whole DSP through the sequencer. ``rst_reg_n`` resets
the clk_reg side of the register port. Each lane receives one reset per
domain, ``rst_core_n``, ``rst_h_n`` and ``rst_q_n``, each from its own
register beside the lane's divider, so that all eight lanes see the same
edges. Every reset is synchronous, and every register that holds control
state has one. Pipeline data registers have none.

4 Lane Signal Processing
========================

4.1 Notation
------------

Symbol n is the n-th symbol that the lane captures after reset. Symbol 0
is symbol 0 of the first ``fe_data`` word captured, at clk_core edge
R + 19. Group m is symbols 4m to 4m+3, one ``fe_data`` word. Block b is
symbols 32b to 32b+31. All arithmetic is on two's complement integers.
``x >>> k`` is an arithmetic right shift (rounding toward minus
infinity). ``satN(x)`` clamps x to the N-bit signed range. A complex value
has components I and Q, and a polarization p is X or Y. The processing is
defined on symbol indices. Where a loop closes, the delay in symbols is
part of the definition.

4.2 Input gearbox
-----------------

The lane captures the 160-bit word on clk_q and issues symbol j of the word
in the clk_core cycle with ``sync_phase`` = j. Each symbol gives the on-time
sample and the half-symbol sample of each polarization (SCRX Interface
Specification, section 3). For polarization p the sample sequence is
u_p[2n] = on-time sample of symbol n and u_p[2n+1] = half-symbol sample of
symbol n.

4.3 Equalizer
-------------

The equalizer is a 2x2 butterfly of complex T/2-spaced filters with
``TAPS`` taps each. The tap in use h_pq[k] is 7-bit signed with 1.0 = 32.
For symbol n,

    S_p = sum over q in {X, Y} and k = 0 .. TAPS-1 of h_pq[k] * u_q[2n+1-k]

    z_p = sat10(S_p >>> 2), componentwise

where the products are complex and exact. Tap k = 1 multiplies the
on-time sample. The nominal equalized levels are -96, -32, 32 and 96. At
reset h_XX[1] = h_YY[1] = 32 and every other tap is 0.

4.4 NCO derotator
-----------------

The phase theta is a 16-bit unsigned count, 65,536 to a turn. Its table
index is t = theta >> 8. A quarter-wave table holds

    L[i] = round(127 * sin(2 pi (i + 0.5) / 256)),  i = 0 .. 63

and with i = t mod 64 and the quadrant t >> 6, sin(t) is L[i], L[63-i],
-L[i] and -L[63-i] in quadrants 0 to 3. cos(t) = sin((t + 64) mod 256).
With c = cos and s = sin of the phase theta_n of symbol n,

    d_pI = sat10((z_pI * c + z_pQ * s) >>> 7)

    d_pQ = sat10((z_pQ * c - z_pI * s) >>> 7)

The phase advances once per symbol by the 3-input sum

    theta_{n+1} = (theta_n + f_n + c_n) mod 65536

with the frequency word f_n (section 4.7) and the loop correction c_n
(section 4.6). theta_0 = 0 and f_0 = 0.

4.5 Slicer
----------

Each component v of d_X and d_Y is sliced alone. With neg = (v < 0),
mag = ``|v|`` and outer = (mag >= 64), the decision is

    dec(v) = (neg ? -1 : 1) * (outer ? 96 : 32)

and the two LLRs are

    L_sign = clamp(v >>> 4, -8, 7)

    L_mag  = clamp((64 - mag) >>> 3, -8, 7)

Each is a 4-bit two's complement number, and a positive LLR favours the
bit value 0. The 32-bit symbol word is laid out as the interface
specification gives (SCRX Interface Specification, section 4).

4.6 Phase loop
--------------

The decision-directed phase detector is

    pd_n = sum over p of (d_pQ * dec(d_pI) - d_pI * dec(d_pQ))

and the proportional-integral loop filter keeps the integral
I_n = sat32(I_{n-1} + pd_n), with I_{-1} = 0. The loop correction applied in
the phase update of symbol n is

    c_n = ((pd_{n-7} >>> kp_shift) + (I_{n-7} >>> ki_shift) + J_n) mod 65536

with pd_k = I_k = 0 for k < 0. J_n is the sum of the phase steps due at
update n from the block estimates (section 4.7) and the pilots (section
4.8), and is 0 otherwise. The loop from derotator input to correction
applied is therefore 8 symbols, within the limit of 9 clk_core cycles.

While the lane is locked the frequency word f holds, and the integral
tracks what remains of the offset. The lane reports its total frequency
correction per symbol as

    freq_word = sat16(f_n + (I_{n-7} >>> ki_shift))

for the latest update n, which is what the laser-offset combiner averages.

4.7 Block estimates
-------------------

At the end of each block b the lane computes a phase estimate and a
frequency estimate from the derotated symbols d_n of that block. For each
polarization and symbol, a = d >>> 3 componentwise, and the symbol is
diagonal if m = a_I^2 + a_Q^2 is below 96 or at least 224. The diagonal
points of 16QAM (the four inner points and the four corners) have a fourth
power of exact phase pi, while the other eight add self-noise that no
averaging over 32 symbols removes, so only diagonal symbols contribute.
The test uses the magnitude alone, so it holds under any rotation.

The fourth-power phase estimate squares twice:

    s = a^2 (complex),  t = s >>> 5,  v = t^2,  V_b = sum of v over both
    polarizations and the diagonal symbols of the block

The pre-decision frequency estimate uses the product with the previous
symbol of the same polarization, where the symbol before symbol 0 is 0:

    p_n = a_n * conj(a_{n-1}),  q = p >>> 4,  r = sat12(q^2 >>> 4),
    w = r^2,  F_b = sum of w over both polarizations and the symbols n of
    the block for which a_n and a_{n-1} are both diagonal

where each shift and clamp is componentwise, and the symbol before symbol
0 counts as not diagonal. One block holds too few diagonal
symbols for a frequency estimate, so F is summed over groups of eight
blocks, blocks 8k to 8k+7 counted from reset. The angles come from the
vectoring CORDIC of section 4.10: A_V = angle(V_b) for every block, and
A_F = angle(G >>> 3) at the end of each group, with G the group's sum of
F_b and the shift applied to each component. 16QAM has a negative fourth
moment, so

    phase step  e_b = sext16((A_V - 32768) mod 65536) >>> 3

    frequency step  g = sext16(A_F) >>> 2

The phase step is half of the estimate, because a full step applied two
blocks late oscillates. Both steps apply at update n = 32(b+2) - 1, so
that symbol 32(b+2) is the first to see them, and only if the lane was not
locked at symbol 32b+31. The phase step is added to J_n. The frequency
step, due only when b ends a group, makes f = sat16(f + (s >>> kf_shift))
with

    s = g if ``|g|`` >= 1024,  s = g >>> 2 otherwise

At that same update, whether the step applies or not, the lane's settled
flag becomes 1 if ``|g|`` < 1024 and 0 otherwise. The flag is 0 after
reset.

The quarter step for a settled estimate is deliberate. Once the phase loop
tracks, g measures what the loop leaves, which is close to 0, so a settled
g is mostly noise (about 120 units rms, with single groups up to 868). A
step of g >>> 1 from such a group slipped the phase loop during sequence
search and lost the aligned pilots. A large offset still takes the full
step and is halved at every group until it settles.

4.8 Pilots and acquisition
--------------------------

One symbol in each block is a pilot, at the block position P (0 to 31).
Pilots are QPSK points at the outer corners of the 16QAM grid, with
quadrant numbers 0 to 3 for (96, 96), (-96, 96), (-96, -96) and (96, -96).
Lane k's pilot sequence is the 32 words at pilot memory addresses 32k to
32k+31. The sequence index h (0 to 255) names word h >> 3 and slot
h mod 8 of that word. Slot i is bits 4i+3 to 4i, with the X quadrant in
bits 1:0 and the Y quadrant in bits 3:2. A frame starts at a pilot of slot 0.

The quadrant of a received point is quad(d) = 0 for I >= 0 and Q >= 0, 1
for I < 0 and Q >= 0, 2 for I < 0 and Q < 0, and 3 for I >= 0 and Q < 0.
Against the expected quadrants e_X and e_Y of a pilot, the rotations are
k_p = (quad(d_p) - e_p) mod 4.

The lane is in one of three states. The state in effect for symbol n
decides how symbol n is processed, and a change made at symbol n acts from
symbol n+1.

Position search (0). It starts at a block boundary while the settled
flag is 1, and lasts eight blocks. For each block position i it counts
the blocks in which symbol 32b+i is an outer corner in both polarizations,
that is m = a_I^2 + a_Q^2 >= 192 with a = d >>> 3, for X and for Y. The
test uses the magnitude alone, so the search needs no carrier phase. The
threshold lies below the corners' 288 because a rotated corner can reach
the 5-bit input limit. After the eighth block, if any count is 8, P
becomes the lowest such position, h becomes 0, and the lane enters
sequence search. Otherwise the counts clear and the search starts again
at the next block boundary at which the flag is 1.

Sequence search (1). At each pilot, with the expected quadrants of h, the
pilot matches if k_X = k_Y and, when the run is not empty, k_X equals the
run's rotation K. A match sets K = k_X, adds one to the run and adds 1 to
h. A miss empties the run and adds 2 to h, which tries the next alignment.
When the run reaches 4, the lane enters the locked state, adds K * 16384 to
J at update n + 7 of that pilot n, and raises ``lock_event``. The
frequency word keeps taking the group steps of section 4.7 in this state,
so what remains of a large offset is pulled in while the lane searches.

Locked (2). At each pilot h advances by 1. If k_X = k_Y = k and k is not 0,
the constellation has slipped by k quarter turns. Then k * 16384 is added
to J at update n + 7 and ``slip_event`` is raised. If k_X differs from k_Y
the miss count rises, and any other pilot clears it. At four misses in a row
the lane leaves the locked state from the next symbol on, so the symbols
after that pilot are not valid, and its position search counts from the
next block boundary.

h wraps at 256, so a lane's sequence is 32 frames long. The lane fetches
words 0 and 1 of its sequence when it enters position search, and word
w+2 each time the word of h passes w, so the word of every tested pilot is
present when its pilot is sliced.

4.9 LMS tap update
------------------

The taps are adapted once per group, from one captured symbol. In group m
the captured symbol is the pilot if the lane is locked and the group holds
the pilot, and symbol 4m otherwise. Its reference is the expected pilot
point for a pilot and dec(d) for any other symbol. The error is rotated
back to the equalizer's frame with the c and s that derotated the symbol:

    e_d = ref - d

    e_zI = (e_dI * c - e_dQ * s) >>> 7,  e_zQ = (e_dQ * c + e_dI * s) >>> 7

Each tap keeps a 16-bit accumulator A_pq[k], and the tap in use is
A_pq[k] >>> 9, so the reset value of a centre tap is 16384. When
``lms_enable`` is 1 and the lane is locked for the captured symbol n, every
accumulator takes

    A_pq[k] = sat16(A_pq[k] + (e_zp * conj(u_q[2n+1-k]) >>> mu_shift))

componentwise. Symbol 4(m+8) is the first to use taps updated from group
m. From a pilot's arrival in ``fe_data`` to the first symbol that uses its
update is at most 9 clk_q cycles, within the limit of 10.

4.10 CORDIC
-----------

angle(X, Y) is a 16-bit count, 65,536 to a turn, computed in vectoring
mode with registers wide enough that nothing overflows. Starting from
a = 0, if X < 0 then X, Y = -X, -Y and a = 32768. Then for i = 0 to 13,
if Y >= 0 then X, Y = X + (Y >>> i), Y - (X >>> i) and a = a + T[i], else
X, Y = X - (Y >>> i), Y + (X >>> i) and a = a - T[i]. The result is
a mod 65536, with the table given below.

T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

4.11 Output gearbox
-------------------

Symbol n is valid if the lane is locked for it and a frame start has
occurred at or before symbol n since the lane locked. Once a frame start has
been seen, words pair the symbols n0 and n0+1 with n0 of the frame start's
parity, so that a frame start always lies in bits 31:0. A word is valid if
both its symbols are, and ``out_sof`` marks the valid word whose first
symbol is a frame start. When the pairing changes, the one unpaired symbol
is dropped in an invalid word. The pilot that completes the lock does not
count as a frame start for this rule.

4.12 Loop budgets
-----------------

The architecture fixes three loop budgets. The following table gives each
with the pipeline that meets it.

=========================================  ==========  ========================
Loop                                       Limit       Pipeline
=========================================  ==========  ========================
Derotator input to correction applied      9 clk_core  table 1, multiply 2,
                                                       slicer 1, detector 2,
                                                       filter 1, update 1 = 8
Pilot symbol to updated taps in use        10 clk_q    at most 9
NCO phase update                           1 clk_core  one 3-input 16-bit adder
=========================================  ==========  ========================

4.13 Acquisition
----------------

The lane acquires by itself with the default loop settings (kp_shift 4,
ki_shift 11, kf_shift 1). The laser-offset combiner takes only locked
lanes, so the first lock gets no help from it. Position search needs
eight blocks from the first block boundary at which the settled flag is 1
and the pilots are present. With the signal present from reset, sequence
search starts at symbol 544. Each miss in sequence search brings the lane
1 pilot closer to the transmitter's alignment, and the lane locks at the
fourth pilot after reaching it. An alignment that passes while the
frequency word is still far off is met again only after a full cycle of
the index, 256 misses and the chance matches among them.

The figures below hold for the testbench's channel. The carrier, common
to both polarizations, has Wiener phase noise of 0.001 turn rms per symbol
(0.0005 in the slips and coarse_offset runs and on lane 4 of
pilot_collision), which is a combined linewidth of about 7 kHz at
1.125 GBd. The T/2-spaced channel has taps of 0.03 and 0.05 on either
side of the main tap, crosstalk of 0.03 - 0.02j between the
polarizations, and 5-bit samples with 4 codes to a unit level of the
16QAM grid. There is no additive noise. The fourth-power estimate is
unambiguous up to 8,191 units per symbol (140.6 MHz), but no offset above
101 MHz has been run.

The following table gives the symbol at which each lane first locked in
every run of the testbench, seeds 1 to 8, in the four-state simulator and
in Verilator. A frequency offset of 1 MHz is 58.25 units per symbol.

===============  ========  ===============  ===============  ==============
Run              Lanes     Offset (MHz)     Index lead       First lock
                                            (pilots)         (symbol)
===============  ========  ===============  ===============  ==============
workload         0 to 7    1.00 to 1.28     1 to 8           932 to 1,000
reset_core       0 to 7    -0.20 to 0.50    1 to 8           675 to 742
reset_reg        3, 5      0.45, 0.55       1 to 8           689 to 727
pilot_collision  0, 4      0.20             1 to 8           2,466 to 2,530
slips            2, 3,     0.40             1 to 8           684 to 728
                 5, 6
skew_lock        1, 2,     0.25             1 to 8           774 to 896
                 5, 6
coarse_offset    0, 7      98.8, 100.9      1 to 8           10,688 to
                                                             11,776
register_map     1, 2      0.30             1 to 8           683 to 942
sequence_search  0, 3      0.30             128, 64          3,191 to 6,090
pilot_rewrite    3, 5,     -0.14 to 0.14    1 to 8           1,454 to 1,498
                 6, 7
===============  ========  ===============  ===============  ==============

The table was measured before reset_core gave its offsets to the lanes
in reverse order (*Bench and Mutants, First Pass*, section 4). The set of
offsets is the same.

In pilot_collision and pilot_rewrite the lanes receive their sequence
words later, so the search starts later. In coarse_offset the first
alignment passes while f is still halving its way to the 100 MHz offset,
so each lane locks one cycle of the index later. Each chance match of a
wrong alignment (k_X = k_Y, about one pilot in four) costs one more pilot,
so no lock time is guaranteed. The table gives the measured ones.

5 Top Units
===========

5.1 Clock generator
-------------------

The clock generator holds the reset sequencer, the generator's own
divider, the eight lane dividers at the lane clock entries, the bypass
muxes, the ``sync_phase`` counter (section 2) and the registers of
``phase_q`` and ``phase_h``, which copy clk_q and clk_h on clk_core one
stage from the counter.

5.2 Register port
-----------------

The register port is a request and acknowledge slave on clk_reg, with its
DSP side on clk_q. Its handshake and reset rules are given in the
interface specification (SCRX Interface Specification, section 5).

5.3 Pilot memory
----------------

The pilot memory is one fakeram7_256x32 on clk_q behind an arbiter. Lane
prefetches are served in fixed lane order, one per clk_q cycle, and a
register access waits for a cycle with no prefetch. The read data of a
prefetch goes to its lane with ``pilot_ack`` one clk_q cycle after the
memory is read.

5.4 Laser-offset combiner
-------------------------

Every 8 clk_q cycles the combiner takes the set L of locked lanes. If L is
empty or ``comb_hold`` is 1 the correction C holds. Otherwise, with
S = sum of ``freq_word`` over L and R[n] = round(256 / n) for n = ``|L|``,

    mean = (S * R[n]) >>> 8

    C = sat24(C + ((mean * 256) >>> comb_shift))

C drives ``fe_offset``. A lane measures the residual offset after the
front end applies C, so integrating a scaled step settles without
overshoot, and no lane locked means no division. Each step of C is a
frequency ramp for the locked lanes, which their phase loops must follow.
The reset value of comb_shift, 8, keeps that ramp within what the loop's
integral tracks. With 4, C ran away to many times the offset and every
lane slipped (Frequency Estimate and Acquisition, section 3).

5.5 Output alignment
--------------------

Each lane writes its valid words into its own fakeregfile_128x64 at the
word's position in the frame. A reference counter on clk_h reads the same
position from all eight buffers, and ``fec_sof`` marks position 0. A
128-bit valid map per lane, written and read with the words, gives
``fec_valid``. The delay through the buffer and the rules for a lane that
loses or regains lock are given in the interface specification (SCRX
Interface Specification, section 4).

5.6 Counters
------------

Each lane has a lock counter and a slip counter on clk_q, 16 bits each,
saturating, readable and clearable over the register port.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle of about 2.2 to 1. The eight lanes stand in one
row, data flowing south to north, with the SRAMs and the alignment logic
along the north edge. The lane outline is set for 58% utilization of the
routed lane (cells, taps and buffers, without fill). Until a routed lane
measures it, the routed area is estimated as the synthesized area times
1.3, because scan, repair and the clock tree add about 30%. The figures
are derived in section 6.3 from the first synthesis.

6.2 Regions
-----------

The regions are given in the following table, with x east and y north
from the south-west corner of the die.

==============  ==============================  ===============================
Region          Place                           Contents
==============  ==============================  ===============================
PLL keep-out    x 0 to 45, y 0 to 40,           no cells, no signal routing
                5 um halo
South strip     21.6 um tall, east of the halo  ``fe_data`` and ``fe_offset``
                                                buffers, clk_core trunk, lane
                                                clock cells, combiner
Lane row        above the strip, from x 66.528  eight lanes, R0, 5 um channels
West column     x 0 to 50, above the halo       generator at the ``clk_core``
                                                pin, register port, test
                                                control, pilot memory (MY,
                                                pins east) at its top
North band      above the lane row              one delay buffer above each
                                                lane, pins toward its logic,
                                                FEC output registers
==============  ==============================  ===============================

Data enter each lane at its south edge and leave at its north edge. A
lane's clock pins sit at the middle of its south edge, above its clock
cell. The clk_core trunk runs unbranched from the generator to the middle
of the south strip and then splits in equal-length binary branches to the
eight lane clock cells, on M6 at double width and spacing. The
1,280-bit input bus crosses the strip on M5 and M7 while the trunk uses M4
and M6.

6.3 Sizes
---------

The first synthesis of the lane at TAPS 3 (Lane Size at First
Synthesis) gave 4,092 um2 of cells and sized a first outline of
50.058 x 183.6 um. TAPS
then became 2, nearest the planned 26,000 instances, and the routed lane
of run lane-s1 held 4,123 um2 of cells and taps in that core, 44.9% of
it. The outline for 58% follows from that figure and was fixed with the
RTL freeze, as the following table gives. Run lane-o58 tried it first,
and every later run uses it.

=======================================  =============================
Figure                                   Value
=======================================  =============================
Routed cells and taps (lane-s1)          4,123 um2
Lane core, routed area / 0.58            44.010 x 161.46 um, 7,106 um2
                                         (815 sites x 598 rows), 58.0%
Lane die, with 0.54 and 1.08 um margins  45.09 x 163.62 um
Lane pitch, die plus 5 um channel        50.112 um
West column and channel                  50 + 16.2 um
South strip                              21.6 um tall
Top die                                  467.424 x 226.8 um, 2.06:1
=======================================  =============================

The core is a whole number of sites (0.054 um) and rows (0.27 um). The
top's widths snap to 0.432 um and its heights to 2.16 um. The south strip
and the channel west of lane 0 carry the 512 lane scan nets from the west
edge to the lanes' south edges, beside the front-end buffers and the
clk_core trunk. At 10.8 and 5 um global routing overflowed there.

7 Clock Tree and Budgets
========================

Clock insertion from the ``clk_core`` port is budgeted at the SS corner as
the following table gives.

================================  =============  =============
Segment                           clk_core (ps)  clk_h, clk_q
================================  =============  =============
Port buffer and generator         40             40
Trunk to every lane clock cell    240            240
Divider clock-to-output           0              75
Lane tree                         200            125
Total                             480            480
Limit                             595            714
================================  =============  =============

Skew is held to 100 ps in each domain across the block, and at each
crossing register pair clk_core and the divided clock arrive within
100 ps. The top's own registers and SRAM clock pins are balanced to the
lanes' register arrival. The generator's registers also launch the domain
resets of the top's clk_h and clk_q trees, so their leaf is balanced
25 ps later.

The routed top measures the divider at 108 to 119 ps at SS, 75 to 82 ps at
TT and 57 to 61 ps at FF, from a lane's clk_core pin to its clk_h and clk_q
pins. The lane's constraints take those figures, widened by 5%, as source
latency on clk_h and clk_q. Brought level with the divided clocks, the
lane's clk_core registers would sit past the insertion limit, so the
lane's clk_core tree is built to reach its registers 50 ps before the
divided clocks reach theirs, half the crossing limit. Run top-r12
measured 571.3 ps of clk_core insertion and 620.8 ps of divided-clock
insertion at SS, and crossing differences of 51.0 to 58.7 ps in the
lanes, with both levels extracted as sign-off extracts them.

8 Power
=======

Lanes route on M1 to M6 and bring their supplies up on M6 straps. The top
routes signals on M1 to M7 and carries power on M8 and M9, with M7 straps
down to the lanes. The static IR-drop budget of 3% per rail is split into
1% in the lane and 2% in the top, because the drops of the two levels
add. For IR analysis each delay buffer draws 1.5 mW and the pilot memory
0.5 mW.

9 Scan
======

Scan shift runs every clock at 100 MHz with the dividers bypassed. Each
chain stays within one partition and one clock domain and holds at most
300 flops. A lane has 32 chains and the top 10. The divider flops, the
reset sequencer, the start registers, the ``sync_phase`` counter and the
registers of ``phase_q`` and ``phase_h`` are not scanned.
