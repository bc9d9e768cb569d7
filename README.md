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

![Routed top: eight lanes in one row, delay buffers in the north band, the pilot memory at the top of the west column and the PLL keep-out at the south-west corner](doc/img/scrx.png)

The RTL was frozen at commit 9a6d34c. Two changes followed, each with a
record: the top's scan ports widened to 266 bits (95602b0), and a quarter
frequency step for a settled group estimate, which fixed two stimulus
seeds on which a lane lost its pilot alignment (4eee78f,
runs/acquisition.rst). The lane outline for 58% routed utilization,
44.010 x 161.46 um of core in a 45.09 x 163.62 um die, and the top's die
of 467.424 x 226.8 um are fixed (doc/plan.rst, section 6.3).

**Status: signed off at both levels.** One `make signoff` from a clean
checkout of release 1.0 (commit f2cb4fa, tag v1.0) gives SIGNOFF PASS at
scrx_lane and at scrx, and every project check passes (runs/release.rst,
section 5). signoff/pending is empty. An earlier clean run of commit
22ba25e, the same sources and flow, stopped on a stale record of the top's
figures, which v1.0 holds. Later commits change the bench and documents
only.

## Targets and results

The table gives each target of the specification against the measured
figure and the run that measured it (runs/index.rst). Runs lane-s4 and
top-s2 are the whole sign-offs of the release build, on the lane of run
lane-r2 and the top of run top-r12. The clean run of v1.0 repeated them
with the same figures. The project's own checks ran on the same build, with both
levels extracted as sign-off extracts them (runs/top_closure.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all lanes | 9 GBd | 8 symbols per clk_core cycle, 9.0 GBd | lane-s4, top-s2 bench |
| Setup slack, func, SS | 0 ps | lane +22.5 ps, top +21.5 ps, flat +21.5 ps | lane-s4, top-s2, release checks |
| Hold slack, FF | 0 ps | lane +10.0 ps, top +13.0 ps, flat +3.5 ps | lane-s4, top-s2, release checks |
| Setup and hold slack, shift | 0 ps | flat +3,811 ps and +10.0 ps | release checks |
| Insertion from the clk_core port, SS | 595 ps, divided 714 ps | clk_core 571.3 ps, clk_h 620.8 ps, clk_q 618.7 ps | release checks |
| Skew per domain, block-wide | 100 ps | SS 61.8, 76.3, 74.5 ps; FF 89.3, 54.0, 62.3 ps (clk_core, clk_h, clk_q) | release checks |
| Crossing-pair arrival difference | 100 ps | lanes 51.0 to 58.7 ps at SS, 18.8 to 29.7 ps at FF; top 88.7 ps | release checks (build/handoff/crossings.rst) |
| SLVT share | 32% | lane 18.7%, top 0% | release checks |
| Lane utilization | 58% | 57.4% | release check-floorplan-final |
| Plain channels between lanes | 12 um | 5.02 um | release check-floorplan-top |
| Routing layers | lane M1 to M6, top M1 to M7 | within them | lane-s4, top-s2 |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.19% and 0.19%; top 1.78% VDD, 1.58% VSS | lane-s4, top-s2 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | lane-s4, top-s2 |
| DRC, LVS, router | 0 | 0, clean, 0 at both levels | lane-s4, top-s2 |
| Scan chains | 300 flops, one domain | lane 66 to 94, top's own up to 271; 298 chains shift | release scan-shift |
| Die area | lane 7,378 um2, top 106,012 um2 | 7,377.6 um2 and 106,011.8 um2 | lane-s4, top-s2 |
| Instances | about 223,000 | 222,480 synthesized, 296,916 placed with taps | lane-r2, top-r12 |
| Mutants caught | 85% and 70% | lane 96.7% and 85%, top 93.3% and 90% | lane-s4, top-s2 |
| Coverage | 90% of lines and branches | lane 98.6% and 97.1%, top 97.0% and 96.2% | lane-s4, top-s2 |

## Open items

signoff/pending is empty. The weaknesses that runs found are listed with
their figures in the integration notes (doc/integration.rst, section
11.2) and in runs/bench.rst. The top's mutant draw leaves mutants 9 and
102, which `make pilot-handshake` catches at the lanes' ports, and mutant
110, which the equivalence checker could not decide in 900 s. Mutant 13,
which survived the release run's draw, is caught since commit e2ba278,
whose bench gives lane 0 a negative offset in reset_core (runs/bench.rst,
section 4). That commit changes the bench only and was checked with the
sign-off command's source checks, not a whole sign-off. The
clk_core trunk leaves a west-to-east slope of about 17 ps at the lanes'
clock pins. The lane's timing view reads a lane input's hold up to 6.2 ps
better than flat timing, which the ECO's hold margin of 12 ps covers.
Timing through the memories rests on their typical-only models. CI took
1,221 s against the aim of 20 minutes on a loaded machine.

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
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, the project's own checks and the hand-off views |
| `make lane` | The lane from RTL to GDS and its LEF and Liberty views for the top |
| `make top` | The top from RTL to GDS, after the lane, with its ECO stage (`make eco-top`) |
| `make checks CHECK_STAGE=final` | Flat timing across the hierarchy in both modes at SS and FF, skew and insertion per domain, the crossing report and the SLVT share, on both levels extracted as sign-off extracts them |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest, in build/handoff |
| `make scan-shift clock-start reset-x clock-phase-netlist` | Shift through every scan chain, and the clock-start, four-state reset and netlist clock-phase simulations |
| `make pilot-handshake loop-budgets bench-seeds` | The pilot handshake at every lane's ports, the loop budgets, and seeds 1 to 8 of every bench run in both simulators |
| `make image` | The layout picture above |

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: integration notes for the chip, as a datasheet
- runs/index.rst: the run table and the records of each run
