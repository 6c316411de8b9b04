Release 1.2 build: the top's pass-through closes, its vector port's clock skew does not
=====================================================================================

``make signoff NUM_THREADS=8`` ran from a fresh clone with an empty ``build/`` at 9a3c437 and took
98 minutes (slice layout 1,074 s, top layout 3,434 s, top sign-off 1,279 s). It ended with 24 steps
passed and 4 failed:

.. code-block:: text

   failed: top_release    the release bars allow nothing open, and the die-area goal is open
   failed: targets_top    spare reach 592 um against 500 um, a listed miss
   failed: top_signoff    SIGNOFF FAIL: clocks (port skew); goals open
   failed: flat_timing    one crossing endpoint at -0.068 ns

Release 1.2 is therefore not made, and release 1.1 stays the last release.

Slice
-----

The slice's GDS and views equal run 38's byte for byte.

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed, and 30 with --release
   setup +0.716 ns, hold +0.047 ns (fast) +0.238 ns (slow), power 23.26 mW, IR 0.060% (0.72 mV), DRC 0
   decap 7,138 cells (80,343 um2) at insertion, 7,064 (79,474 um2) in the final database
   trunk check 0 faults; floorplan targets pass with spare reach 158 um; scan shift and four-state
   simulation pass; each of these checks fails on its planted fault

Run 38's record and the README gave the slice's final decap as 7,138 cells. Its final database held
7,064, as this one does: the antenna rounds cleared 74 cells for 3 pins.

Top sign-off
------------

.. code-block:: text

   PASS lock design bench coverage mutants gatesim size equiv rtl structure crossings placement macros
        grid routing antenna power ir drc lvs corners parasitics slack electrical sdc constrained
        exceptions levels faults                                                       (29 checks)
   FAIL clocks   port_skew/func/slow_1p08V_125C_aged/clk_core: 0.81254 ns (at most 0.5),
                 vec_data[16]_reg/CLK at 3.827, mean 3.015; 70 of 527 port registers over
                 port_skew/func/typ_1p20V_25C/clk_core: 0.50381 ns (at most 0.5); 24 over
   OPEN goals    die_area_um2: 6.9397e+06 (at most 6.5e+06)

Electrical passes: the pass-through registers and their port buffers stand beside their pins
(run 39), and no pin is over its limit. Figures of the top, from sign-off:

