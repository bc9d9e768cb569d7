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

The RTL is frozen at commit 9a6d34c, with one later change at 95602b0
that widens the top's scan ports from 264 to 266 bits, so that the top's
own chains hold 300 flops or fewer. The lane outline for 58% routed
utilization, 44.010 x 161.46 um of core in a 45.09 x 163.62 um die, is
fixed with it (doc/plan.rst, section 6.3), and the top's die is
467.424 x 226.8 um.

**Status: not signed off.** The lane's whole sign-off (run lane-s2)
gives SIGNOFF PASS. The top's whole sign-off (run top-s1) ended SIGNOFF
FAIL. Its `electrical` check fails because three pins on two lane
scan-input nets in the south strip exceed the slew limit at SS
(signoff/pending), and `levels` and `record` failed only on two stale
rows of signoff/pending, which the run found nothing under and which are
removed. Every other check passes. Flat timing across the
hierarchy and every project check pass on the same layouts. SIGNOFF PASS
at both levels, together with the project's own checks, is the only
sign-off.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that measured it (runs/index.rst). Run lane-s2
is the lane's whole sign-off on commit 5ee45a1. Run top-r6 is the top's
layout of commit d325dcf on that lane, with the bumps of commit d8df4c1,
and run top-s1 its whole sign-off. The project's own checks (flat timing,
clock report, crossing report, SLVT share, floorplan rules, scan shift)
ran on the layouts of top-r6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all lanes | 9 GBd | 8.000 symbols per clk_core cycle, 9.0 GBd | lane-s2, top-s1 bench |
| Setup slack, func, SS | 0 ps | lane +21.3 ps, top +22.9 ps, flat +3.2 ps | lane-s2, top-s1, top-r6 flat |
| Hold slack, func, FF | 0 ps | lane +9.7 ps, top +19.4 ps, flat +8.1 ps | lane-s2, top-s1, top-r6 flat |
| Setup and hold slack, shift | 0 ps | flat +2,320 ps and +9.7 ps | top-r6 flat |
| Insertion from the clk_core port, SS | 595 ps, divided 714 ps | clk_core 591.1 ps, clk_h 638.5 ps, clk_q 635.7 ps | top-r6 clock report |
| Skew per domain, block-wide | 100 ps | SS 73.2, 97.8, 91.5 ps; FF 88.1, 75.4, 87.8 ps (clk_core, clk_h, clk_q) | top-r6 clock report |
| Crossing-pair arrival difference | 100 ps | lanes 46.5 to 54.2 ps at SS, 20.6 to 24.6 ps at FF; top 64.7 ps | top-r6 crossing report (runs/crossings.rst) |
| SLVT share | 32% | lane 18.3%, top 0% | top-r6 slvt-share |
| Lane utilization | 58% | 57.8% | lane-s2 |
| Plain channels between lanes | 12 um | 5.02 um | top-r6 check-floorplan-top |
| Routing layers | lane M1 to M6, top M1 to M7 | within them | lane-s2, top-s1 routing |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.21%; top 1.79% VDD, 1.58% VSS | lane-s2, top-s1 |
| Slew, capacitance, fanout | Liberty and SDC limits | lane met; top 3 pins over the slew limit, worst 427 ps against 320 ps | lane-s2, top-s1 |
| DRC, LVS, router | 0 | lane 0, clean, 0; top 0, clean, 0 | lane-s2, top-s1 |
| Scan chains | 300 flops, one domain | lane 66 to 94; top's own 93 to 271; all 298 shift | top-r6 scan-shift |
| Lane size | about 26,000 instances | 26,425 synthesized cells | lane-s2 |
| Mutants caught | 85% and 70% | 96.7% and 90.0% | top-s1 |
| Coverage | 90% of lines and branches | 97.0% and 96.2% | top-s1 |

## Open items

signoff/pending lists the one open item with its figure. Two lane
scan-input nets that the repair on the routed top led through the crowded
south strip exceed the slew limit at three pins. The flow's own extraction
reads 10 ps of slew on them, against 427 ps in sign-off, so its repair
leaves them. The fix is a scripted ECO on the routed database that buffers
each net over the limit. Weaknesses of the bench and the design that runs
found are listed in runs/bench.rst: three mutant survivors (two visible
only on a lane's `pilot_req`, one equivalent at every port), and two
stimulus seeds in which a lane's frequency step during the sequence search
delays its lock past the run's limit.

## Using the repository

The repository needs the machine's sign-off command `signoff`, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator
and the team's synthesis, place-and-route, simulation and equivalence
tools. tools/README.rst names them, with their versions and the step that
each runs. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, bench, coverage, mutants), the lane flow through global placement, equivalence of its netlist, early sign-off of both levels, the top's floorplan and placement on views of the placed lane, the floorplan checks of both levels, the clock-start and four-state reset simulations, and every own check's failure case |
| `make lane` | The lane from RTL to GDS and its LEF and Liberty views for the top |
| `make top` | The top from RTL to GDS, after the lane |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make flat-timing clock-report crossing-report CHECK_STAGE=final` | Flat timing across the hierarchy, skew and insertion per domain block-wide, and the crossing report of every lane at SS and FF |
| `make scan-shift` | Shift through every scan chain of both levels on the routed netlists |
| `make image` | The layout picture above |

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: integration notes, outline and power bumps
- runs/index.rst: the run table and the records of each run
