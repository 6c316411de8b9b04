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

The slice is **signed off** and the top is **not signed off**. The block has one lane per slice,
the fallback that the requirements accept, at one vector every 16 cycles, and its RTL is frozen at
**c6e376f**. The release build (`make signoff` from a fresh clone with an empty `build/`, run 30) gave
the slice SIGNOFF PASS at c8294ee, with the release bars as well, and its clock trunks pass the
project's trunk check without exception. That build's top stopped at detailed routing on three
shorts beside a slice pin, which the trunk route's pin covers of 2c740af remove. The release build is
being run again at 2c740af. The last signed-off run of the top (run 28, 78e948c) met setup and hold
at every corner and failed on one SRAM clock pin's transition, one port register's clock skew, 11
register clock pins over 150 ps at the typical corner, and LVS and levels on a slice GDS rewritten
after its sign-off. The fixes of all four are in 2c740af.

Timing is at the aged slow corner `slow_1p08V_125C_aged` for setup and at `fast_1p32V_m40C` for
hold, with scan flops, clock gates, 5% derates, 260/50 ps uncertainty and sign-off's extracted
parasitics. Slice figures come from `signoff run signoff/vfe_slice.toml` in the release build at
c8294ee (`make signoff NUM_THREADS=8`, run 30), top figures from `signoff run signoff/vfe_top.toml`
on the top built at 78e948c with `make final-top NUM_THREADS=8` (run 28), and function figures from
CI at 13c2215, where CI passed 12 of 12 steps.

| slice target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, and 30 with `--release` | run 30, c8294ee |
| setup slack | 0 or better | +0.639 ns | run 30 |
| hold slack | 0 or better | +0.055 ns (fast corner) | run 30 |
| slew, capacitance, fanout | 1.2 ns data, 0.6 ns clock, fanout 8 | no pin over | run 30 |
| DRC, LVS | clean | 0 violations, LVS pass | run 30 |
| static IR drop | 0.5% (of 3%) | 0.079% (0.94 mV) | run 30 |
| outline | near square, at most 648,000 um2 | 804.00 x 805.14 um, 647,333 um2 | run 30 |
| utilization | 58% | 58.1% placed, 64.7% after the tree and routing | `make check-slice`, run 27 |
| clock trunks on Metal4/Metal5 | every trunk | 0 faults on 361 trunks | `make check-trunks-slice`, run 30 |
| scan shift, four-state simulation | pass | both pass on the routed netlist | run 30 |
| cells at synthesis | about 16,000 | 19,107 logic cells, 2,773 flops; 15,821 area-mapped | c6e376f |
| power (workload, typical) | | 23.84 mW | run 30 |
| coverage | 90% lines and branches | 98.9% lines, 97.9% branches | run 27 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | run 27 |

| top target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | FAIL: 24 checks pass; clocks, electrical (one pin), LVS and levels, the die-area goal and stale pending rows fail | run 28, 78e948c |
| setup slack | 0 or better | +0.070 ns | run 28 |
| hold slack | 0 or better | +0.051 ns (fast corner) | run 28 |
| slew, capacitance | 1.2 ns data, SRAM pins 0.595 ns | order RAM 0's `B_CLK` at 0.664 ns, no other pin | run 28 |
| clock slew | 150 ps at typical | 548 ps on 11 of 2,647 register clock pins | run 28 |
| clock skew at port registers | 0.5 ns | 0.679 ns at one scan-chain head | run 28 |
| DRC, routing, antennas | clean | 0 DRC violations, routing and antennas pass | run 28 |
| LVS, levels | pass | not judged: the slice's GDS was rewritten after its sign-off | run 28 |
| equivalence, gate-level simulation, crossings | pass | pass | run 28 |
| static IR drop | 2.5% (of 3%); both levels together 36 mV | 0.17% VDD, 0.16% VSS; with the slice 2.98 mV VDD, 2.55 mV VSS | run 27, `make ir-total` |
| flat timing with the slices' netlists and SPEF | every endpoint met | setup -0.225 ns on 2 crossing endpoints; hold -0.125 ns at the fast corner | `make flat-timing`, run 27 |
| outline | about 3:2, at most 6,500,000 um2 | 3429.60 x 2196.18 um, 1.56:1, 7.53 mm2 (three arrangements studied, run 25) | run 28 |
| own-logic utilization | 50% | 19.3% of the free rows at placement | `make check-top`, run 24 |
| slice channels | 40 um at most | 39.84 um | `make check-final-top`, run 27 |
| clock trunks on Metal4/Metal5 | every trunk | 4 faults on a copy routed with the trunks held (307 in run 27) | run 29 |
| scan shift, four-state simulation | pass | 12 of 12 chains, 17 of 17 control outputs | run 27 |
| hand-off views and their checks | pass | 7 checks pass, 4 planted faults caught | `make handoff`, run 27 |
| own cells at synthesis | about 10,000 | 7,279 logic cells, 2,647 flops | c6e376f |
| power (workload, typical) | | 42.3 mW of its own logic and SRAMs, 137.7 mW with the four slices | run 28 |

| design target | specification | measured | source |
|---|---|---|---|
| lanes per slice | 2 (1 accepted) | 1 | `vfe_pkg` |
| vectors, sustained | one every 16.0 cycles at most | 16.000 cycles per vector | bench run `test=workload` |
| bench | every run passes | 12 of 12 runs on RTL | CI, 13c2215 |

Closed: the slice, signed off with every check passing, its trunks included; the specification,
model, bench and review tables (C1 to C5, D1 to D7); the top's outline study (run 25), its grid drop
(0.17% against the 3.92% of run 21); the top's setup and hold after routing (run 28); the
routed-database ECO stage; the hand-off views with their own checks; and CI.

Open, each with a row in `signoff/pending` where it still fails:

* The top's sign-off. Run 28's misses were fixed at their causes in 3460a18 and 2c740af (slice clock
  spine, leaf buffers moved among their registers, tap buffers beside their sinks, the counters'
  skew at 0.35 ns, GDS without time stamps), and the release build at 2c740af is the first top
  built with all of them.
* Clock trunks of the top. Held through routing, a copy of the top keeps 4 TopMetal1 hops over Metal5
  supply stripes at bank edges, which its global route asks for (run 29).
* The top's outline is 7.53 mm2 against 6.5 mm2. The row of four slices sets the width of a stacked
  top, and the quad arrangement nearest the goal did not route (run 25).
* The top's own logic fills 19.3% of its free rows against 50%, for the same reason.
* Flat timing of run 27 missed on the crossbar into slice 0 and on the reorder pointers, and has not
  been run on a newer top.
* The slice is 19% above its stated 16,000 cells with the flow's delay mapping.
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
| `make final-top views-top` | the routed top with the slices' GDS merged in, and its LEF abstract and Liberty views, one corner a session |
| `make eco-slice`, `make eco-top` | the timing ECO on the routed database (`5_3_eco.odb`), a copy when nothing fails |
| `make handoff` | the hand-off views in `build/handoff/`: the top's abstract LEF, its Liberty at each corner, the netlists and per-corner SPEF of both levels, the stand-alone SDC of both modes, the slice's views, and their own checks with a planted fault each |
| `make check-rail-vias-top` | the longest stretch of every Metal1 rail without a via, against 45 um |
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
