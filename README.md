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

Main builds release 1.4's design. Run 51, `make signoff` from a fresh clone of adb61a4, rebuilt
both GDS files byte for byte and repeats every figure of run 49 except the top's power. Since release
1.4 main has three changes, none to the RTL, constraints or layout:

* Each SRAM's Liberty view is named under its `[[macro]]` entry at every corner. Before, the slow
  corner also read the kit's un-aged view of each SRAM beside the aged one. Timing is unchanged
  (the aged view was read first), and the top's power is now 138.7 mW (138.4 mW with the SRAMs
  defined twice, whose outputs then had no switching power). `make check-corner-libs` fails on a
  macro without a view at a corner and on a cell defined twice at one. The sign-off command here
  reports neither.
* The steps that plant a fault print the report lines they caught as `caught planted fault: ...`,
  so a planted fault no longer prints as a bare FAIL line in the release log.
* `make signoff` has the two steps of the corner check: 31 passed, 4 failed in run 51, each failure
  a listed miss (see Known issues).

Release 1.4 (**f04ea91**, run 50) is the latest release: a new layout of the top, built from a fresh
clone of f04ea91 with both GDS files equal byte for byte to run 49's build at 00d3b89, whose build
inputs f04ea91 keeps. It has three changes since release 1.3 (c8026c2):

* The core's own configuration load after a core reset is requested from a flop that the reset
  clears, from the first `clk_core` cycle after the release until the load, so an update that
  software requests during the reset is the one loaded. The RTL also has release 1.3's register
  function (`ID` 0x5646_4502, ERROR on a write to a read-only register). The locked testbench's case
  for the mend fails on release 1.3's RTL and passes now, with the whole bench (16 of 16), coverage
  and mutants.
* `make clock-transition-slice` and `make clock-transition-top` measure every clock-network pin of the
  routed levels at the aged slow corner against 0.6 ns, each with a planted fault. They stand in for
  sign-off's electrical check, which holds clock pins to the 1.2 ns data limit because OpenSTA does
  not apply `set_max_transition -clock_path`. The worst pins are 0.309 ns in the slice and 0.550 ns in
  the top (run 49). The top's tree stage gives clock nets across the slice row a pair of repeaters in
  a slice gap, and cuts each tap trunk into stretches of 1.5 mm at most.
* The timing models of both levels carry the block's derates in their setup and hold arcs. The model
  check times both sides with the derates at both levels, and the models without them fail it.

Runs 49 and 50 signed off both levels: the slice **SIGNOFF PASS** (29 checks, 30 with `--release`),
and the top **SIGNOFF OPEN on its die-area goal alone**, with 30 checks passing, crossings among
them. Top setup +0.271 ns, hold +0.028 ns, port skew 0.461 ns against 0.5 ns, flat timing met
everywhere. The figures below are run 49's, which run 50 repeats. Release 1.3's ECO is out of the
build and CI. Its
patch, scripts and configuration stay in `eco/`, `flow/eco*.mk`, `flow/stages/metal_eco.tcl` and
`signoff/vfe_top_eco1.*`, and run at c8026c2.

The top's target table below gives release 1.4's layout (run 49, repeated by run 50). The other release 1.2 figures come from run 42
unless a row names another run. Releases 1.1 to 1.3 are built at their own commits (see Releases).

Release 1.2 takes the slice of the area recovery (flop sharing, a byte-wide result port, a one-entry
result buffer and tie cells shared in 80 um tiles), whose RTL is frozen at **493790b**, and rebuilds
both levels around it with 25 spare groups a level and decap (run 37). The block has one lane per
slice, the fallback that the requirements accept, at one vector every 16 cycles.

* The slice is **signed off**: SIGNOFF PASS with 29 checks, and 30 with the release bars (run 42,
  byte for byte the slice of runs 38 and 40).
* The top is **SIGNOFF OPEN on its die-area goal alone**: 30 checks pass. It is 3,278.40 x
  2,116.80 um (6.94 mm2, 1.55:1, against 7.53 mm2 in release 1.1), with setup +0.150 ns, hold
  +0.031 ns, port skew 0.362 ns against 0.5 ns, no electrical violation, DRC 0 and LVS passing.
  Flat timing of the top with its four slices meets every endpoint, the closest a crossing into
  slice 0 at +0.004 ns.
