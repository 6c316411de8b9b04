Clean rebuild after release 1.0
===============================

This run puts the fixes of run 31 and two new ones into one build from an empty folder, and it found
two faults in the way the top's hold was judged.

Changes
-------

Trunk route
   Run 31's one trunk fault was a 22.6 um TopMetal1 hop of ``clknet_4_12_0_clk_core_regs``. Its global
   route guide ran east on Metal5 over bank row 2 and then south onto the channel, and over a bank the
   only vertical layer left is TopMetal1, although the global route's clock layers end at Metal5:

   .. code-block:: text

      1238400 1418400 1245600 1425600 Metal5
      1238400 1418400 1245600 1447200 TopMetal1
      1238400 1440000 1245600 1447200 Metal5

   The trunk stage now routes such trunks globally once more, alone and with Metal5 as the highest
   layer, and then routes all trunks on Metal4 and Metal5 only. On run 31's global route two trunks
   were routed again, the fault's route went round through the column gap, and the trunk route
   left no trunk shape off Metal4 and Metal5.

Flat timing
   The flat script now leaves the slices' registers out while the constraints are read, so that its
   port budgets count from the top's own registers as at sign-off. On run 31's sign-off outputs the
   fast hold went from -0.066 to +0.006 ns, and setup and slow hold still passed. With the slices'
   registers put back, the script stops on its own check:

   .. code-block:: text

      Error: flat_unfiltered.tcl, 133 The budget reference of clk_core lies in a slice:
      gen_slice[3].u_slice/u_solver.g_file[3].z_q[0]_reg/CLK

First attempt
-------------

The build at d25ba14 stopped after 22 minutes in the top's signal route:

.. code-block:: text

   [ERROR DRT-0155] Guide in net _0374_ uses layer TopMetal1 (12) that is outside the allowed routing
   range [Metal4 (8), Metal5 (10)] with via access on [Metal1 (2)].

The trunk stage read the block's layer range after its second global route had set it to Metal4 to
Metal5, and put that range back for the signal route. It now reads the range first (214671b).

Build at 214671b
----------------

``make signoff NUM_THREADS=8`` from a fresh clone with an empty ``build/`` took 85 minutes and ended
with 25 steps passed and 3 failed. The slice's netlist, GDS and three Liberty views are identical to
those of run 30.

.. list-table::
   :header-rows: 1

   * - check
     - vfe_slice
     - vfe_top
   * - sign-off
     - SIGNOFF PASS (29), and with ``--release`` (30)
     - SIGNOFF OPEN (30 pass, die-area goal open); ``--release`` fails on the goal alone
   * - setup, aged slow
     - +0.639 ns
     - +0.078 ns
   * - hold, fast and slow
     - +0.055 ns, +0.206 ns
     - +0.049 ns, +0.139 ns
   * - port skew, typical clock slew
     - 0.116 ns, 47 ps
     - 0.379 ns, 49 ps
   * - DRC, LVS, drop
     - 0, pass, 0.079%
     - 0, pass, 0.18% (2.17 mV)
   * - trunk check
     - 0 faults on 361 trunks
     - 0 faults on 269 trunks
   * - flat timing
     - 
     - setup +0.036 ns (crossing); hold at fast -0.010 ns at ``fill_valid``

Both levels' drop together was 3.11 mV on VDD and 2.45 mV on VSS against 36 mV. The lock, scan shift,
four-state simulation, floorplan targets, rail vias, hand-off and every planted fault passed.

Two faults in the hold reading
------------------------------

Flat hold missed at ``fill_valid`` by 10 ps where the top's sign-off gave +0.049 ns. Reading the
paths side by side showed two causes.

The libraries
   Sign-off's fast corner read ``sg13g2_stdcell_fast_1p32V_m40C.lib`` from the flow's platform folder,
   its default when a corner names no ``lib``. That copy is revision 0.1.3. The kit's own file, which
   the flow, the hand-off views and the flat script read, is revision 0.1.4 and gives every input pin
   a capacitance range. With the kit's cell libraries named at the typical and fast corners,
   ``signoff run --only slack,clocks,electrical,corners,power`` on this build gave:

   .. code-block:: text

      vfe_slice  figures: power_mw=24.253 period_ns=8.68 setup_slack_ns=0.63901 hold_slack_ns=0.018359
      vfe_top    fail hold/func/fast_1p32V_m40C: -0.002604 ns (at least 0), fill_valid to
                 u_fill.beat_offered_reg/D; 1 of 6660 endpoints miss, by 0.002604 ns in all

   Both sign-off configurations now name the kit's libraries.

The ECO's budgets
   Each port budget refers to the register nearest the mean clock arrival, and that register is chosen
   while the SDC is read. The ECO read the SDC before its parasitics and chose ``bmode_mid[82]`` at
   1.317 ns, where sign-off, which reads the SPEF first, chose ``u_fill.beat_data[156]`` at 1.249 ns.
   The ECO therefore read ``fill_valid``'s hold at +0.065 ns and left it alone. The ECO now reads each
   round's parasitics before the constraints. Run again on this build's routed database, its first
   round put 43 hold buffers where the old order put 39. A session that reads the result as sign-off
   does, at the fast corner alone, then gives:

   .. list-table::
      :header-rows: 1

      * - hold at fast, sign-off's order
        - 6_final of this build
        - ECO again, parasitics first
      * - ``fill_valid`` to ``u_fill.beat_offered_reg``
        - -0.003 ns
        - +0.23 ns
      * - worst endpoint
        - -0.003 ns (``fill_valid``)
        - +0.03 ns (bank ``A_DIN[2]`` of row 2, column 3)

Both fixes are in acbff57, whose clean rebuild is run 33.
