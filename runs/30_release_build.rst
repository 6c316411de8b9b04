Release build
=============

``make signoff`` (``scripts/signoff.sh``) rebuilds both levels from a fresh clone with an empty
``build/``, signs each off in full, runs the project's own checks on the routed layouts and writes the
hand-off views. It was run at ``NUM_THREADS=8`` on the closure of runs 28 and 29: the slice clock
spine, leaf buffers moved among their registers, tap buffers beside their sinks, the counters' skew at
0.35 ns, GDS without time stamps, and the trunks held through routing.

First attempt, c8294ee
----------------------

The slice passed everything that was run on it. Its route with the held trunks gave the same figures
as run 29 (+0.671 ns setup, +0.018 ns and +0.206 ns hold at the routed stage), and it needed no ECO.

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS vfe_slice: 30 passed; not applicable: frozen, macros, rebuilt, levels      (--release)
   faults                       0 (rule 0, layer 0, width 0, spacing 0, route 0)          (trunk check)

Setup read +0.639 ns, hold +0.055 ns, the static drop 0.079% (0.94 mV) on VDD, and the lock check
passed against the locked limits. The trunk check's planted faults, the floorplan targets, scan shift
and the four-state simulation passed as well.

The top reached its global route at +0.011 ns with no slew, capacitance or fanout violation, the best
global route of the one-lane top so far. Its detailed route then stopped the stage with three markers
that no routing round removed:

.. code-block:: text

   violation type: Short
   	srcs: net:net9091 net:clknet_6_9_0_clk_core_regs
   	bbox = (1612.8700, 313.2200) - (1612.9000, 313.3100) on Layer Metal4
   [ERROR FLW-0703] The router left 3 violations, see build/vfe_top/reports/5_2_route_drc.rpt.

``net9091`` ends at slice 1's ``cfg_geom[118]``, a pin on Metal4 in a cut-out of the slice's
obstruction at its south edge. The trunk route sets every other net aside, pins included, so the cut-out
stood open and the trunk ran across it. Once the pin was back, the held trunk and the pin overlapped, and
the signal route could move neither. The slice has no block inside it, which is why it never showed.

The rest of the run could not judge a top without a routed database, and the own checks on the top
started its build again, so the run was stopped there. The release script now fails every step after
a failed top layout without running it.

The trunk route now covers each set-aside pin of a block (slices and SRAMs) with an obstruction that
keeps the layer's spacing around it, and takes the obstructions out again before the signals are
routed. On a copy of this run's global route the trunk route covered 7,784 pin shapes and ended clean.

Second attempt, 2c740af
-----------------------

``make signoff NUM_THREADS=8`` was started again from a fresh clone with an empty ``build/`` at 2c740af.
The slice took 10.3 minutes and came out as in the first attempt, to the figure. The top took 27.7
minutes from synthesis to its views.

.. list-table::
   :header-rows: 1

   * - top, 2c740af
     - global route
     - routed, sign-off's C
     - ECO round 1
     - ECO rounds 2 and 3
   * - worst setup slack
     - +0.011 ns
     - +0.147 ns
     - +0.145 ns
     - nothing to repair
   * - worst hold slack, fast and slow
     - -0.02 ns (fast)
     - -0.157 ns, -0.182 ns
     - +0.031 ns, +0.113 ns
     -
   * - slew, capacitance, fanout
     - 0
     - 11
     - 0
     -

The ECO round routed 102 nets again and none of the 259 trunks, which it held through its route. The
trunk check passed on both routed databases:

.. code-block:: text

   vfe_top   trunk_nets 257   low_wire_jogs 0   low_wire_runs 0   nearest_neighbour_um wires:0.44 supply:0.43 pins:0.53
             faults 0 (rule 0, layer 0, width 0, spacing 0, route 0)
   vfe_slice trunk_nets 361   faults 0 (rule 0, layer 0, width 0, spacing 0, route 0)

The four TopMetal1 hops of run 29 did not come back: this global route gave no trunk a guide on
TopMetal1 at a bank edge.