* Run 40's top had missed port skew (0.813 ns) and one flat crossing (-0.068 ns). The tree stage
  judged its taps with the platform's clock wire, eight times the resistance of the routed trunks,
  and each tap's long wire loaded the tree. The tree stage now estimates the clock wires as routed
  (fitted by `scripts/fit_clock_wire.py`), builds each tap of two buffers, aims the port registers'
  leaves and gates at their mean, and taps the crossbar selects 0.6 ns early (run 41).
* The release 1.1 top remains SIGNOFF OPEN on its die-area goal alone (run 35).

Release 1.2 against release 1.1:

| figure | release 1.1 (run 34) | release 1.2 (run 42) |
|---|---|---|
| slice outline | 804.00 x 805.14 um | 765.60 x 767.34 um |
| top outline | 3429.60 x 2196.18 um, 7.53 mm2, 1.56:1 | 3278.40 x 2116.80 um, 6.94 mm2, 1.55:1 |
| slice placed area, cells at synthesis | 356,247 um2; 19,107 logic cells, 2,773 flops | 322,274 um2 with spares (run 37); 18,795 logic cells, 2,434 flops |
| top own cells at synthesis | 7,279 logic cells, 2,647 flops | 8,102 logic cells, 2,919 flops |
| top own-logic utilization at placement | 19.3% | 22.8% with spares, 22.5% without (run 40, the same placement) |
| slice setup, hold (fast) | +0.639 ns, +0.018 ns | +0.716 ns, +0.047 ns |
| top setup, hold (fast) | +0.078 ns, +0.033 ns | +0.150 ns, +0.031 ns |
| top port skew (slow) | 0.379 ns | 0.362 ns |
| flat timing: crossing setup, worst hold (fast) | +0.048 ns, +0.033 ns | +0.004 ns, +0.031 ns |
| static drop of both levels | 3.14 mV VDD, 2.47 mV VSS | 2.41 mV VDD, 2.70 mV VSS |
| power (workload, typical) | slice 24.25 mW, block 138.8 mW | slice 23.26 mW, block 136.6 mW |
| tie cells, slice and top | 2,583 and 6,542 | 433 and 1,164, 100 of each in the spare groups |
| spare groups | none | 25 in the slice, 25 at the top |
| decap, slice (insertion, final) | none | 7,138 cells (80,343 um2) and 7,064 (79,474 um2) |
| decap, top (insertion, final) | none | 37,555 cells (465,646 um2) and 35,483 (440,701 um2) |
| layout pictures | `doc/vfe_top_routed.png` at run 34 | `runs/42_top_routed.png`, `runs/38_slice_routed.png` (the same slice) |


Timing is at the aged slow corner `slow_1p08V_125C_aged` for setup and at `fast_1p32V_m40C` for
hold, with scan flops, clock gates, 5% derates, 260/50 ps uncertainty and sign-off's extracted
parasitics. Since run 33 sign-off names the kit's own typical and fast cell libraries, which the flow
uses too. Before that it read an older copy at those corners, which gave hold about 40 ps better
(run 32).

