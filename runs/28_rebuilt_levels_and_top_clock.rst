Both levels rebuilt, and the top's clock at its causes
=====================================================

Every build folder was empty at the start of this run, so both levels were built again from their
committed files at 78e948c with ``NUM_THREADS=8``: first the slice, then the top with the closure
changes of that commit (long clock leaves split, crossbar selects clocked 0.4 ns early, the upper
layers' wire capacitance fitted to the extraction, and ECO buffers at pins over their limits). The top
was signed off once, and a second top build at f743cfe took up what that sign-off and a reading of the
routed clock found.

Slice
-----

``make final-slice views-slice`` took 11.5 minutes, 7.5 of them in detailed routing. The slice's
inputs had not changed since it was signed off at 22785bc, and the rebuild gave the same figures:
+0.610 ns setup and +0.024 ns hold at the routed stage, no ECO, and ``signoff run
signoff/vfe_slice.toml --record`` in 5.5 minutes with

.. code-block:: text

   figures: ... setup_slack_ns=0.59279 hold_slack_ns=0.059712 timed_endpoints=11776 ...
   SIGNOFF PASS vfe_slice: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, record

``runs/signoff.csv`` came out unchanged.

Top at 78e948c
--------------

``make final-top`` took 43 minutes from the floorplan to the final stage (global route 11, detailed
route 12, three ECO rounds 12.5).

.. list-table::
   :header-rows: 1

   * - top, 78e948c
     - global route
     - routed, sign-off's C
     - ECO round 1
     - ECO rounds 2 and 3
   * - worst setup slack
     - -0.085 ns (6 endpoints)
     - -0.111 ns
     - -0.006 ns
     - +0.031 ns
   * - worst hold slack, fast and slow
     - -0.25 ns (fast)
     - -0.133 ns, -0.069 ns
     - +0.006 ns, +0.086 ns
     - +0.031 ns, +0.086 ns
   * - slew, capacitance, fanout
     - 10
     - 25
     - 1
     - 1

The first ECO round put 15 buffers at the 5 drivers and 17 load pins that the extraction found over
their limits, then repaired the rest. Run 27 needed three rounds by hand to reach -0.015 ns with 11
electrical violations. Two causes of those misses were fixed in 78e948c and are gone here. The global
route now sees the extracted capacitance of Metal5 and TopMetal1, so the routed top ends 0.03 ns below its
global route, where run 27 lost 0.35 ns. The ECO buffers pins on extracted slews, where repair alone read the
changed nets on its own estimate.

``signoff run signoff/vfe_top.toml --record`` on this build took 66 minutes, 62 of them in DRC, and
gave SIGNOFF FAIL with 24 checks passing, DRC among them (0 violations). Setup read +0.070 ns and hold
+0.051 ns:

.. code-block:: text

   FAIL  slack        42 of 44 items passed
           fail pending/setup/*: nothing fails under the pending row vfe_top:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row vfe_top:slack:hold/*: remove the row
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C_aged: 1 pins over; worst u_order_ram0.u_sram/B_CLK 0.664 ns (at most 0.5952)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C_aged/clk_core: 0.67919 ns (at most 0.5), u_cfg.parity_count[31]_reg/CLK at 3.577, mean 2.898
           fail slew/func/typ_1p20V_25C: 548.3 ps (at most 150), u_reorder.present[97]_reg/CLK; 11 of 2647 pins over
   ERROR lvs          12 of 13 items passed
           error inside/vfe_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Setup and hold passed at every corner and mode. The misses and their causes:

* Order RAM 0's ``B_CLK``. Its tap buffer stood beside the tree buffer 974 um away and drove the long
  wire as a leaf, on the lower layers and without the clock rule.
* The port skew. ``u_cfg.parity_count[31]`` heads a scan chain, so it counts as a port register, and the
  counters' useful skew of 0.6 ns (run 26) put it 0.68 ns after the port registers' mean. The counters
  had 0.94 ns of setup slack after routing.
* Eleven register clock pins over 150 ps at typical. Their leaf buffers stood up to 580 um from their
  registers, so the leaf wire itself was slow (``u_reorder.present[97]`` on 583 um of wire at 627 ps).
  The leaf split of 78e948c looked only at the registers' spread.
* The record and the two slack rows. Nothing failed under the pending rows of setup, hold and the
  record any more, and such a row fails until it is removed.
* LVS and levels. The top's make ran the slice's final stage once more at its own final stage, after the
  slice had been signed off, and the slice's GDS carried a new time stamp, so its hash no longer matched
  the slice's sign-off. The final stage now writes GDS without time stamps, and two runs of it give the
  same file.

A reading of the routed clock found one more fault that sign-off does not judge, because it counts
register clock pins only: the tree builder joined the four slice clock pins by a two-level macro tree
whose nets crossed the slice row, up to 2 mm on one 16x buffer, and slices 0 and 2 saw 0.79 and
0.93 ns of transition against the specification's 0.6 ns.

Top at f743cfe
--------------

The slice clock pins now hang on a spine of their own along the channel north of the slice row: a
root between the middle slices, one buffer between each pair and one beside each pin. The spine is
tapped from the tree at the arrival the tree builder gave the slices, less the spine's own 0.93 ns. The
taps are sought by a delay of 0.17 ns plus 0.3 ns per mm, as the routed arrivals of 78e948c gave, where a
flat 0.2 ns had left the early crossbar selects 0.1 to 0.2 ns late. ``make final-top`` from the clock
tree took 31 minutes.

.. list-table::
   :header-rows: 1

   * - top, f743cfe
     - global route
     - routed, sign-off's C
     - ECO round 1
     - ECO round 2
     - ECO round 3
   * - worst setup slack
     - -0.038 ns (1 endpoint)
     - -0.014 ns
     - -0.034 ns
     - +0.050 ns
     - +0.051 ns
   * - worst hold slack, fast and slow
     - -0.04 ns (fast)
     - -0.132 ns, -0.145 ns
     - -0.026 ns, +0.049 ns
     - -0.029 ns, +0.044 ns
     - +0.035 ns, +0.046 ns
   * - slew, capacitance, fanout
     - 2
     - 7
     - 6
     - 0
     - 0
   * - slice clock pin transition, slow corner
     -
     -
     -
     -
     - 0.061 ns (0.79 and 0.93 ns at 78e948c)
   * - register clock pins over 150 ps at typical
     -
     -
     -
     -
     - 14, worst 449 ps

This build was not signed off. Its leaves still showed the far leaf buffers, and its order RAM tap
still stood beside the tree buffer, so the fixes of 3460a18 (leaf buffers moved among their
registers, tap buffers beside their sinks, the counters' skew at 0.35 ns) went into the release build
of run 30 instead, together with the held trunks of run 29.

Not run
-------

The project's own checks (trunks, flat timing, scan shift, four-state simulation, hand-off) were not
run on either top build of this record.
