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

Sign-off of both levels:

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS vfe_slice: 30 passed; not applicable: frozen, macros, rebuilt, levels          (--release)
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C_aged: 1 pins over; worst gen_row[1].gen_col[0].u_bank.u_sram/B_DOUT[18] 64.88 fF (at most 64)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C_aged/clk_core: 0.58525 ns (at most 0.5), u_cfg.parity_count[31]_reg/CLK at 3.65, mean 3.065
           fail slew/func/typ_1p20V_25C: 346.89 ps (at most 150), result_data[53]_reg/CLK; 9 of 2647 pins over [open: ...]
   SIGNOFF FAIL vfe_top (not signed off): 28 passed; failed: clocks, electrical; open: goals; not applicable: frozen, rebuilt, record
   LOCK PASS

.. list-table::
   :header-rows: 1

   * - class
     - slice
     - top
   * - setup, aged slow corner
     - +0.639 ns
     - +0.171 ns
   * - hold, fast and slow corner
     - +0.055 ns
     - +0.060 ns, +0.113 ns
   * - slew, capacitance, fanout
     - 0
     - 1 (a bank output at 64.88 fF against 64 fF)
   * - clock slew at typical, port skew
     - 0, 0
     - 9 pins (worst 347 ps), 1 port register at 0.585 ns
   * - DRC, LVS, antennas, routing
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - static drop
     - 0.079% VDD, 0.057% VSS
     - 0.18% VDD, 0.15% VSS; 3.08 mV and 2.43 mV with the slice
   * - clock trunks (own check)
     - 0 faults
     - 0 faults
   * - flat timing (own check)
     - setup +0.090 ns across the crossbar, hold -0.054 ns on 7 fill inputs at the fast corner
     -

The top's misses and their causes:

* ``B_DOUT[18]``. The ECO judged the pin on its own extraction and found it within the limit. The final
  stage's extraction of the finished layout, and sign-off's, read it 1.4% higher.
* The port skew. ``u_cfg.parity_count[31]`` heads a scan chain, so it counts as a port register, and the
  counters' useful skew still clocked it 0.35 ns late. The counters kept 0.98 to 1.12 ns of setup slack.
* Nine register clock pins at the typical corner. These registers hang straight on branch nets beside
  leaf buffers (``clknet_6_36_0``, ``clknet_6_37_0`` and others), up to 900 um from the branch
  buffer, which the leaf split leaves alone because the net is not a leaf.
* Flat hold. The flat run launches the fill inputs at 1.14 ns, the mean clock arrival over every
  register of the flat netlist, where sign-off takes the top's own registers (1.311 ns at the fast
  corner). The flat script's port budgets are therefore 0.17 ns early, and sign-off meets the same
  paths.

The release script ran the flat timing and the drop of both levels beside the top's sign-off, and the
drop failed because the sign-off's report did not exist yet. Both were run again after the sign-off
(above), and the script now runs them after it. Every other step passed: the slice's own checks, the
top's trunk check and its planted faults, the floorplan targets, scan shift and four-state simulation
of both levels, the rail vias, the hand-off views (7 checks, 4 planted faults caught) and the lock.

.. code-block:: text

   failed: top_release
   failed: flat_timing
   failed: ir_total
   failed: top_signoff
   24 passed, 4 failed
   rc=2 wall=4337s

The whole run took 72 minutes at 8 threads: 10.3 for the slice, 27.7 for the top, and the top's
sign-off, release run and own checks side by side after that. ``make`` ran the slice's view sessions
once more during the top's build although their stamp had not changed, and they came out the same.

After the release
-----------------

The three top misses of sign-off were taken up in 3734508, which is not part of release 1.0: registers
on a branch net farther than 150 um from its buffer get a copy of the buffer among them, the counters'
useful skew is removed, and the top's ECO also buffers pins within 5% of their slew or load limit.
On a copy of this run's placement, the first of these took the register clock pins over 150 ps at
typical from 9 to 0, with setup +0.191 ns and hold +0.030 ns after one ECO round.
