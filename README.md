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

![Routed top of the release 1.2 build (run top-r18): eight lanes in one row, delay buffers in the north band, the pilot memory at the top of the west column and the PLL keep-out at the south-west corner](doc/img/scrx.png)

The RTL was frozen at commit 9a6d34c. Two changes followed before release
1.0, each with a record: the top's scan ports widened to 266 bits
(95602b0), and a quarter frequency step for a settled group estimate,
which fixed two stimulus seeds on which a lane lost its pilot alignment
(4eee78f, runs/acquisition.rst). The lane outline for 58% routed
utilization, 44.010 x 161.46 um of core in a 45.09 x 163.62 um die, and the
top's die of 467.424 x 226.8 um are fixed (doc/plan.rst, section 6.3).

**Status: release 1.2 signed off.** One `make signoff THREADS=8` from a
clean checkout of commit 9c3a82e gave `SIGNOFF PASS scrx_lane` and
`SIGNOFF PASS scrx` with the four goals of release 1.2 met, every project
check passed, and the hand-off was written and checked against sign-off
(runs/release.rst, section 8). Release 1.2 replaces release 1.1 as the
signed-off design.

Release 1.2 holds ECO 1 (register map revision 2) in its sources and the
changes of the Release 1.2 Recovery Plan (runs/recovery_plan.rst): clock
gates on the lane's load-enable groups, the valid maps, the pilot memory
and the delay buffers' write clocks, hold repair with the kit's hold
buffers, and a top clock tree that balances gated and free branches. The
runs that led to it are recorded in runs/recovery.rst.

## Releases

Each release is named by its commit, since the repository carries no
tags. The following table gives each release and the run that signed it
off (runs/release.rst).

| Release | Commit | Date | What changed | Signed off by |
|---|---|---|---|---|
| 1.0 | f2cb4fa | 2026-12-20 | First release: lane and top from RTL to GDS | one `make signoff` from a clean checkout: lane-s5, top-s3 |
| 1.1 | e025b98 | 2026-12-21 | ECO 1 on the 1.0 top: a read of LOCK_CNT or SLIP_CNT clears the counter and ID reads 0x5C580002 (register map revision 2); hand-off constraints that load without the project, checked against sign-off; lane unchanged | one `make signoff` from a clean checkout: lane-s6, eco1-s1 |
| 1.2 | 9c3a82e | 2026-12-21 | Power and area recovery with ECO 1 in the sources: clock gates at both levels, hold repair with the kit's hold buffers, a top clock tree balanced by gate level; block power 91.1 to 74.1 mW, block cell area 36,336 to 35,159 um2 | one `make signoff` from a clean checkout: lane-s8, top-s5 |

Release 1.2 rebuilds both levels from its sources in the same outline, with
the same pins and macro places. Release 1.1 keeps the lane of 1.0 and the 1.0 top's pins, outline, clock
tree and the place of every cell. ECO 1 adds 364 cells next to the logic
that they join, moves none and reroutes 737 nets (runs/eco1.rst).

