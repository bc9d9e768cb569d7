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

The RTL is frozen at commit 9a6d34c. The lane outline for 58% routed
utilization, 44.010 x 161.46 um of core, is fixed with it (doc/plan.rst,
section 6.3), and has not been run yet.

**Status: not signed off.** The lane's whole sign-off (run lane-s1)
passed every check but `record`, whose reference runs/signoff.csv has
since been written. The top's whole sign-off had not finished when this
version landed, and the project's own block-wide checks still fail on the
top (signoff/pending). SIGNOFF PASS at both levels, together with the
project's own checks, is the only sign-off.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that measured it (runs/index.rst). Run
lane-s1 is the lane's whole sign-off at commit 48f3c56; the top's whole
sign-off and the flat checks are listed in runs/index.rst as they land.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, all lanes | 9 GBd | 8.000 symbols per clk_core cycle, 9.0 GBd | lane-s1 bench |
| Lane setup slack, func, SS | 0 ps | +24.6 ps | lane-s1 |
| Lane hold slack, func, FF | 0 ps | +8.0 ps | lane-s1 |
| Lane setup and hold, shift | 0 ps | +6,769 ps, +8.5 ps | lane-s1 |
| Lane clock skew | 100 ps | 6.5 ps | lane-s1 |
| Lane clock arrival, clk_core and divided | 595, 714 ps block-wide | 240, 245 ps inside the lane | lane-s1 |
| Crossing-pair arrival difference | 100 ps | 40 to 49 ps at SS, 19 to 29 at FF, every lane (top not yet balanced) | checks on routed lane, top after its tree |
| SLVT share | 32% | 15.2% lane, 0% top | checks |
| Lane utilization | 58% | 44.9% (outline sized at TAPS 3) | lane-s1 |
| Lane static IR drop | 1% | 0.27% | lane-s1 |
| Lane DRC, LVS, router | 0 | 0, clean, 0 | lane-s1 |
| Scan chains | 300 flops, one domain | lane 66 to 94; top's own 93 to 342 | scan-shift |
| Lane size | about 26,000 instances | 26,862 cells at TAPS 2 | lane-s1 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench-m2 |
| Coverage | 90% lines and branches | 98.6%, 97.1% | lane-s1 |

## Open items

signoff/pending lists every open item with its best figure: the lane's
utilization (44.9% against 58%, with the 58% outline fixed at RTL freeze
and closed in a trial run), the top's own scan chains (325 to 342 flops
against 300), block-wide skew and insertion on the top, and flat timing
across the hierarchy. runs/ holds the record of each run that decided
something.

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
