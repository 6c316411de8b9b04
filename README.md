# Ortler-VFE

Ortler-VFE is the vector flow velocity estimator of an ultrasound flow-processor ASIC. It takes
clutter-filtered IQ ensembles (12-bit I and Q, 16 firings, 4 plane-wave angles) in 64-pixel tiles,
computes the lag-one autocorrelation of every pixel and angle in eight correlator lanes, picks the
alias hypothesis most consistent across angles, solves a 2 x 2 weighted least-squares system for the
lateral and axial velocity, and returns one 64-bit vector per pixel in pixel order. It is built on
IHP SG13G2 at 115.2 MHz and signs off at end of life (15 years) on an aged slow library. The design
has two levels: the slice `vfe_slice` (two lanes and a solver), placed four times, and the top
`vfe_top` with 16 fill banks, 2 reorder buffers, the crossbar, scheduler, AHB-Lite registers and a
B-mode pass-through.

![Placed top](doc/vfe_top_placed.png)

## Status

The design is **not signed off**. The slice has been taken to GDS and has had a whole `signoff run`,
which fails on setup slack only. The top is placed with its clock tree and globally routed without
overflow; the repair after that route was still running, and its detailed route has not started. The RTL is frozen at
commit a381f80: later RTL changes need a reason from a report, a review or a failing test.

Slice figures come from the slice built at eedf615 (views at 94e461e) with
`make final-slice views-slice NUM_THREADS=8` and `signoff run signoff/vfe_slice.toml --record`
(run 18). Timing is at the aged slow corner `slow_1p08V_125C_aged` for setup and at
`fast_1p32V_m40C` for hold, with scan flops, 5% derates and 260/50 ps uncertainty.

| slice target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | FAIL on setup slack only | run 18 |
| setup slack | 0 or better | -0.504 ns on 9 of 7,332 endpoints (`my_step1` to `my_amount`) | run 18 |
| hold slack | 0 or better | +0.071 ns (fast corner) | run 18 |
| cells at synthesis | about 16,000 | 31,077 logic cells, 3,615 flops (the sign-off limit is 1.5 times 32,000) | eedf615 |
| utilization | 58% | 58.3% placed, 65.3% routed (tree, hold and antenna cells) | run 18 |
| outline | near square | 971.04 x 975.24 um | run 18 |
| static IR drop | 1.0% (of 3% shared with the top) | 0.80 mV, 0.067%, at the top's feed points over the slice | run 18 |
| power, workload, typical corner | reported | 34.9 mW, of it 14.4 mW in the clock | run 18 |
| DRC, LVS, antennas, routing | clean | DRC 0, LVS pass, antennas 0, router markers 0 | run 18 |
| clock trunks on Metal4/Metal5 | every trunk | 11 of 553 trunks partly on Metal2/Metal3 | `make check-trunks-slice`, run 18 |
| scan shift | every chain | 2 chains of 1,807 and 1,808 flops pass | `make scan-sim-slice` |
| four-state, control outputs after reset | none unknown | RTL pass; netlist `scan_out` unknown (chain ends without reset, fixed in the flow at a381f80, not rebuilt) | `make xsim-slice` |
| coverage | 90% lines and branches | 98.1% lines, 97.4% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off |

Top figures come from the top built at 6ee4125 with `make final-top NUM_THREADS=8` on those slice
views (run 19), and its global route with 1253221. It has no GDS and no whole sign-off run yet.

| top target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run past the early checks (CI runs those on the synthesized netlist) | run 19 |
| global route | no overflow | 0 after 50 rounds with the clock rule lifted for the global route (1253221); 8,998 before that with no reroute round | run 19 |
| own cells at synthesis | about 10,000 | 7,653 logic cells, 2,697 flops | 6ee4125 |
| outline | about 3:2 | 4110.24 x 2366.28 um, 1.74:1 | `make check-top`, run 19 |
| own-logic utilization | 50% | 13.4% of the rows | `make check-top`, run 19 |
| slice channels | 40 um at most | 39.84 um | `make check-top`, run 19 |
| pin sides, keep-outs, bank rows, scan flops | as planned | pass | `make check-top`, run 19 |
| setup slack after the tree | 0 or better | -1.413 ns (estimate), bank reads into the channel read registers | run 19 |
| clock tree | banks early, slices balanced | slice pins 2.44 ns, registers about 4.6 to 6.6 ns, banks up to 6.93 ns; 2,607 hold buffers | run 19 |
| scan chains | three core chains and one AHB chain | 768, 767, 770 and 392 flops; all 12 chains shift through a trial top netlist | `scripts/scan_shift_sim.py`, run 19 |

