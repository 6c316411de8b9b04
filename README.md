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

![Placed top](doc/vfe_top_placed.png)

## Status

The design is **not signed off**. Trial synthesis put the two-lane slice at twice its stated size,
so the block now has one lane per slice, the fallback that the requirements accept, at one vector
every 16 cycles. The RTL of both levels was changed for it and is frozen again at **c6e376f**. Both
levels have been taken through placement, the clock tree and global route on new floorplans (run
24), but not yet through detailed routing or sign-off, so every layout figure below is an estimate
before routing. The sign-off figures of run 21 belong to the two-lane design and no longer apply.

Slice figures come from the slice built at 7bc53a7 with `make global-route-slice NUM_THREADS=8`
(run 24), top figures from the top built at 8d0a603 with `make global-route-top VIEW_SOURCE=5_1_grt
NUM_THREADS=4` on those slice views. Timing is at the aged slow corner `slow_1p08V_125C_aged` for
setup and at `fast_1p32V_m40C` for hold, with scan flops, clock gates, 5% derates and 260/50 ps
uncertainty. Function figures come from CI's `signoff run --only lock,design,bench,coverage,mutants`
at 5cd5282, where CI passed 12 of 12 steps.

| slice target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run on the one-lane layout | |
| setup slack at global route | 0 or better | +0.023 ns, no failing endpoint (+0.299 placed, +0.044 after the tree) | run 24 |
| hold slack at global route | 0 or better | +0.051 ns (fast corner) | run 24 |
| slew at global route | 1.2 ns data, 0.6 ns clock | no pin over | run 24 |
| global route overflow | none | 0 | run 24 |
| cells at synthesis | about 16,000 | 19,107 logic cells, 2,773 flops; 15,821 area-mapped | c6e376f |
| utilization | 58% | 58.1% placed, 64.7% after the tree and global route | `make check-slice`, run 24 |
| outline | near square | 804.00 x 805.14 um, frozen with the RTL | 7bc53a7 |
| clock trunks on Metal4/Metal5 | every trunk | 361 of 361 in the global route's guides | `make check-trunks-grt-slice`, run 24 |
| early sign-off, placed database | PARTIAL | PARTIAL: lock, sdc, constrained, exceptions pass | run 24 |
| coverage | 90% lines and branches | 98.9% lines, 97.9% branches | CI, 5cd5282 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI, 5cd5282 |
| unit tests | pass | `make test-slice` and `make test-solver` pass | CI |

| top target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run on the one-lane layout | |
| setup slack at global route | within 0.43 ns of 0 | -0.384 ns on 3 endpoints (`u_cfg.tiles_count`), +0.009 ns placed | run 24 |
| hold slack at global route | 0 or better | -0.03 ns at order RAM 0 and two banks' inputs | run 24 |
| slew at global route | 1.2 ns data, SRAM pins 0.595 ns, 0.6 ns clock | 7 pins over, worst a bank's `A_DIN` at 1.17 ns; order RAM 0's `A_CLK` at 1.09 ns | run 24 |
| global route overflow | none | 0 | run 24 |
| static IR drop | 2.5% (of 3%) | estimate after the tree: VDD 1.83%, VSS 2.10% | `make ir-estimate-top`, run 24 |
| own cells at synthesis | about 10,000 | 7,279 logic cells, 2,647 flops | c6e376f |
| outline | about 3:2 | 3429.60 x 2196.18 um, 1.56:1 | `make check-top`, run 24 |
| own-logic utilization | 50% | 19.3% of the free rows at placement | `make check-top`, run 24 |
| slice channels | 40 um at most | 39.84 um | `make check-top`, run 24 |
| pin sides, keep-outs, bank rows, scan flops, layers | as planned | pass | `make check-top`, run 24 |
| clock trunks on Metal4/Metal5 | every trunk | 16 of 236 partly off in the global route's guides | `make check-trunks-grt-top`, run 24 |
| early sign-off, placed database | PARTIAL | PARTIAL: lock, sdc, constrained, exceptions pass | run 24 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.3% lines, 98.5% branches; 29 of 30, 19 of 20 | CI, 5cd5282 |

| design target | specification | measured | source |
|---|---|---|---|
| lanes per slice | 2 (1 accepted) | 1 | `vfe_pkg` |
| vectors, sustained | one every 16.0 cycles at most | 16.000 cycles per vector | bench run `test=workload` |
| bench | every run passes | 12 of 12 runs on RTL | CI, 5cd5282 |

Closed: the specification, model, bench and review table for one lane (change review C1 to C5), the
RTL of both levels at full size and frozen, the slice's outline frozen with it, both levels through
global route with the slice on time and the top within its 5% goal, and CI with the unit tests.

Open, each with a row in `signoff/pending` where it has a figure:

* Detailed routing and the whole sign-off of both levels, and the project's own checks on the routed
  layouts (scan shift, four-state simulation, flat timing, the drop of both levels together).
* Top: setup at the status counters, hold at the order RAM and bank inputs, seven slew pins and the
  order RAM's clock slew, and 16 clock trunks off Metal4 and Metal5 in the global route's guides.
  The top is built with the floorplan, grid and clock scripts of run 21, whose bands follow the new
  sizes. A redesign of the floorplan for the bank-input slews, the hold at the RAMs and the trunks
  (a wider crossbar strip for the clock root, B-mode repeaters in the column gaps, a blocked row
  between bank rows 1 and 2) was tried and is not in the flow: it lost 0.25 ns after the tree and its
  global route did not converge (run 24).
* The slice is 19% above its stated 16,000 cells with the flow's delay mapping (15,821 area-mapped),
  and its utilization after the tree is 64.7% against 58%.
* The top's own logic fills 19.3% of its free rows against 50%, because the row of four slices and
  the wire-sized south strip set the die (specification, "Sizes and margins").
* Surviving mutants, within the bars: in the slice, the result buffer's spare entry, which the top
  never fills, and `power_done` without reset; in the top, `lane_start` never issued (the lane's own
  count wraps every 64 samples) and a clock-gate enable without reset. Each changes no port value in
  the bench's runs.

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

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, then the
project's own checks and their planted faults (`scripts/signoff.sh`). It takes several hours on eight
threads and ends with `N passed, N failed`.

Other targets:

| command | result |
|---|---|
| `make longlife` | aged slow Liberty of the cells and SRAMs, and the clock non-default rule, in `build/longlife/` |
| `make final-slice views-slice` | the routed slice (`6_final.odb`, `.def`, `.v`, `.spef`, `.gds`) and its LEF abstract and Liberty views, one corner a session |
| `make final-top views-top` | the routed top with the slices' GDS merged in, and its LEF abstract and Liberty views; with its `6_final.v`, `6_final.spef` and the constraints in `constraints/vfe_top/` these are the hand-off views (last built from the two-lane top of run 21) |
| `make check-slice`, `make check-top` | floorplan and scan targets on the placed block |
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
