# SCRX

SCRX is the eight-lane pilot-aided subcarrier receiver of a 100G
point-to-multipoint coherent DSP, in ASAP7 at 1.125 GHz. Each lane
equalizes one DP-16QAM subcarrier at 1.125 GBd with a 2x2 T/2 butterfly,
removes frequency offset and carrier phase with an NCO, a decision-directed
loop and fourth-power block estimates, resolves the four-fold phase
ambiguity with known pilots every 32 symbols, and slices the symbols into
4-bit LLRs for the FEC. The lane partition is hardened once and placed
eight times under a top that holds the clock dividers, the register port,
the pilot memory, the output alignment buffers and the laser-offset
combiner.

![Routed top of the release 1.6 build (run top-r31): eight lanes in one row, delay buffers in the north band, the pilot memory at the top of the west column and the PLL keep-out at the south-west corner](doc/img/scrx.png)

The RTL was frozen at commit 9a6d34c. Two changes followed before release
1.0, each with a record: the top's scan ports widened to 266 bits
(95602b0), and a quarter frequency step for a settled group estimate,
which fixed two stimulus seeds on which a lane lost its pilot alignment
(4eee78f, runs/acquisition.rst). The lane outline for 58% routed
utilization, 44.010 x 161.46 um of core in a 45.09 x 163.62 um die, and the
top's die of 467.424 x 226.8 um are fixed (doc/plan.rst, section 6.3).

**Status: release 1.6 signed off.** One `make signoff THREADS=8` from a
clean checkout of commit be5f466 gave `SIGNOFF PASS scrx_lane` and
`SIGNOFF PASS scrx` with the goals of release 1.3 still met, every project
check passed, and the hand-off was written and checked against sign-off
(runs/release.rst, section 12). Release 1.6 replaces release 1.5 as the
signed-off design.

Release 1.6 is release 1.5 with the top's upper clock-tree buffers moved
clear of the memories' sides (runs/tree_buffer_ir.rst). In release 1.5
they stood at row ends beside the delay buffers, and the top's IR drop was
1.86% on VDD and 1.90% on VSS against the limit of 2%; release 1.6 reads
1.30% and 1.16%. Its RTL, constraints and lane are those of release
1.5.

Release 1.5 mended a fault of release 1.4's register port
(runs/register_port_retake.rst). `rst_reg_n` asserted after the DSP side
had acknowledged an access, and before the port completed it, made the
DSP side take the access a second time, so a cut counter read cleared its
counter twice and a cut write was performed twice. The request now comes,
like the acknowledge, on one of two levels chosen by the access's tag, and
the DSP side decides only on the synchronized levels. The lane is
unchanged. The top is built again in the same outline, with the lanes'
clock taps moved under the lanes.

Release 1.4 mended four faults that a simulation of release 1.3 at its
ports found (runs/port_faults.rst). A lane whose writes fall on the
reference's read of the same address now reaches the FEC, with a delay of
128 clk_h cycles, so the out-of-range status is gone. The register port
acknowledges each access on a level chosen by the access's alternating
tag, so an access taken again after a short `rst_n` cannot complete the
next one. Under `test_mode` every `clk_reg` edge with `scan_en` low
resets the register port's clk_reg side, so leaving shift leaves no
request behind, and the specification orders the two resets at power-up.
Two new outputs, `phase_q` at the south edge and `phase_h` at the north
edge, are copies of clk_q and clk_h launched on clk_core, which give the
front end and the FEC the divided clocks' phase. The specification also
drops its lock-time guarantee, gives the PILOT access bound that the
arbiter gives, and settles six sentences that left behaviour open.

Release 1.3 added spare cells at both levels for a fix in metal alone (21
groups of 21 cells in each lane and 58 in the top), the test enable of
every clock gate on `scan_en`, domain resets that follow `rst_n` under
`test_mode`, a clock trunk routed with double spacing and scan chains by
clock leaf (runs/eco_readiness.rst).

## Releases

Each release is named by its commit, since the repository carries no
tags. The following table gives each release and the run that signed it
off (runs/release.rst).

