# Ortler-VFE

Ortler-VFE is the vector flow velocity estimator of an ultrasound flow-processor ASIC. It takes
clutter-filtered IQ ensembles (12-bit I and Q, 16 firings, 4 plane-wave angles) in 64-pixel tiles,
computes the lag-one autocorrelation of every pixel and angle in four correlator lanes, picks the
alias hypothesis most consistent across angles, solves a 2 x 2 weighted least-squares system for the
lateral and axial velocity, and returns one 64-bit vector per pixel in pixel order, one every 16
cycles. It is built on IHP SG13G2 at 115.2 MHz and signs off at end of life (15 years) on an aged
slow library. The design has two levels: the slice `vfe_slice` (one lane, an angle unit and a
solver), placed four times, and the top `vfe_top` with 16 fill banks, 2 reorder buffers, the
crossbar, scheduler, AHB-Lite registers and a B-mode pass-through.

![Routed top](doc/vfe_top_routed.png)

## Status

Release 1.1 (acbff57, run 33) is still the last release. Main holds the design of release 1.2, which
is not made yet: its slice is signed off, and its top fails one sign-off check, the clock skew at the
vector output's port registers. All release 1.2 figures below come from run 40, `make signoff
NUM_THREADS=8` from a fresh clone with an empty `build/` at **9a3c437**, unless a row names another run.

Release 1.2 takes the slice of the area recovery (flop sharing, a byte-wide result port, a one-entry
result buffer and tie cells shared in 80 um tiles), whose RTL is frozen at **493790b**, and rebuilds
both levels around it with 25 spare groups a level and decap (run 37). The block has one lane per
slice, the fallback that the requirements accept, at one vector every 16 cycles.

* The slice of release 1.2 is **signed off**: SIGNOFF PASS with 29 checks, and 30 with the release
  bars (run 40, byte for byte the slice of run 38).
* The top of release 1.2 is **not signed off**: SIGNOFF FAIL on `clocks`, 29 checks pass, and the
  die-area goal is open. It is 3,278.40 x 2,116.80 um (6.94 mm2, 1.55:1, against 7.53 mm2 in release
  1.1), with setup +0.074 ns, hold +0.031 ns, no electrical violation, DRC 0 and LVS passing. The
  pass-through's stages now stand beside their pins (run 39), which cleared run 38's 55 `bmode_out`
  slews. The port registers of `vec_data` are clocked 0.81 ns after the mean of the port registers at
  the slow corner, against 0.5 ns: the tree stage taps their clock gate 1.4 mm from its tree buffer and
  the gate comes 0.74 ns late. The same late taps leave one crossing into slice 0 at -0.068 ns in flat
  timing. A second aim of those taps, tried on an iteration build (run 40, branch `tap-reaim`), gave
  0.599 ns and left the crossing at -0.070 ns: the south-east corner's leaves, fed through 830 um of a
  slice channel, stay late, and they are what is left to fix.
* The release 1.1 top remains SIGNOFF OPEN on its die-area goal alone (run 35).

Release 1.2 against release 1.1:

| figure | release 1.1 (run 34) | release 1.2 (run 40) |
|---|---|---|
| slice outline | 804.00 x 805.14 um | 765.60 x 767.34 um |
| top outline | 3429.60 x 2196.18 um, 7.53 mm2, 1.56:1 | 3278.40 x 2116.80 um, 6.94 mm2, 1.55:1 |
| slice placed area, cells at synthesis | 356,247 um2; 19,107 logic cells, 2,773 flops | 322,274 um2 with spares (run 37); 18,795 logic cells, 2,434 flops |
| top own cells at synthesis | 7,279 logic cells, 2,647 flops | 8,102 logic cells, 2,919 flops |
| top own-logic utilization at placement | 19.3% | 22.8% with spares, 22.5% without |
| slice setup, hold (fast) | +0.639 ns, +0.018 ns | +0.716 ns, +0.047 ns |
| top setup, hold (fast) | +0.078 ns, +0.033 ns | +0.074 ns, +0.031 ns |
| top port skew (slow) | 0.379 ns | 0.813 ns, against 0.5 ns |
| flat timing: crossing setup, worst hold (fast) | +0.048 ns, +0.033 ns | -0.068 ns, +0.031 ns |
| static drop of both levels | 3.14 mV VDD, 2.47 mV VSS | 2.43 mV VDD, 2.67 mV VSS |
| power (workload, typical) | slice 24.25 mW, block 138.8 mW | slice 23.26 mW, block 134.7 mW |
| tie cells, slice and top | 2,583 and 6,542 | 433 and 1,164, 100 of each in the spare groups |
| spare groups | none | 25 in the slice, 25 at the top |
| decap, slice (insertion, final) | none | 7,138 cells (80,343 um2) and 7,064 (79,474 um2) |
| decap, top (insertion, final) | none | 36,865 cells (456,811 um2) and 34,465 (427,777 um2) |
| layout pictures | `doc/vfe_top_routed.png` at run 34 | `runs/40_top_routed.png`, `runs/38_slice_routed.png` (the same slice) |


Timing is at the aged slow corner `slow_1p08V_125C_aged` for setup and at `fast_1p32V_m40C` for
hold, with scan flops, clock gates, 5% derates, 260/50 ps uncertainty and sign-off's extracted
parasitics. Since run 33 sign-off names the kit's own typical and fast cell libraries, which the flow
uses too. Before that it read an older copy at those corners, which gave hold about 40 ps better
(run 32).

| slice target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, and 30 with `--release` | run 40 |
| setup slack | 0 or better | +0.716 ns | run 40 |
| hold slack | 0 or better | +0.047 ns (fast corner), +0.238 ns (slow corner) | run 40 |
| slew, capacitance, fanout | 1.2 ns data, 0.6 ns clock, fanout 8 | no pin over | run 40 |
| DRC, LVS | clean | 0 violations, LVS pass | run 40 |
| static IR drop | 0.5% (of 3%) | 0.060% (0.72 mV) | run 40 |
| outline | near square, at most 648,000 um2 | 765.60 x 767.34 um, 587,476 um2 | run 40 |
| utilization | 58% | 58.1% placed with spares, 57.3% without; 64.9% after the tree and routing | `make check-slice`, run 37 |
| spare groups | 20 to 30, every row point within 160 um | 25 groups, 4,309 um2; 158 um | `make check-final-slice`, run 40 |
| decap | recorded at insertion and in the final database | 7,138 cells (80,343 um2) at insertion, 7,064 (79,474 um2) final | run 40 |
| clock trunks on Metal4/Metal5 | every trunk | 0 faults on 352 trunks | `make check-trunks-slice`, run 40 |
| scan shift, four-state simulation | pass | both pass on the routed netlist | run 40 |
| cells at synthesis | about 16,000 | 18,795 logic cells, 2,434 flops | 493790b |
| power (workload, typical) | | 23.26 mW | run 40 |

| top target (release 1.1) | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | OPEN: 30 checks pass; the die-area goal is open | run 34 |
| setup slack | 0 or better | +0.078 ns | run 34 |
| hold slack | 0 or better | +0.033 ns (fast corner), +0.139 ns (slow corner) | run 34 |
| slew, capacitance, fanout | 1.2 ns data, SRAM pins 0.595 ns, fanout 8 | no pin over | run 34 |
| clock slew | 0.6 ns at the aged slow corner, 150 ps at typical | 51 ps at typical | run 34 |
| clock skew at port registers | 0.5 ns | 0.379 ns | run 34 |
| DRC, LVS, routing, antennas | clean | 0 DRC violations, LVS, routing and antennas pass | run 34 |
| equivalence, gate-level simulation, crossings | pass | pass | run 34 |
| slices signed off (levels) | the slice's whole run passes | pass on the signed-off slice's GDS and RTL | run 34 |
| static IR drop | 2.5% (of 3%); both levels together 36 mV | 0.18% VDD (2.18 mV); with the slice 3.14 mV VDD, 2.47 mV VSS | run 34, `make ir-total` |
| flat timing with the slices' netlists and SPEF | every endpoint met | setup +0.048 ns (crossing); hold +0.033 ns at fast, +0.139 ns at slow | `make flat-timing`, run 34 |
| outline | about 3:2, at most 6,500,000 um2 | 3429.60 x 2196.18 um, 1.56:1, 7.53 mm2 (three arrangements studied, run 25) | run 34 |
| own-logic utilization | 50% | 19.3% of the free rows at placement | `make check-top`, run 24 |
| slice channels | 40 um at most | 39.84 um | `make check-final-top`, run 30 |
| clock trunks on Metal4/Metal5 | every trunk | 0 faults on 269 trunks | `make check-trunks-top`, run 34 |
| scan shift, four-state simulation | pass | pass on the routed netlist | run 34 |
| hand-off views and their checks | pass | pass, with a planted fault caught by each | `make handoff`, run 34 |
| own cells at synthesis | about 10,000 | 7,279 logic cells, 2,647 flops | c6e376f |
| power (workload, typical) | | 138.8 mW with the four slices | run 34 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.3% lines, 98.5% branches; 29 of 30 and 19 of 20 | run 30 |

| top target (release 1.2) | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **FAIL** on `clocks`; 29 checks pass; the die-area goal is open | run 40 |
| setup slack | 0 or better | +0.074 ns | run 40 |
| hold slack | 0 or better | +0.031 ns (fast corner), +0.074 ns (slow corner) | run 40 |
| slew, capacitance, fanout | 1.2 ns data, SRAM pins 0.595 ns, fanout 8 | no pin over | run 40 |
| clock slew | 0.6 ns at the aged slow corner, 150 ps at typical | 52 ps at typical | run 40 |
| clock skew at port registers | 0.5 ns | **0.813 ns** (slow), 0.504 ns (typical), 0.359 ns (fast): 70 `vec_data` and other port registers late | run 40 |
| DRC, LVS, routing, antennas | clean | 0 DRC violations, LVS, routing and antennas pass | run 40 |
| equivalence, gate-level simulation, crossings | pass | pass | run 40 |
| slices signed off (levels) | the slice's whole run passes | pass | run 40 |
| static IR drop | 2.5% (of 3%); both levels together 36 mV | 0.163% (1.95 mV); with the slice 2.43 mV VDD, 2.67 mV VSS | run 40, `make ir-total` |
| flat timing with the slices' netlists and SPEF | every endpoint met | setup **-0.068 ns** at one crossing into slice 0, +0.085 ns at the top; hold +0.031 ns at fast, +0.074 ns at slow | `make flat-timing`, run 40 |
| outline | about 3:2, at most 6,500,000 um2 | 3278.40 x 2116.80 um, 1.55:1, 6.94 mm2 | run 40 |
| own-logic utilization | 50% | 22.8% of the free rows at placement with spares, 22.5% without | `make check-top`, run 40 |
| spare groups | 20 to 30, every row point within 500 um | 25 groups, 4,309 um2; **593 um** | `make check-final-top`, run 40 |
| decap | recorded at insertion and in the final database | 36,865 cells (456,811 um2) at insertion, 34,465 (427,777 um2) final | run 40 |
| clock trunks on Metal4/Metal5 | every trunk | 0 faults on 261 trunks | `make check-trunks-top`, run 40 |
| scan shift, four-state simulation | pass | pass on the routed netlist | run 40 |
| hand-off views and their checks | pass | pass, with a planted fault caught by each | `make handoff`, run 40 |
| own cells at synthesis | about 10,000 | 8,102 logic cells, 2,919 flops | 493790b |
| power (workload, typical) | | 134.7 mW with the four slices | run 40 |

| design target | specification | measured | source |
|---|---|---|---|
| lanes per slice | 2 (1 accepted) | 1 | `vfe_pkg` |
| vectors, sustained | one every 16.0 cycles at most | 16.000 cycles per vector | bench run `test=workload` |
| bench | every run passes | 16 of 16 bench items | run 40 |

Closed: the slice, signed off with every check passing; the merge of the area recovery, with the
bench, coverage and mutants at both levels; spare groups and decap at both levels with their counts;
the top's outline at 6.94 mm2 with no overflow, its electrical targets with the pass-through beside
its pins, its setup and hold, DRC, LVS, drop, trunks, scan, hand-off views and 29 sign-off checks
(run 40); the specification, model, bench and review tables (C1 to C5, D1 to D7, A1 to A4, B1 to B3);
the outline study (run 25); the area recovery (runs 36 and 37); the routed-database ECO stage; and CI.

Open, each with a row in `signoff/pending`:

* The top's clock skew at its port registers is 0.813 ns at the slow corner and 0.504 ns at typical,
  against 0.5 ns: the vector output's clock gate is tapped 1.4 mm from its tree buffer and comes
  0.74 ns late (run 40). A second aim of such taps brought it to 0.599 ns on an iteration build, with
  `vec_valid` and `vec_last` on the late leaves of the south-east corner (run 40).
* The top's outline is 6.94 mm2 against 6.5 mm2. The row of four slices sets the width of a stacked
  top, and the south strip's busiest cut keeps the configuration bus and the order RAMs' read data.
* The top's own logic fills 22.8% of its free rows against 50%, for the same reason.
* The top's spare groups leave a point of the south strip 593 um from the nearest group, against the
  floorplan check's 500 um (run 40).

Open without a row:

* Flat timing of the top with the four slices misses by 0.068 ns at one crossing, from channel 1's
  first column select into slice 0's lane inputs (run 40). The select's tap comes 0.61 ns late, for
  the same reason as the port skew, and the same fix covers it.
* The slice is 17% above its stated 16,000 cells with the flow's delay mapping (18,795).
* Surviving mutants, within the bars: in the slice, a clock-gate enable term of the solver stuck at 1
  and `power_done` without reset; in the top, `lane_start` never issued (the lane's own count wraps
  every 64 samples). Each changes no port value in the bench's runs.
* The top's placement moves far with small changes of its inputs (run 37): counting spare candidates
  by row height, or fixing the reset synchronizer, each gave a setup miss at global route. Moving the
  pass-through (run 39) changed a net above the order RAMs from a setup margin to -0.96 ns before the
  routed ECO, which mended it.
* The global-route stage's last estimate can differ by more than 2 ns from a clean estimate of the
  same database, and a clean estimate from its guides missed a detour that extraction then showed
  (run 39). Only extracted figures are taken as results.
* The tree stage's taps come late: 52 of 67 arrivals more than 0.15 ns after their targets (run 40),
  since a far tap's wire is slower than the 0.3 ns per mm allowed. The top closes setup and hold with
  them; only port skew and the crossing above miss.

## Releases

A release is named by its commit, and its figures come from a clean build of that commit with
`make signoff`. The repository carries no tags.

| release | commit | build run | slice | top |
|---|---|---|---|---|
| 1.0 | 2c740af | run 30 | SIGNOFF PASS | FAIL, 28 checks pass (SRAM pin capacitance, port skew, typical clock slew, die-area goal) |
| 1.1 | acbff57 | run 33, repeated at e2f610b by run 34 and at 781138f by run 35 | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, die-area goal open |
| 1.2 (not made) | 9a3c437 | run 40, from a fresh clone | SIGNOFF PASS | SIGNOFF FAIL on `clocks` (port skew 0.813 ns against 0.5 ns), 29 checks pass, die-area goal open; flat timing -0.068 ns at one crossing |

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: levels, clocks, pipeline, schedule, arithmetic, test, floorplan, budgets |
| `doc/interface.rst` | ports, registers and every outcome seen at them |
| `doc/constraints.rst` | timing budgets and the reason for every exception |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Building and testing

The test command, which CI runs on every landing, is

    scripts/ci.sh

It writes the aged libraries, runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, runs the unit tests (`make test-units`), takes the slice through global placement with its constraints checked in both modes, runs
`signoff run --early` on the slice's placed database and on the top's synthesized netlist, places
the slice and holds it to the floorplan and scan targets, and shows that the floorplan check fails
on planted faults. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, in full
and with `--release`, then the project's own checks and their planted faults, writes the hand-off
views and ends with `signoff lock` (`scripts/signoff.sh`). It ends with `N passed, N failed`. Its time
is a figure of the run and the machine, not of the block. At eight threads run 34 took 62 minutes,
run 35 took 76 minutes on another machine (top layout 32, top sign-off 30), and a rebuild at 781138f on
a third machine of 15 cores took 142 minutes (top layout 60, top sign-off 54). Run 40 took 98 minutes
(top layout 57, top sign-off 21).

Other targets:

| command | result |
|---|---|
| `make longlife` | aged slow Liberty of the cells and SRAMs, and the clock non-default rule, in `build/longlife/` |
| `make final-slice views-slice` | the routed slice (`6_final.odb`, `.def`, `.v`, `.spef`, `.gds`) and its LEF abstract and Liberty views, one corner a session |
| `make final-top views-top` | the routed top with the slices' GDS merged in, and its LEF abstract and Liberty views, one corner a session |
| `make eco-slice`, `make eco-top` | the timing ECO on the routed database (`5_3_eco.odb`), a copy when nothing fails |
| `make handoff` | the hand-off views in `build/handoff/`: the top's abstract LEF, its Liberty at each corner, the netlists and per-corner SPEF of both levels, the stand-alone SDC of both modes, the slice's views, and their own checks with a planted fault each |
| `make check-rail-vias-top` | the longest stretch of every Metal1 rail without a via, against 45 um |
| `make check-slice`, `make check-top` | floorplan and scan targets on the placed block |
| `make area-slice` | the placed slice's cell area by unit, split into flops, clock gates, logic and repair buffers |
| `make strip-wires-top` | the routed top's east-west signal wires in the south strip, grouped into results, configuration and others, with the busiest cut |
| `make check-final-slice`, `make check-final-top` | the same targets on the routed block |
| `make check-trunks-slice`, `make check-trunks-top` | every clock trunk on Metal4 and Metal5 at double width and spacing |
| `make scan-sim-slice`, `make scan-sim-top` | scan shift simulation through every chain of the routed netlist |
| `make xsim-slice`, `make xsim-top` | four-state reset simulation of the RTL and the routed netlist |
| `make flat-timing` | flat timing of the top with the four slices, setup at the aged slow corner and hold at the fast one |
| `make ir-total` | both levels' static IR drop together, per rail, against 3% |
| `make picture-top` | the layout picture above |
| `make routed-picture-slice`, `make routed-picture-top` | the routed block's signal wires, a colour per layer, in `doc/vfe_*_routed.png` |
| `make clock-picture-top` | the top's clock nets over its floorplan, trunks thicker, in `doc/vfe_top_clock.png`; `ROUTED=folder` draws the routed databases in that folder as they are |
| `make test-slice` | the slice against the model, every result word |
| `make test-solver` | the solver alone against the model, every result word |
| `make test-top-dev` | the top's control with a stand-in slice, and the top with the real slice against the model |
| `make global-route-slice`, `make global-route-top VIEW_SOURCE=5_1_grt` | both levels through the clock tree and global route, the top on the slice's views from its global route |
| `make check-trunks-grt-slice`, `make check-trunks-grt-top` | the clock trunk check on the global route's guides |
| `make ir-estimate-top` | the top's static drop after the tree on sign-off's feed points |
| `python3 tests/gen_cases.py` | the testbench's stimulus and expected vectors in `tests/cases/` |

`build/` holds every result and is not committed.