| design target | specification | measured | source |
|---|---|---|---|
| lanes per slice | 2 (1 accepted) | 2 | `vfe_pkg` |
| vectors, sustained | one every 8.0 cycles at most | 8.000 cycles per vector | bench run `test=workload` |
| bench | every run passes | 11 of 11 runs (15 items) on RTL and, for the slice, on both netlists | sign-off |

Closed: the specification and review table, the bit-exact model and its stimulus, the RTL of both
levels at full size (frozen), the testbench, constraints for both modes, the long-life set-up script
and its check, the slice from synthesis to GDS with scan chains, clock tree, routing and antenna
repair, and its views for the top, the top through its clock tree, the slice's DRC, LVS, IR drop,
power, equivalence, gate-level simulation, electrical rules and port timing, and the project's own
checks (scan shift, four-state simulation, flat timing, targets on the routed layouts, both levels'
IR drop together, clock trunks), each seen to fail on a planted fault. Flat timing and the IR sum
have not yet had real inputs, since the top is not routed.

Open, each with its figure above and a row in `signoff/pending`:

* Slice setup: one exponent path in the solver is 0.50 ns short at sign-off. Its step decodes can be
  registered a cycle early, as two other flags were; this needs another pass of both levels.
* Clock trunks: the detailed router leaves a few trunks partly on Metal2 and Metal3 at both levels.
  Three different attempts are recorded in run 18; routing the trunks first is the one to finish.
* The slice is about twice its planned size, so the slice row sets the top's width, and the top
  misses its aspect ratio and its own-logic utilization (see the outlines below).
* The top is not routed in detail yet. Its clock tree puts trunks across the slices and banks and is
  badly balanced (banks late, 2,607 hold buffers). The plan's tree, a spine along the crossbar strip
  with branches through the column gaps and slice channels, is to be built by script. Until the top
  is routed, its GDS, hand-off views, sign-off, flat timing and the two levels' IR drop together are
  not run.
* Eight surviving mutants change no port value in any cycle; they and their reasons are in run 20.

## Outlines at the specified utilization

The requirements set the slice at 58% and the top's own logic at 50% at about 3:2. With the cell
areas of runs 18 and 19 these give:

| level | cells counted | area | outline at the target |
|---|---|---|---|
| slice | routed cells | 591,886 um2 | core of 1,010 um square, die about 1,030 um square at 58% (now 971.04 x 975.24 um: 58.3% placed, 65.3% routed) |
| top | own cells after the tree | 443,242 um2 | 886,000 um2 of rows at 50%; with the macros, slices, halos and channels (6.96 mm2) the core is 7.85 mm2, or 3.43 x 2.29 mm at 3:2 |

The top's outline at 3:2 is narrower than the row of four slices (4 x 971 um + 3 x 39.84 um =
4,004 um), so it cannot be built with the slices in one row. With one row, the top is at least 4.03 mm
wide and its own logic fills about 12% of the rows at 3:2. A slice of the planned 16,000 to 20,000
cells (720 to 780 um) makes a row of 3.0 to 3.2 mm, which fits the 3:2 outline.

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
levels, takes the slice through global placement with its constraints checked in both modes, runs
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
| `make final-top views-top` | the routed top with the slices' GDS merged in, and its LEF abstract and Liberty views; with its `6_final.v`, `6_final.spef` and the constraints in `constraints/vfe_top/` these are the hand-off views (not yet built, see run 19) |
| `make check-slice`, `make check-top` | floorplan and scan targets on the placed block |
| `make check-final-slice`, `make check-final-top` | the same targets on the routed block |
| `make check-trunks-slice`, `make check-trunks-top` | every clock trunk on Metal4 and Metal5 at double width and spacing |
| `make scan-sim-slice`, `make scan-sim-top` | scan shift simulation through every chain of the routed netlist |
| `make xsim-slice`, `make xsim-top` | four-state reset simulation of the RTL and the routed netlist |
| `make flat-timing` | flat timing of the top with the four slices, setup at the aged slow corner and hold at the fast one |
| `make ir-total` | both levels' static IR drop together, per rail, against 3% |
| `make picture-top` | the layout picture above |
| `tests/slice/run.sh` | the slice against the model, cycle for cycle |
| `python3 tests/gen_cases.py` | the testbench's stimulus and expected vectors in `tests/cases/` |

`build/` holds every result and is not committed.
