Clock trunks held through detailed routing
==========================================

Run 27 left the trunk check failing at both levels: 441 faults on the slice and 307 on the top, nearly
all of them Metal2 and Metal3 jogs and runs beside the trunks' pins. The guides keep the trunks on
Metal4 and Metal5, but the detailed router takes the lower layers whenever it routes a trunk together
with the signals, and a later route on a routed database rips trunks up again. Routing the trunks
first gave clean trunks until the signal route took 87 of them up again.

This run routes the trunks in a session of their own and holds them while the signals are routed.
The slice was built with ``make final-slice NUM_THREADS=4`` at 314d935, from a copy of the global
route of the top-close build (stages 1 to 5_1 unchanged, same input hashes). The same global route
without the change was routed in that build and is the reference.

Method
------

The detailed route stage now runs two sessions:

#. ``trunk_route.tcl`` places the fill, detaches every other net's cell pins and guides, and routes
   the 361 trunks alone with Metal4 as the lowest routing layer. Every trunk then reaches its pins
   through plain via stacks. Antennas of the trunks are repaired here, and the other nets are put
   back before the database is written.
#. ``detail_route.tcl`` holds each trunk as a special net: its shapes are copied into FIXED special
   wires, its own wire is recoded FIXED, and its cell pins and guides are kept aside. The signals
   are routed and their antennas repaired, and each trunk is then released as a plain routed net
   with its rule.

The router does not take the rule's spacing from a special wire. In the first try it kept its
neighbours at the layer's own spacing, and the check found 144 spacing faults (133 of them at
0.28 um on Metal4, against 0.42 um):

.. code-block:: text

   FAIL clknet_1_0_1_u_solver.gclk is 0.28 um from _00061_ on Metal4
   faults                       144 (rule 0, layer 0, width 0, spacing 144, route 0)

Each held shape on Metal4 and Metal5 is therefore drawn larger by the rule's spacing less the layer's
(0.21 um on every side). The released trunk keeps its own wire, so nothing of the margin stays in the
database. The ECO stage holds the routed trunks the same way during its route.

Results
-------

.. list-table::
   :header-rows: 1

   * - slice
     - reference (top-close build)
     - trunks held (this run)
   * - trunk check at 5_2_route
     - 441 faults (layer 438, spacing 3)
     - 0 faults
   * - trunk shapes below Metal4 beyond the via-stack allowance
     - 962 wires (2806.5 um)
     - 0
   * - router violations, open nets
     - 0, 0
     - 0, 0
   * - antenna repair rounds after the signal route
     - 1
     - 0
   * - setup, extracted, slow corner
     - +0.610 ns
     - +0.671 ns
   * - hold, fast corner and slow corner
     - +0.024 ns, +0.212 ns
     - +0.018 ns, +0.206 ns
   * - detailed route wall time
     - 7.5 min (8 threads)
     - 1 min trunks and 8 min signals (4 threads)

Hold is about 5 ps below the reference at both corners. The clock latencies differ by a few ps, because the
trunks now drop straight to their pins. The ECO stage found nothing to repair on the slice and copied
the database, and ``make check-trunks-slice`` passes on 6_final.odb:

.. code-block:: text

   low_wire_jogs                0 (0.0 um)
   low_wire_runs                0 (0.0 um)
   nearest_neighbour_um         wires:0.44 supply:0.43 pins:none ports:none obstructions:none fill:none
   faults                       0 (rule 0, layer 0, width 0, spacing 0, route 0)

The planted faults are still caught, both by ``make check-trunks-fault-slice`` and by the same mode
on 5_2_route.odb (rule, layer, width and spacing, one fault each).

Since the slice needed no ECO, the ECO's route was tried on a copy of the routed slice with the
stage's early exit taken out. Its hold repair gave 12 nets to route again, the 361 trunks were held,
the route ended with 0 violations, and the trunk check found 0 faults on its database.

Top
---

The top was tried on a copy of the top-close build's global route, with the same two sessions run by
hand at 4 threads (the top's stamps hash the slice's views, which differ in this build). The trunk
session took 2.6 min with one antenna repair round, and the signal session 15 min with two.

.. list-table::
   :header-rows: 1

   * - top at 5_2_route
     - reference (top-close build)
     - trunks held
   * - trunk check
     - 342 faults (layer 341, spacing 1)
     - 4 faults (layer 4)
   * - router violations
     - 0
     - 0
   * - setup, extracted, slow corner
     - -0.111 ns (TNS -0.153)
     - -0.165 ns (TNS -0.383)
   * - hold, fast corner and slow corner
     - -0.133 ns, -0.069 ns
     - -0.125 ns, -0.127 ns

The four faults left are TopMetal1 hops of 14 to 41 um at the edges of the banks in
``gen_row[2]`` and ``gen_row[3]`` (``clknet_1_0_0_clk_core``, ``clk_core_tap_37``,
``clknet_0_u_chan2.u_write_gate.gated_clk`` and ``clknet_6_50_0_clk_core_regs``). The global route
gives these trunks five guides on TopMetal1, and the trunk route keeps TopMetal1 in its range because
the router stops on a guide above its highest layer. A trunk route held to Metal4 and Metal5, with the
five guides moved down to Metal4, did not converge. It stayed between 3 and 7 violations for 60
iterations and ended with 6 shorts, each a vertical trunk across a Metal5 supply stripe where the bank
takes Metal4:

.. code-block:: text

   violation type: Short
      srcs: net:VSS net:clknet_0_u_chan2.u_write_gate.gated_clk
      bbox = (1339.6800, 1432.0600) - (1340.0800, 1434.0600) on Layer Metal5

So these crossings can only be taken out at global route, by leading the trunks around the stripes.

The three ECO rounds and the final stage were run on the same copy, by hand, as the make rule runs
them. Every round held the 267 trunks (282, 6 and 2 nets routed again, none of them a trunk), and each
route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - top at 6_final
     - reference (top-close build)
     - trunks held
   * - trunk check
     - 366 faults (layer 366)
     - 4 faults (layer 4)
   * - setup after the last ECO round
     - +0.031 ns
     - -0.025 ns, one endpoint (``gen_slice[0].u_slice/lane_data[20]``)
   * - hold after the last ECO round, fast corner and slow corner
     - +0.031 ns, +0.086 ns
     - +0.032 ns, +0.115 ns
   * - electrical violations
     - 1
     - 2 (``u_order_ram0.u_sram`` ``A_CLK`` and ``B_CLK`` at 0.44 and 0.45 ns against 0.38 ns)

The setup miss is the crossbar path into slice 0 of run 27. The clock latencies of the top move by
30 to 60 ps with the new trunk wiring, and the ECO rounds did not take that back.

Not checked
-----------

Sign-off was not run on either level. The top's figures come from a copy routed outside make, on the
top-close build's slice views, so ``make check-trunks-top`` was not run as such (the check was run by
hand on the copy's databases). The ECO's route was exercised on the slice only in the copy with the
early exit taken out.
