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

![Placed top: eight lanes in one row, delay buffers above them, the pilot memory at the top of the west column and the PLL keep-out at the south-west corner](doc/img/scrx.png)

**Status: not signed off.** The design has not yet given SIGNOFF PASS at
either level. Open items are listed in signoff/pending.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that measured it (runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 9 GBd | not measured yet | bench `test=workload` |
| clk_core setup at SS | 0 ps | -2.3 ps placed lane, +152 ps placed top | lane-p2, top-p1 |
| clk_h setup at SS | 0 ps | +530 ps placed lane, -29 ps placed top | lane-p2, top-p1 |
| clk_q setup at SS | 0 ps | +319 ps placed lane, +30 ps placed top | lane-p2, top-p1 |
| Insertion delay clk_core | 595 ps | not measured yet (no clock tree) | |
| Insertion delay clk_h, clk_q | 714 ps | not measured yet | |
| Skew per domain | 100 ps | not measured yet | |
| Crossing-pair arrival difference | 100 ps | not measured yet | |
| SLVT share | 32% | 15.7% placed lane, 0% top synthesis | lane-p2, top-p1 |
| Lane utilization | 58% | 49.2% placed lane | lane-p2 |
| Static IR drop, lane and top | 1%, 2% | not measured yet | |
| Lane size | about 26,000 instances | 30,165 cells at TAPS 3 | lane-p2 |

## Using the repository

The repository needs the machine's sign-off command `signoff`, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Verilator and
the team's synthesis, place-and-route, simulation and equivalence tools.
tools/README.rst names them, with their versions and the step that each
runs. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, bench, mutants), the lane flow through global placement, equivalence of its netlist, early sign-off of both levels, and the floorplan checks |
| `make lane` | The lane from RTL to GDS and its views for the top |
| `make top` | The top from RTL to GDS, after the lane |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make image` | The layout picture above |

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and behaviour at the ports
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: integration notes
- runs/index.rst: the run table and the records of each run