.. code-block:: text

   die 3,278.40 x 2,116.80 um (6,939,717 um2, 1.55:1), DRC 0, LVS pass, antennas pass
   setup +0.074 ns (slow); hold +0.031 ns (fast), +0.074 ns (slow)
   clock slew 52.5 ps at typical; port skew 0.813 ns (slow), 0.504 ns (typical), 0.359 ns (fast)
   IR 0.163% (1.95 mV); power 134.72 mW with the four slices
   cell area 398,348 um2; synth_cells 8,528 (sign-off's count)

The routed ECO started at -0.957 ns of setup and 25 electrical violations, and ended in its second
round at +0.074 ns, +0.031 ns of hold and none. The trunk route's new round put one diode on
``clknet_6_40_0_clk_core_regs`` and removed the three of the repair rounds. Trunk check: 0 faults on
261 trunks. Decap: 36,865 cells (456,811 um2) at insertion and 34,465 (427,777 um2) in the final
database. The antenna rounds cleared 2,400, against 3,535 in run 38, now that a macro's pin, and no
longer its outline, sets the clearing.

Port skew
---------

The vector output's registers hang on the gate ``u_vec_out.u_output_gate``. The tree stage taps
each clock gate from the tree buffer whose arrival, plus 0.17 ns and 0.3 ns per mm of wire, meets the
gate's target. This gate was tapped 1.4 mm from its buffer and reached 4.061 ns against a target of
3.323 ns (``reports/4_cts_taps.txt``). Of the 67 arrivals that report lists, 52 came more than 0.15 ns late and none early. In
run 38 the same gate came 0.83 ns late and port skew passed, since the 128 second-stage pass-through
registers then stood in the west half. Here they stand at the east edge and the first stage at the
west edge, where the clock enters, and the mean of the 527 port registers moved to 3.015 ns. The same
late taps put channel 1's first column select 0.61 ns late. That select launches into slice 0's lane
inputs, and it is the crossing that flat timing finds at -0.068 ns.

A pending row now lists the port skew with this cause. The fix is a second aim of the port-register
gates and the crossbar selects, with the wire rate that the first tap showed. It needs the top
rebuilt from its tree.

Other checks
------------

.. code-block:: text

   flat timing, setup (slow): crossing -0.068 ns (1 of 845 endpoints), slice +0.716, top +0.085
     u_chan1.gen_column[0].column_select_reg/Q -> gen_slice[0].u_slice/u_lane.in_data[0]_reg/D
   flat timing, hold (fast): crossing +0.096, slice +0.060, top +0.031 ns; hold (slow): crossing +0.539 ns
   drop of both levels: VDD 2.427 mV, VSS 2.665 mV against 36 mV (make ir-total)
   hand-off views: 7 checks passed, 4 planted faults caught
   scan shift and four-state simulation of the routed top: pass; rail vias pass; signoff lock: pass
   floorplan targets (placed): utilization 22.8% with spares, 22.5% without; spare reach 593 um
   floorplan targets (routed): 25 groups of 25; spare reach 592 um; utilization 29.5% and 29.2%
   south strip: busiest cut 365 nets at x = 1,787 um (results 16, configuration 108, others 241)
   tie cells: 1,164 at the top, 433 in the slice

The run stopped at the first failing corner of ``make flat-timing``. The hold runs at the fast and
slow corners were run afterwards, on the same build, with ``make flat-timing-fast_1p32V_m40C
flat-timing-hold-slow``. The placed floorplan targets and the strip wires were taken on the same
build by calling ``scripts/check_floorplan.tcl`` and ``scripts/strip_wires.py`` directly.

Pictures: ``runs/40_top_routed.png`` (also ``doc/vfe_top_routed.png``). The slice's routed picture
is ``runs/38_slice_routed.png``, since the slice's GDS is unchanged.

Second aim of the taps, an iteration after the build
----------------------------------------------------

The planned fix was tried once on an iteration build of the same top, with the stage scripts run by
hand at 7 threads from run 40's placed database (equal to the clean build's at every stage it was
compared). The change stands on the branch ``tap-reaim`` (6f5d2c8) and not on main. The tree stage
aims the taps of port-register gates and crossbar selects up to three more times, each from the arrival
and wire rate of the last tap; 45 re-aims moved the vector output's gate from 4.061 ns to 3.449 ns
against 3.323 ns, but some selects overshot (channel 1's column 0 select: 2.062 ns against 2.568 ns)
and others stayed late (channel 1's column 3 select: 3.488 ns against 3.300 ns).

.. code-block:: text

   routed ECO       start -0.423 ns setup, -0.038 ns hold (fast), 25 electrical violations;
                    end +0.054 ns, +0.033 ns, none
   sign-off --only clocks,slack,electrical on the iteration's final database:
                    slack and electrical pass: setup +0.046 ns, hold +0.033 ns
                    port skew (slow) 0.599 ns against 0.5 ns, vec_valid_reg at 3.635 ns, mean 3.036 ns,
                    4 of 527 port registers over; typical and fast pass
   flat timing, setup (slow): crossing -0.070 ns at channel 1's column 3 select into slice 0,
                    -0.024 ns at slice 3's group 0 select; slice +0.716 ns, top +0.054 ns

The second aim takes the vector data registers within the bar but not ``vec_valid`` and ``vec_last``,
which hang on the ungated tree in the same corner of the south strip, and the crossing still misses.
The aim is therefore not taken onto main. What is left is the lateness of the south-east corner's
leaves, which the branch buffer above the slice row reaches through 830 um of a slice channel.