| Release | Commit | Date | What changed | Signed off by |
|---|---|---|---|---|
| 1.0 | f2cb4fa | 2026-12-20 | First release: lane and top from RTL to GDS | one `make signoff` from a clean checkout: lane-s5, top-s3 |
| 1.1 | e025b98 | 2026-12-21 | ECO 1 on the 1.0 top: a read of LOCK_CNT or SLIP_CNT clears the counter and ID reads 0x5C580002 (register map revision 2); hand-off constraints that load without the project, checked against sign-off; lane unchanged | one `make signoff` from a clean checkout: lane-s6, eco1-s1 |
| 1.2 | 9c3a82e | 2026-12-21 | Power and area recovery with ECO 1 in the sources: clock gates at both levels, hold repair with the kit's hold buffers, a top clock tree balanced by gate level; block power 91.1 to 74.1 mW, block cell area 36,336 to 35,159 um2 | one `make signoff` from a clean checkout: lane-s8, top-s5 |
| 1.3 | 29db94b | 2026-12-21 | Spare cells at both levels, clock gates tested by capture (test enable on `scan_en`, domain resets on `rst_n` under `test_mode`), the top's trunk routed with double spacing, chains by clock leaf; block power 74.1 to 72.6 mW | one `make signoff` from a clean checkout: lane-s10, top-s7 |
| 1.4 | 4abe7a5 | 2026-12-22 | Four port faults of 1.3 mended: every frame phase within the delay buffer's range, tagged register acknowledges, the clk_reg side reset on leaving shift, new outputs `phase_q` and `phase_h`; specification corrections; lane unchanged | one `make signoff` from a clean checkout: lane-s13, top-s8 |
| 1.5 | b0ea927 | 2026-12-22 | Register port: the request on one level per tag, so `rst_reg_n` cannot make the DSP side take an access twice; the top's lane clock taps under the lanes; lane unchanged | one `make signoff` from a clean checkout: lane-s14, top-s9 |
| 1.6 | be5f466 | 2026-12-23 | The top's upper clock-tree buffers clear of the memories' sides: top IR drop 1.86% and 1.90% to 1.30% and 1.16%; RTL and lane unchanged | one `make signoff` from a clean checkout: lane-s15, top-s10 |

Releases 1.2 to 1.6 rebuild both levels from their sources in the same
outline, with the same macro places and pins; release 1.4 adds the pins of
`phase_q` and `phase_h`. Release 1.1 keeps the lane of 1.0 and the 1.0
top's pins, outline, clock tree and the place of every cell. ECO 1 adds
364 cells next to the logic that they join, moves none and reroutes 737
nets (runs/eco1.rst). Its patch, edit script, flow settings and sign-off
configuration are kept in eco/eco1 and its equivalence job in
tools/eco1, outside the build and CI; they run at commit e025b98. No ECO
or metal-only change applies to release 1.6.

