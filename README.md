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

![Routed top of release 1.1: eight lanes in one row, delay buffers in the north band, the pilot memory at the top of the west column and the PLL keep-out at the south-west corner](doc/img/scrx.png)

The RTL was frozen at commit 9a6d34c. Two changes followed before release
1.0, each with a record: the top's scan ports widened to 266 bits
(95602b0), and a quarter frequency step for a settled group estimate,
which fixed two stimulus seeds on which a lane lost its pilot alignment
(4eee78f, runs/acquisition.rst). The lane outline for 58% routed
utilization, 44.010 x 161.46 um of core in a 45.09 x 163.62 um die, and the
top's die of 467.424 x 226.8 um are fixed (doc/plan.rst, section 6.3).

**Status: release 1.1 signed off; release 1.2 (power and area recovery)
in progress.** One `make signoff` from a clean checkout of release 1.1
(commit e025b98) gave `SIGNOFF PASS scrx_lane` and `SIGNOFF PASS
scrx_eco1`, with the ECO's frozen check and goals met, and every project
check on the ECO top passed (runs/release.rst, section 7). Release 1.1
stays the signed-off design until release 1.2 signs off.

Since commit e025b98 the sources hold ECO 1: rtl/top/scrx_register_file.v,
the top bench and the top's reference model are those of register map
revision 2, and design.json runs the twelve bench runs of that revision.
`make signoff` now builds both levels from these sources and signs off the
lane (signoff/scrx_lane.toml) and the top (signoff/scrx.toml). This is the
start of release 1.2, whose plan is runs/recovery_plan.rst; its figures
are not yet those of a release.

## Releases

Each release is named by its commit, since the repository carries no
tags. The following table gives each release and the run that signed it
off (runs/release.rst).

| Release | Commit | Date | What changed | Signed off by |
|---|---|---|---|---|
| 1.0 | f2cb4fa | 2026-12-20 | First release: lane and top from RTL to GDS | one `make signoff` from a clean checkout: lane-s5, top-s3 |
| 1.1 | e025b98 | 2026-12-21 | ECO 1 on the 1.0 top: a read of LOCK_CNT or SLIP_CNT clears the counter and ID reads 0x5C580002 (register map revision 2); hand-off constraints that load without the project, checked against sign-off; lane unchanged | one `make signoff` from a clean checkout: lane-s6, eco1-s1 |

Release 1.1 keeps the lane of 1.0 and the 1.0 top's pins, outline, clock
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
figure of release 1.1 and the run that measured it (runs/index.rst). Runs
lane-s6 and eco1-s1 are the whole sign-offs of the release run, on the
lane of run lane-r2 and the ECO top of run eco1-t4. The project's own
checks ran on the same build, with both levels extracted as sign-off
extracts them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all lanes | 9 GBd | 8 symbols per clk_core cycle, 9.0 GBd | lane-s6, eco1-s1 bench |
| Setup slack, func, SS | 0 ps | lane +22.5 ps, top +21.5 ps, flat +21.5 ps | lane-s6, eco1-s1, release checks |
| Hold slack, FF | 0 ps | lane +10.0 ps, top +14.4 ps, flat +5.7 ps | lane-s6, eco1-s1, release checks |
| Setup and hold slack, shift | 0 ps | flat +3,769.9 ps and +10.0 ps | release checks |
| Insertion from the clk_core port, SS | 595 ps, divided 714 ps | clk_core 571.3 ps, clk_h 620.8 ps, clk_q 618.7 ps | release checks |
| Skew per domain, block-wide | 100 ps | SS 61.8, 74.7, 70.9 ps; FF 89.3, 52.6, 60.9 ps (clk_core, clk_h, clk_q) | release checks |
| Crossing-pair arrival difference | 100 ps | lanes 51.0 to 58.7 ps at SS, 18.8 to 29.7 ps at FF; top 90.0 ps | release checks (build/handoff/crossings.rst) |
| SLVT share | 32% | lane 18.7%, top 0% | release checks |
| Lane utilization | 58% | 57.4% | release check-floorplan-final |
| Plain channels between lanes | 12 um | 5.02 um | release check-floorplan-top |
| Routing layers | lane M1 to M6, top M1 to M7 | within them | lane-s6, eco1-s1 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.19% and 0.19%; top 1.78% VDD, 1.58% VSS | lane-s6, eco1-s1 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | lane-s6, eco1-s1 |
| DRC, LVS, router | 0 | 0, clean, 0 at both levels | lane-s6, eco1-s1 |
| Scan chains | 300 flops, one domain | lane 66 to 94, top's own up to 271; 298 chains shift | release scan-shift |
| Die area | lane 7,378 um2, top 106,012 um2 | 7,377.6 um2 and 106,011.8 um2 | lane-s6, eco1-s1 |
| Instances | about 223,000 (doc/plan.rst, section 1) | 222,532 synthesized, 297,280 placed with taps | lane-r2, eco1-t4 |
| ECO 1 goals | 420 cells added, 0 moved, 0 removed, 760 nets rerouted | 364, 0, 0, 737 | eco1-s1 |
| Mutants caught | 85% and 70% | lane 96.7% and 85%, top 96.7% and 90% | lane-s6, eco1-s1 |
| Coverage | 90% of lines and branches | lane 98.6% and 97.1%, top 97.0% and 96.2% | lane-s6, eco1-s1 |

## Open items

signoff/pending is empty. The weaknesses that runs found are listed
with their figures in the integration notes (doc/integration.rst, section
11.2), in runs/bench.rst and in the ECO records.

- The top's mutant draw leaves mutants 9 and 102, which `make
  pilot-handshake` catches at the lanes' ports, and mutant 110, which the
  equivalence checker could not decide in 900 s and no bench run catches.
- The ECO bench does not reach saturation at 0xFFFF with a clearing read,
  a finished read taken twice after a short `rst_n` (invisible at the
  ports, since the count since reset is 0), or `rst_n` cuts of a SLIP_CNT
  read. Its ports cannot tell a held request taken on R + 27 after `rst_n`
  from one taken on R + 31, which the specification states from the RTL.
- clk_core skew at FF stays at 89.3 ps, set by the generator's leaf of
  LVT delay buffers against the lanes' trunk wire. A threshold swap that
  gives 64.3 ps was timed and not applied (runs/eco1_skew.rst).
- The router moved 71 nets beside the 666 that ECO 1 touched; 737 nets
  were rerouted against the ECO's goal of 760.
- Release 1.0's ECO rounds leave the top's macros PLACED in its final
  database; ECO 1 fixes them again, and release 1.0's own floorplan check
  runs on its detailed placement.
- The clk_core trunk leaves a west-to-east slope of about 17 ps at the
  lanes' clock pins. The lane's timing view reads a lane input's hold up to
  6.2 ps better than flat timing, which the ECO stage's hold margin of 12 ps
  covers. Timing through the memories rests on their typical-only models.
- The hand-off's Liberty copies change the arcs of the one clock gate cell
  that the lane uses (ICGx2); a netlist with another gate cell stops the
  hand-off check.
- CI took 1,176 s against the aim of 20 minutes, beside a release build;
  the ECO's mutants (1,168 s) set it.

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