A release is rebuilt from its own commit: a clean clone of the commit, and
in it `make signoff THREADS=8` (release 1.0 also by `make signoff-1.0` in
the clone of e025b98). The flow's inputs of those commits are unchanged,
but the locked bench and reference model are now those of register map
revision 2, while both commits hold revision 1 in tb/ and model/. So
sign-off's lock check fails there on model/scrx_top_model_pkg.sv,
tb/scrx_reg_master.sv and tb/scrx_tb.sv (`signoff lock` in clean clones of
f2cb4fa and e025b98, 2026-12-21: LOCK FAIL on those three files, every
other locked file equal). No other check reads the lock; a whole rebuild
of either commit was not run after the lock changed.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.2 and the run that measured it (runs/index.rst). Runs
lane-s8 and top-s5 are the whole sign-offs of the release run, which
rebuilt the layouts of runs lane-r3 and top-r18 with the same DEF files
and the same figures as their working sign-offs lane-s7 and top-s4. The
project's own checks ran on the same build, with both levels extracted as
sign-off extracts them ("release checks").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all lanes | 9 GBd | 8 symbols per clk_core cycle, 9.0 GBd | lane-s8, top-s5 bench |
| Setup slack, func, SS | 0 ps | lane +25.4 ps, top +4.6 ps, flat +4.9 ps | lane-s8, top-s5, release checks |
| Hold slack, FF | 0 ps | lane +8.6 ps, top +12.9 ps, flat +5.8 ps | lane-s8, top-s5, release checks |
| Setup and hold slack, shift | 0 ps | flat +4,576.3 ps and +8.6 ps | release checks |
| Insertion from the clk_core port, SS | 595 ps, divided 714 ps | clk_core 588.8 ps, clk_h 619.1 ps, clk_q 626.2 ps | release checks |
| Skew per domain, block-wide | 100 ps | SS 64.8, 80.5, 67.4 ps; FF 47.2, 72.9, 72.5 ps (clk_core, clk_h, clk_q) | release checks |
| Crossing-pair arrival difference | 100 ps | lanes up to 55.3 ps at SS, 27.7 ps at FF; top 36.3 ps at SS, 34.1 ps at FF | release checks |
| SLVT share | 32% | lane 16.5%, top 0% | release checks |
| Lane utilization | 58% | 56.2% | release check-floorplan-final |
| Plain channels between lanes | 12 um | 5.02 um | release check-floorplan-top |
| Routing layers | lane M1 to M6, top M1 to M7 | within them | lane-s8, top-s5 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.21% VDD, 0.26% VSS; top 1.31% VDD, 1.16% VSS | lane-s8, top-s5 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | lane-s8, top-s5 |
| DRC, LVS, router | 0 | 0, clean, 0 at both levels | lane-s8, top-s5 |
| Scan chains | 300 flops, one domain | lane 32 chains up to 94, top's own 10 up to 271; 298 chains shift | release scan-shift |
| Die area | lane 7,378 um2, top 106,012 um2 | 7,377.6 um2 and 106,011.8 um2 | lane-s8, top-s5 |
| Instances | about 223,000 (doc/plan.rst, section 1) | 214,490 synthesized, 283,550 placed with taps | lane-s8, top-s5 |
| Mutants caught | 85% and 70% | lane 100% and 85%, top 96.7% and 95% (by the design's own bench alone lane 96.7% and 85%, top 96.7% and 90%) | lane-s8, top-s5 |
| Coverage | 90% of lines and branches | lane 98.8% and 97.4%, top 97.0% and 96.1% | lane-s8, top-s5 |

The goals of release 1.2 stand in each level's configuration. Power is
sign-off's, at TT on the whole workload run, with `power.macro_mw` as in
release 1.1.

| Goal | Release 1.1 | Goal | Release 1.2 | Run |
|---|---|---|---|---|
| Block `power_mw` | 91.1 mW | 86.5 mW | 74.1 mW; 84.5 mW with only the sustained window's share of the memory gates' gain | top-s5 |
| Lane `power_mw` | 6.04 mW | 5.55 mW | 5.41 mW | lane-s8 |
| Top `cell_area_um2` | 4,034 um2 | 3,600 um2 | 3,570 um2 | top-s5 |
| Lane `cell_area_um2` | 4,038 um2 | 3,980 um2 | 3,949 um2 | lane-s8 |
| Block cell area (top and eight lanes) | 36,336 um2 | none | 35,159 um2 | lane-s8, top-s5 |
| Skew per domain, SS and FF (aim) | 89.3 ps | 75 ps | 80.5 ps (clk_h, SS); the rest 72.9 ps or less | release checks |
| Crossing pairs (aim) | 90.0 ps | 80 ps | 55.3 ps | release checks |

## Open items

signoff/pending is empty. The weaknesses that runs found are listed
with their figures in the integration notes (doc/integration.rst, section
11.2), in runs/bench.rst and in the ECO records.

- Mutant survivors of the release 1.2 draws (lane-s8, top-s5): top 27
  (the status snapshot gate's clock inverted, which loads the same values
  half a clk_core cycle early) and 105 (lane 7's request spacing after a
  fast acknowledge, invisible at the top's ports); lane 104 and 107
  (request spacing that only delays a request, which the specification
  bounds from below only) and 108 (the frequency CORDIC's busy flag held
  in its gate's enable, which the equivalence checker did not decide in
  900 s). The extra benches tests/scrx_survivor_tb.sv and
  tests/scrx_lane_survivor_tb.sv catch top mutant 95 and lane mutant 10,
  and the lane bench's `fetch_waits` run catches top mutant 105's change
  in a lane of its own. At a release only the design's own bench binds,
  which catches lane 96.7% and 85%, top 96.7% and 90%.
- The bench does not reach saturation at 0xFFFF with a clearing read
  (65,535 slips need about 2.1 million clk_core cycles, over the bench's
  time budget). The extra top bench cuts a SLIP_CNT read with `rst_n` and
  checks the reads after it, but accepts either value that the
  specification allows for the cut read itself. Its ports cannot tell a
  held request taken on R + 27 after `rst_n` from one taken on R + 31.
- The top's setup slack is +4.6 ps at SS, on the clk_q reset from the top
  clock cell, whose leaf aims 25 ps late for the reset pairs
  (runs/recovery.rst, section 3.2).
- In run top-r16 the first trunk stage's load rose from 16.4 fF to 22.5 fF
  for the same wire, and the cause was not found. The lanes' clocks came
  about 20 ps later (clk_core insertion 588.8 ps against the limit of
  595 ps), and the routed repair added 3,168 hold buffers.
- clk_h skew at SS is 80.5 ps against the aim of 75 ps, between two
  memory clock pins.
- The top's scan chains are stitched by place only (plan item T2 not
  built); hold buffers on scan hops remain.
- The top's clock gates have no equivalence proof against release 1.1,
  since the memories are black boxes to the checker. The lane's gates are
  proven equal to release 1.1's lane by `make equiv-release`.
- The gates take `test_mode` on their test enable, so scan cannot see a
  stuck enable (doc/design_review.rst, finding P7).
- The top's ECO stage leaves the macros PLACED in the final database, at
  the places that the floorplan gives them, since it unlocks every locked
  cell after its placement. The floorplan rules are checked on the
  detailed placement, where they are fixed.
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
| `make scan-shift clock-start reset-x clock-phase-netlist` | Shift through every scan chain, and the clock-start, four-state reset and netlist clock-phase simulations |
| `make pilot-handshake loop-budgets bench-seeds` | The pilot handshake at every lane's ports, the loop budgets, and seeds 1 to 8 of every bench run in both simulators |
| `make image` | The layout picture above |

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: integration notes for the chip, as a datasheet
- runs/index.rst: the run table and the records of each run