A release is rebuilt from its own commit: a clean clone of the commit, and
in it `make signoff THREADS=8` (release 1.0 also by `make signoff-1.0` in
the clone of e025b98). The lock now holds only the limits of the two
levels, which no release has changed: `signoff lock` in clean clones of
f2cb4fa, e025b98 and 9c3a82e gave LOCK PASS on 2026-12-21, so sign-off's
lock check no longer stops a rebuild of releases 1.0, 1.1 and 1.2. No
whole rebuild of those commits was run after the lock changed.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.6 and the run that measured it (runs/index.rst). Runs
lane-s15 and top-s10 are the whole sign-offs of the release run, which
rebuilt the layouts of runs lane-r6 and top-r31 with equal DEF files. The
project's own checks ran on the same build, with both levels extracted as
sign-off extracts them ("release checks").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all lanes | 9 GBd | 8 symbols per clk_core cycle, 9.0 GBd | lane-s15, top-s10 bench |
| Setup slack, func, SS | 0 ps | lane +19.6 ps, top +157.3 ps, flat +11.8 ps | lane-s15, top-s10, release checks |
| Hold slack, FF | 0 ps | lane +8.9 ps, top +12.8 ps, flat +5.0 ps | lane-s15, top-s10, release checks |
| Setup and hold slack, shift | 0 ps | flat +4,082.5 ps and +9.5 ps | release checks |
| Insertion from the clk_core port, SS | 595 ps, divided 714 ps | clk_core 537.5 ps, clk_h 629.6 ps, clk_q 592.9 ps | release checks |
| Skew per domain, block-wide | 100 ps | SS 63.9, 72.7, 35.0 ps; FF 39.3, 60.4, 47.2 ps (clk_core, clk_h, clk_q) | release checks |
| Crossing-pair arrival difference | 100 ps | lanes up to 94.5 ps at SS, 49.7 ps at FF; top 92.1 ps at SS, 63.6 ps at FF | release checks |
| SLVT share | 32% | lane 14.7%, top 0% | release checks |
| Lane utilization | 58% | 56.7% | release check-floorplan-final |
| Plain channels between lanes | 12 um | 5.02 um | release check-floorplan-top |
| Routing layers | lane M1 to M6, top M1 to M7 | within them | lane-s15, top-s10 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.21% VDD, 0.18% VSS; top 1.30% VDD, 1.16% VSS | lane-s15, top-s10 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels; clock pins at TT up to 54.6 ps against 60 ps | lane-s15, top-s10 |
| DRC, LVS, router | 0 | 0, clean, 0 at both levels | lane-s15, top-s10 |
| Scan chains | 300 flops, one domain | lane 32 chains up to 94, top's own 10 up to 277; 298 chains shift | release scan-shift |
| Die area | lane 7,378 um2, top 106,012 um2 | 7,377.6 um2 and 106,011.8 um2 | lane-s15, top-s10 |
| Instances | about 223,000 (doc/plan.rst, section 1) | 214,356 synthesized (219,102 with the spares), 280,571 placed with taps (285,317 with the spares) | release cell report |
| Mutants caught | 85% and 70% | lane 100% and 90%, top 96.7% and 95% (by the design's own bench alone lane 96.7% and 85%, top 93.3% and 85%) | lane-s15, top-s10 |
| Coverage | 90% of lines and branches | lane 98.8% and 97.4%, top 98.3% and 97.0% | lane-s15, top-s10 |

The goals of release 1.3 still stand in each level's configuration, and
the lane's functional cells are held by the project's cell report. Power
is sign-off's, at TT on the whole workload run, with `power.macro_mw` as
in release 1.2. Cell areas count the spares unless the row says otherwise.

| Goal or aim | Release 1.5 | Goal | Release 1.6 | Run |
|---|---|---|---|---|
| Block `power_mw` | 72.5 mW | 76.0 mW | 72.6 mW | top-s10 |
| Lane `power_mw` | 5.23 mW | 5.55 mW | 5.23 mW | lane-s15 |
| Lane `cell_area_um2` | 3,987.1 um2 | 4,000 um2 | 3,987.1 um2 | lane-s15 |
| Lane functional cells | 3,951.9 um2 | 3,980 um2 | 3,951.9 um2 | release cell report |
| Top `cell_area_um2` | 3,241.6 um2 | 3,600 um2 | 3,278.0 um2 | top-s10 |
| Top functional cells (aim) | 3,144.3 um2 | near 3,300 um2 | 3,180.8 um2 | release cell report |
| clk_core insertion at SS (aim) | 534.9 ps | 575 ps | 537.5 ps | release checks |
| Top and flat setup at SS (aim) | +101.9, +11.2 ps | +15 ps | +157.3, +11.8 ps | top-s10, release checks |
| Skew per domain, SS and FF (aim) | 66.9 ps | 75 ps | 72.7 ps (clk_h, SS) | release checks |
| Crossing pairs (aim) | 94.6 ps | 80 ps | 94.5 ps (lanes 94.5, top 92.1) | release checks |

## Open items

signoff/pending is empty. The weaknesses that runs found are listed
with their figures in the integration notes (doc/integration.rst, section
12.2), in runs/bench.rst and in the release records.

- Aims missed in release 1.6: crossing pairs of 94.5 ps in the lanes (lane
  0's output pair) and 92.1 ps at the top against 80 ps; flat setup of
  +11.8 ps against +15 ps, on a path inside a lane that the lane's own
  sign-off reads at +19.6 ps. The lane's root delays hold clk_core 50 ps
  short of the divided clocks for the insertion limit, which has 57.5 ps
  of room, and were not changed. The skew aim of 75 ps and the top's
  functional-cell aim are met (72.7 ps and 3,180.8 um2), but clk_h skew
  read 96.6 ps in release 1.4 and the top's functional cells 3,419.0 um2,
  and both follow the placement, which nothing in the flow holds.
- Only the top's upper clock-tree buffers are kept off the memories'
  sides. Leaf buffers and the memories' own clock drivers still stand
  beside them, and no rule bounds the drop at a row end
  (runs/tree_buffer_ir.rst, section 5).
- Flat hold is +5.0 ps at FF, at lane 0's input gearbox, against +7.4 ps
  in release 1.4.
- No gate-level run cuts an access with `rst_reg_n`, and the case of the
  register port's busy level resolving high while its acknowledge cleared
  in release 1.4 was found by reading the RTL and not simulated. The bench
  run reset_cut_read does not try a reset on the edge that raises
  `reg_ack`, a reset before the acknowledge, LOCK_CNT, or a CLEAR write
  cut after its acknowledge (runs/register_port_retake.rst, section 3).
- At power-up the register port's clk_reg side is safe only when
  `rst_reg_n` is asserted with `clk_reg` running before `rst_n` is
  released, as the SCRX Interface Specification (section 1.3) requires;
  the design cannot clear that side without its clock.
- Under `test_mode` the clk_reg side loads its reset state on every
  capture edge, so capture does not test its logic. No gate-level run
  shifts a pending request into chain 265 and leaves shift; the bench run
  scan_exit_port sets that state up through the ports at RTL. The bench
  run reset_retake shows the re-taken access from a clk_reg period of
  12 ns on, not at 11 ns, and with counters at 0 (runs/port_faults.rst,
  section 3).
- `phase_q` and `phase_h` are clk_core outputs with a budget of 0.0 to
  0.4 ns, not the 1.6 ns and 0.9 ns of the data ports that they serve,
  since only a clk_core output resolves the phase to one clk_core cycle.
- The lane's clk_q tree depends on placement by up to 77 ps (run lane-r4),
  and nothing in the flow bounds it; the top's insertion limit would not
  absorb it.
- Mutant survivors of the release 1.6 draws: top 27 (the status snapshot
  gate's clock inverted) and 105 (lane 7's request spacing after a fast
  acknowledge); lane 104 and 107 (request spacing that only delays a
  request). Top mutant 0 of the working build's draw is caught by the run
  frame_phase_late. The bench does not reach SLIP_CNT saturation at 0xFFFF
  with a clearing read.
- The capture simulation covers three gates (an LMS gate, the frequency
  word gate and one valid-map group) in all eight lanes. The nine memory
  gates cannot be seen by any capture, no pattern generator was run and no
  fault coverage is measured.
- The spares' reach and wire rates are estimates until a metal-only change
  measures them; no metal-only change has been made, and the edit script
  comes with the first one.
- The top's clock gates have no equivalence proof against release 1.1,
  since the memories are black boxes to the checker. The lane's gates are
  proven equal to release 1.1's lane by `make equiv-release`.
- Timing through the memories rests on their typical-only models, and
  every memory power figure is an estimate.
- The hand-off's Liberty copies change the arcs of the one clock gate cell
  that both levels use (ICGx2); a netlist with another gate cell stops the
  hand-off check.

## Using the repository

The repository needs the machine's sign-off command `signoff`, which is
the project's sign-off, the OpenROAD flow scripts with the ASAP7 platform,
OpenROAD and OpenSTA, KLayout, Verilator and the team's synthesis,
place-and-route, simulation and equivalence tools. tools/README.rst names
them, with their versions and the step that each runs. Nothing else is
fetched. Every make call takes the same thread count (`THREADS=8` for the
recorded runs), since the results repeat exactly at a fixed count.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, bench, coverage, mutants), the lane flow through global placement, equivalence of its netlist, early sign-off of both levels, the top's floorplan and placement on views of the placed lane, the floorplan checks of both levels with their failure cases, the clock-start and four-state reset simulations, and every own check's failure case |
| `make signoff` | Both levels to GDS from the sources, `signoff run` on each, the project's own checks and the hand-off views |
| `make lane` | The lane from RTL to GDS and its LEF and Liberty views for the top |
| `make top` | The top from RTL to GDS, after the lane, with its ECO stage (`make eco-top`) |
| `make checks CHECK_STAGE=final` | Flat timing across the hierarchy in both modes at SS and FF, skew and insertion per domain, the crossing report and the SLVT share, on both levels extracted as sign-off extracts them |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and self-contained SDC files of both levels with a manifest, in build/handoff, and the SDC files timed against sign-off's slacks (`make handoff-timing`) |
| `make scan-shift scan-capture clock-start reset-x clock-phase-netlist` | Shift through every scan chain, capture through three clock gates, and the clock-start, four-state reset and netlist clock-phase simulations |
| `make cell-report scan-hops CHECK_STAGE=final` | Spare and functional cells and area by kind at both levels, with the instance figure, and the cells on the top's scan hops |
| `make port-cases port-cases-release-1.3 port-cases-release-1.4` | The four port cases of release 1.4 and the one of release 1.5 on the working tree, where each must pass, and on the RTL of the release before (commits 29db94b and 4abe7a5), where each must fail |
| `make pilot-handshake loop-budgets bench-seeds` | The pilot handshake at every lane's ports, the loop budgets, and seeds 1 to 8 of every bench run in both simulators |
| `make image` | The layout picture above |

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: integration notes for the chip, as a datasheet
- runs/index.rst: the run table and the records of each run
