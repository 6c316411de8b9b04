Top after release 1.0
=====================

The top was built again at 3734508 in a copy of the release build's folder, on its signed-off slice,
with the three fixes for the misses of run 30:

* Registers that the tree builder hangs straight on a branch net, farther than 150 um from the branch
  buffer, get copies of that buffer among them, fed from the same net as the buffer. The clock stage
  now splits 81 nets with 99 copies, where it split 64 leaves with 81.
* The status counters' useful skew is gone.
* The routed-database ECO of the top also buffers pins within 5% of their slew or load limit
  (``eco_pin_margin``), and leaves antenna diodes on their nets.

``make final-top views-top NUM_THREADS=8`` took 34 minutes from the floorplan, because the top's
setup file changed.

.. list-table::
   :header-rows: 1

   * - top, 3734508
     - global route
     - routed, sign-off's C
     - ECO round 1
     - ECO rounds 2 and 3
   * - worst setup slack
     - -0.344 ns (the status counters)
     - -0.072 ns
     - +0.134 ns
     - nothing to repair
   * - worst hold slack, fast and slow
     -
     - -0.093 ns, -0.061 ns
     - +0.020 ns, +0.111 ns
     -
   * - slew, capacitance, fanout
     -
     - 14
     - 0
     -

The global route reads the counters' carry 0.34 ns short without the skew, as it read them 0.35 ns
short with it in run 24, while the routed counters kept about 1 ns in run 30. The global route's
estimate of that path is about 1 ns pessimistic, and the routed database met it. The ECO's first round
put 16 buffers at 9 drivers and 16 load pins within 5% of their limits.

Sign-off's slack, clocks and electrical checks on this build, run alone first:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/capacitance/*: nothing fails under the pending row vfe_top:electrical:capacitance/*: remove the row
   PASS  slack        42 of 42 items passed
   FAIL  clocks       16 of 18 items passed
           fail pending/port_skew/*: nothing fails under the pending row vfe_top:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row vfe_top:clocks:slew/*: remove the row

All three misses were met, and their pending rows were removed (0806cb4) before the whole run.

The trunk check found one fault that run 30 did not have:

.. code-block:: text

   faults                       1 (rule 0, layer 1, width 0, spacing 0, route 0)
   FAIL clknet_4_12_0_clk_core_regs runs on TopMetal1 (22.6 um of wire, 3 shapes)

This is the TopMetal1 hop of run 29. The global route gives the trunk a guide on TopMetal1, where a
north-south trunk must cross a Metal5 supply stripe over a bank that blocks Metal4, and the trunk
route keeps TopMetal1 in its range because the router stops on a guide above its highest layer.

The whole run of ``signoff run signoff/vfe_top.toml --record`` at 0806cb4 took 31 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 7.532e+06 (at most 6.5e+06) [open: ...]
   SIGNOFF OPEN vfe_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - top
     - run 30 (2c740af)
     - run 31 (3734508)
   * - setup, aged slow corner
     - +0.171 ns
     - +0.134 ns
   * - hold, fast corner
     - +0.060 ns
     - +0.052 ns
   * - worst load of a bank output
     - 64.88 fF (limit 64)
     - 59.11 fF
   * - clock slew at typical
     - 347 ps on 9 pins
     - 49 ps at most
   * - port register skew
     - 0.585 ns
     - 0.392 ns
   * - static drop, top and with the slice
     - 0.18% VDD; 3.08 and 2.43 mV
     - 0.18% VDD; 3.11 and 2.45 mV
   * - power (workload, typical)
     - 136.6 mW
     - 137.2 mW
   * - trunk check
     - 0 faults
     - 1 fault (a TopMetal1 hop)
   * - flat timing
     - setup met; hold -0.054 ns on 7 fill inputs
     - setup met; hold -0.066 ns on 6 port inputs

``runs/signoff.csv`` now holds this run's figures. The flat hold misses have the cause of run 30, the
flat script's port budgets counted from the mean over every register of the flat netlist. The floorplan
targets, scan shift and four-state simulation of the top passed on this build. Its lock check was not
applicable, because the run was made in a work tree without the locked limits beside it. The slice is
the release build's, signed off there. This build is not a clean rebuild, and nothing of it is part of
release 1.0.