| slice target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, and 30 with `--release` | run 42, again in run 49 |
| setup slack | 0 or better | +0.716 ns | run 42 |
| hold slack | 0 or better | +0.047 ns (fast corner), +0.238 ns (slow corner) | run 42 |
| slew, capacitance, fanout | 1.2 ns data, fanout 8 | no pin over | run 42 |
| clock transition at the aged slow corner | 0.6 ns | 0.309 ns (`clkbuf_0_u_lane.gclk_sums_clone_0/A`), from `make clock-transition-slice`, which stands in for sign-off here | run 49 (release 1.2's slice) |
| DRC, LVS | clean | 0 violations, LVS pass | run 42 |
| static IR drop | 0.5% (of 3%) | 0.060% (0.72 mV) | run 42 |
| outline | near square, at most 648,000 um2 | 765.60 x 767.34 um, 587,476 um2 | run 42 |
| utilization | 58% | 58.1% placed with spares, 57.3% without; 64.9% after the tree and routing | `make check-slice`, run 37 |
| spare groups | 20 to 30, every row point within 160 um | 25 groups, 4,309 um2; 158 um | `make check-final-slice`, run 42 |
| decap | recorded at insertion and in the final database | 7,138 cells (80,343 um2) at insertion, 7,064 (79,474 um2) final | run 42 |
| clock trunks on Metal4/Metal5 | every trunk | 0 faults on 352 trunks | `make check-trunks-slice`, run 42 |
| scan shift, four-state simulation | pass | both pass on the routed netlist | run 42 |
| cells at synthesis | about 16,000 | 18,795 logic cells, 2,434 flops | 493790b |
| power (workload, typical) | | 23.26 mW | run 42 |

| top target (release 1.4, run 49) | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 30 checks pass; the die-area goal is open | run 49 |
| setup slack | 0 or better | +0.271 ns | run 49 |
| hold slack | 0 or better | +0.028 ns (fast corner), +0.129 ns (slow corner) | run 49 |
| slew, capacitance, fanout | 1.2 ns data, SRAM pins 0.595 ns, fanout 8 | no pin over; the closest an SRAM address at 0.545 ns | run 49 |
| clock slew at typical | 150 ps | 93 ps | run 49 |
| clock transition at the aged slow corner | 0.6 ns | 0.550 ns (`clkbuf_leaf_10_u_chan2.u_write_gate.gated_clk/A`), from `make clock-transition-top`, which stands in for sign-off here | run 49 |
| clock skew at port registers | 0.5 ns | 0.461 ns (slow), 0.313 ns (typical), 0.237 ns (fast) for `clk_core`; 0.277 ns (slow) for `clk_ahb` | run 49 |
| DRC, LVS, routing, antennas | clean | 0 DRC violations, LVS, routing and antennas pass | run 49 |
| antennas with diffusion counted only where it is joined | the kit's limits | **8 gates over**: cumulative ratios 200.9 and 200.1 against 200 | `make antenna-strict-top`, run 49 |
| equivalence, gate-level simulation, crossings | pass | pass | run 49 |
| slices signed off (levels) | the slice's whole run passes | pass | run 49 |
| static IR drop | 2.5% (of 3%); both levels together 36 mV | 0.185% (2.22 mV); with the slice 2.82 mV VDD, 2.94 mV VSS | run 49, `make ir-total` |
| flat timing with the slices' netlists and SPEF | every endpoint met | setup +0.220 ns at a crossing into slice 0, +0.469 ns at the top; hold +0.006 ns at fast (a result tag from slice 2), +0.129 ns at slow | `make flat-timing`, run 49 |
| outline | about 3:2, at most 6,500,000 um2 | 3278.40 x 2116.80 um, 1.55:1, **6.94 mm2** | run 49, as release 1.2 |
| own-logic utilization | 50% | **22.8%** of the free rows at placement with spares, 22.4% without | `make check-top`, run 49 |
| spare groups | 20 to 30, every row point within 500 um | 25 groups, 4,309 um2; **593 um** placed and routed | `make check-final-top`, run 49 |
| decap | recorded at insertion and in the final database | 37,635 cells (466,444 um2) at insertion, 35,364 (438,929 um2) final | run 49 |
| clock trunks on Metal4/Metal5 | every trunk | 0 faults on 387 trunks | `make check-trunks-top`, run 49 |
| scan shift, four-state simulation | pass | pass on the routed netlist | run 49 |
| hand-off views and their checks | pass | pass: 10 checks, the derated models within 10 ps of the routed top and slice at every corner, and a planted fault caught by each of 5 | `make handoff`, run 49 |
| own cells at synthesis | about 10,000 | 8,104 logic cells, 2,920 flops | run 49 |
| power (workload, typical) | | 138.7 mW with the four slices (138.4 mW in run 49, which read each SRAM twice at the slow corner) | run 51 |

| release 1.3 ECO target | specification | measured | source |
|---|---|---|---|
| sign-off of `vfe_top_eco1` | SIGNOFF PASS | **SIGNOFF OPEN**: 31 checks pass; the die-area goal is open | run 46 |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (`frozen` keeps base layers, placement, pins, pin order, outline, ports) | run 46, `make eco-targets` |
| spare cells used | named spares, hops under about 300 um | 7 of group 23 (`nand2_1`, `nor2_1`, two `inv_2`, `xor2_1`, `a21oi_1`, `mux2_1`); hops 142 to 318 um | `make eco-targets`, run 46 |
| nets rerouted, wire added | the changed nets and the jumper nets | 21 nets: 7 new, 11 with changed pins, 2 jumper nets and `net9827`, whose wire covered a spare's pin; 1,847 um added | `make eco-targets`, run 46 |
| setup, hold, slew of every load on a rerouted net | setup and hold 0 or better, slew 1.2 ns | worst setup +0.142 ns (word compare to the NOR4's input D), hold +0.158 ns, slew 0.80 ns | `make eco-paths`, run 46 |
| setup, hold of the whole top | 0 or better | +0.142 ns, +0.031 ns (fast corner) | run 46 |
| `ahb_hrdata[1]` with the `ID` term | 0 or better | +2.84 ns at the NAND4's input C (3.47 ns in release 1.2) | `make eco-paths`, run 46 |
| patched testbench | passes on the patched RTL and netlists, fails on release 1.2's RTL | 16 of 16 bench items, 24 of 24 gate-level; every run fails on release 1.2's RTL | run 46 |
| coverage, mutants on the patched RTL | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.4% branches; 29 of 30 and 20 of 20 | run 46 |
| antennas with diffusion counted only where it is joined | the kit's limits | `net12429` repaired; **`net12329` still over** at 260.3 against 200, with every ratio unchanged by its new route | `make eco-checks`, run 46 |
| flat timing with the four slices | every endpoint met | setup +0.004 ns at the crossing into slice 0, as in release 1.2, and +0.142 ns at the top; hold +0.031 ns at fast, +0.226 ns at slow | `make eco-checks`, run 46 |
| static drop of both levels | 36 mV | 2.407 mV VDD, 2.695 mV VSS, as in release 1.2 | `make eco-checks`, run 46 |
| scan shift, four-state simulation on the ECO netlist | pass | pass (four-state with the patched RTL); trunk check 0 faults; floorplan targets as in release 1.2 (spare reach 592 um, listed) | `make eco-checks`, run 46 |
| hand-off views of the ECO's top and their checks | pass | pass, written from the ECO's database into `build/eco1/handoff`, with a planted fault caught by each | `make eco-checks`, run 46 |
| DRC, LVS | clean | 0 DRC violations, LVS passes | run 46 |

| design target | specification | measured | source |
|---|---|---|---|
| lanes per slice | 2 (1 accepted) | 1 | `vfe_pkg` |
| vectors, sustained | one every 16.0 cycles at most | 16.000 cycles per vector | bench run `test=workload` |
| bench | every run passes | 16 of 16 bench items | run 42 |

Closed: release 1.4 (f04ea91, runs 49 and 50): the core-reset load mend in the RTL with the locked testbench,
coverage and mutants; the top laid out again with it and both levels signed off, the top OPEN on
its die-area goal alone with crossings passing; the clock transition checks of both levels at the
aged slow corner with their planted faults, 0.309 ns and 0.550 ns; repeaters on clock nets across the
slice row and on tap trunks over 1.5 mm; timing models with the derates in their check arcs and a
model check that times both sides with them, at both levels; the specification's accuracy figures
from the model, the queued and idle update bounds and the rules that were not stated; release 1.3's
ECO out of the build and CI.

Closed: release 1.3 (c8026c2): the metal-only ECO on release 1.2's top, its sign-off OPEN on the
die-area goal alone with `frozen`, `equiv`, `rtl` and the patched testbench passing, no cell added,
moved, resized or removed, the register change on seven spare gates with every changed path met,
`net12429` repaired, flat timing and the drop met on the ECO's top, the patched specification
(register table, bus responses, the ECO's targets) and the review table E1 to E5. Release 1.2
(0a1542f, run 42): the slice, signed off with every check passing; the top SIGNOFF OPEN on its
die-area goal alone, with 30 sign-off checks passing, port skew and flat timing met, its outline at
6.94 mm2 with no overflow, electrical targets, setup and hold, DRC, LVS, drop, trunks, scan and
hand-off views; the merge of the area recovery, with the bench, coverage and mutants at both levels;
spare groups and decap at both levels with their counts; the specification, model, bench and review
tables (C1 to C5, D1 to D7, A1 to A4, B1 to B3); the outline study (run 25); the area recovery (runs
36 and 37); the routed-database ECO stage; and CI. Release 1.2 rebuilt on a new machine (run 45)
gives every figure of run 42.

Open, each with a row in `signoff/pending`:

* The top's outline is 6.94 mm2 against 6.5 mm2, in every release since 1.2 and in run 49. The row of
  four slices sets the width of a stacked top, and the south strip's busiest cut keeps the
  configuration bus and the order RAMs' read data.
* The top's own logic fills 22.8% of its free rows against 50%, for the same reason (run 49).
* The top's spare groups leave a point of the south strip 593 um from the nearest group, against the
  floorplan check's 500 um (run 49; 592 um routed in release 1.2).
* When only diffusion joined at a layer counts as protection (`make antenna-strict-top`), run 49's
  top has 8 gates over the kit's cumulative antenna ratio of 200: two at 200.9 and six at 200.1.
  Sign-off's antenna check passes them. Release 1.2 had two nets over, at 260 and 208, at SRAM
  inputs (run 43). Release 1.3 repairs `net12429` with a TopMetal1 jumper. The `B_ADDR[2]` gates on
  `net12329` keep every ratio of release 1.2 to the last digit with that net routed as a jumper too,
  so the metal counted there is not the top's wire of that net, and the cause is not found (run 46).

Open without a row:

* Run 49's layout narrows three margins. `clk_core`'s port skew at the slow corner is 0.461 ns
  against 0.5 ns (0.308 ns in run 48), with a fill-beat register 0.461 ns before the mean, where the
  tree stage's estimate put every port register within -0.239 to +0.185 ns of it. Flat hold at the
  fast corner meets the result-tag crossings from slices 1 and 2 by 6 to 15 ps. The typical clock
  slew is 93 ps against 150 ps (54 ps in release 1.2).
* The worst clock pins of the top are the branch nets of the channel-2 write gate, 0.535 to 0.550 ns
  at the aged slow corner (run 49). A split leaf's copy there stands across a bank row from its
  driver, so that net has about 3.3 mm of guides.
* The tree stage's clock gates drive their root buffer and its fanout copy from a single-strength
  gate cell: 0.406 ns at the `GEOM2` gate in run 49 (0.479 ns at `GEOM0` in run 48).
* Release 1.3's read-only decode met setup by 0.142 ns on its ECO (run 46). In run 49 the decode is
  synthesized and placed with the rest of the top, whose worst setup is +0.271 ns.
* The flow's own antenna rounds still judge a net as the flow's checker does, with the driver's
  diffusion counted at every layer, so they pass nets that the strict deck lists. Taking the strict
  judgement into them waits for the next base-layer build.
* Flat timing met its closest crossing into slice 0's lane inputs by 4 ps in release 1.2 (run 42).
  The slice's timing view read these paths about 0.1 ns better than flat timing (run 41) because it
  carried no derate in its check arcs. With the derated views run 49's layout meets it by 0.220 ns.
* The tree stage leaves some sinks more than 0.1 ns from their targets by its own estimate (35 of 69
  in run 42, 35 of 72 in run 49, most of them SRAMs early), and its estimate put single port registers up to 0.18 ns
  from their routed arrivals about the mean on the build it was fitted to (run 41).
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

## Known issues

`make signoff` ends with 4 failed steps (run 51, adb61a4), and make exits with status 2. Each is a
listed miss, with a row in `signoff/pending`:

| step | what fails | measured | limit |
|---|---|---|---|
| `top_signoff` | SIGNOFF OPEN on the die-area goal, 29 checks passing | 6,939,717 um2 | 6,500,000 um2 |
| `top_release` | the same goal in the `--release` run, 30 checks passing | 6,939,717 um2 | 6,500,000 um2 |
| `targets_top` | spare reach of the top's floorplan targets | 593 um | 500 um |
| `antenna_strict` | gates over the kit's cumulative antenna ratio with diffusion counted only where joined | 8 gates: 200.9 (two), 200.1 (six) | 200 |

Not a miss in run 51:

* `vfe_top:corners:shadowed/slow_1p08V_125C_aged`, two SRAM cells defined in two Liberty files at
  the aged slow corner. Each corner now reads one view of each cell, which
  `make check-corner-libs` shows for both levels. The sign-off command here has no such item, so its
  own run can't show it.
* The lines `FAIL ... has no clock rule`, `FAIL ... runs on Metal3 ...`, `FAIL ... has a 0.20 um
  wire on Metal5` and `FAIL VSS rail ... largest via-free stretch ...` that earlier release logs
  printed came from the planted-fault steps `trunks_faults_top` and `rail_vias_faults`, on spoiled
  copies. They are now printed as `caught planted fault: ...`. The layout's own reports have no
  trunk fault on 387 trunks and no rail stretch over 45 um (worst 37.80 um), in run 51.

## Releases

A release is named by its commit, and its figures come from a clean build of that commit with
`make signoff`. The repository carries no tags.

| release | commit | build run | slice | top |
|---|---|---|---|---|
| 1.0 | 2c740af | run 30 | SIGNOFF PASS | FAIL, 28 checks pass (SRAM pin capacitance, port skew, typical clock slew, die-area goal) |
| 1.1 | acbff57 | run 33, repeated at e2f610b by run 34 and at 781138f by run 35 | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, die-area goal open |
| 1.2 | 0a1542f | run 42, from a fresh clone, repeated at 5c743ca by run 44 (both GDS byte for byte) | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, die-area goal open; flat timing met |
| 1.3 | c8026c2 | run 47, from a fresh clone: release 1.2 rebuilt (both GDS equal to `eco/release_1_2.sha256`) and the metal-only ECO drawn on it | release 1.2's, SIGNOFF PASS | the ECO `vfe_top_eco1`: SIGNOFF OPEN, 31 checks pass, die-area goal open |
| 1.4 | f04ea91 | run 50, from a fresh clone, both GDS byte for byte those of run 49 at 00d3b89 | SIGNOFF PASS (release 1.2's slice, its GDS byte for byte) | SIGNOFF OPEN, 30 checks pass, die-area goal open; crossings, flat timing, clock transition (0.550 ns) and derated models met |

An earlier build of release 1.2's design at 9a3c437 (run 40) failed the top's port skew and one flat
crossing; it is not a release.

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
the slice and holds it to the floorplan and scan targets, shows that the floorplan check fails
on planted faults, and checks the corners' Liberty views (`make check-corner-libs`) with their
planted faults. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, in full
and with `--release`, then the project's own checks and their planted faults, writes the hand-off
views, and ends with `signoff lock` (`scripts/signoff.sh`). It ends with `N passed, N failed`, and
make exits with status 2 when a step failed, as it does now on the four listed misses under Known
issues. A step that plants a fault prints each report line that caught it with the prefix
`caught planted fault:`; such a line comes from a spoiled copy and is that step's pass, not a finding
on the layout. Its time
is a figure of the run and the machine, not of the block. At eight threads run 34 took 62 minutes,
run 35 took 76 minutes on another machine (top layout 32, top sign-off 30), and a rebuild at 781138f on
a third machine of 15 cores took 142 minutes (top layout 60, top sign-off 54). Run 40 took 98 minutes
(top layout 57, top sign-off 21), run 42 took 94, run 44, with the antenna step, 103, run 45 on a new machine 125, and run 47, with the ECO, 143. Run 51, on another new machine, took 157 (top layout 88).

Other targets:

| command | result |
|---|---|
| `make longlife` | aged slow Liberty of the cells and SRAMs, and the clock non-default rule, in `build/longlife/` |
| `make final-slice views-slice` | the routed slice (`6_final.odb`, `.def`, `.v`, `.spef`, `.gds`) and its LEF abstract and Liberty views, one corner a session |
| `make final-top views-top` | the routed top with the slices' GDS merged in, and its LEF abstract and Liberty views, one corner a session |
| `make eco-slice`, `make eco-top` | the timing ECO on the routed database (`5_3_eco.odb`), a copy when nothing fails |
| `make handoff` | the hand-off views in `build/handoff/`: the top's abstract LEF, its Liberty at each corner, the netlists and per-corner SPEF of both levels, the stand-alone SDC of both modes, the slice's views, and their own checks with a planted fault each |
| `make clock-transition-slice`, `make clock-transition-top` | every pin of the routed level's clock network at the aged slow corner with its extracted parasitics, against 0.6 ns; `make check-clock-transition-fault-slice` (and `-top`) must fail with one leaf net loaded by 2 pF |
| `make antenna-strict-top` | the kit's antenna deck on the routed top's GDS, with diffusion (a diode or a driver) counted as protection only at the layers where it is already joined |
| `make check-rail-vias-top` | the longest stretch of every Metal1 rail without a via, against 45 um |
| `make check-corner-libs` | the Liberty views of every corner in the three sign-off configurations: every macro names its view at each corner, and no cell is defined twice at one; `make check-corner-libs-fault` must fail on two planted copies |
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
| `python3 scripts/fit_clock_wire.py BUILD LONGLIFE name:kohm:pF ...` | the top's tree-stage clock arrivals with each candidate clock wire (kohm and pF per um) against the routed ones, the source of `routed_clock_wire` in `flow/vfe_top/clock.tcl` |
| `python3 tests/gen_cases.py` | the testbench's stimulus and expected vectors in `tests/cases/` |

`build/` holds every result and is not committed.
