Top layout with the load request from a flop and repeaters on long tap trunks
============================================================================

``make signoff NUM_THREADS=8`` at 00d3b89, in the main checkout, on this machine. The slice's layout,
views and sign-off inputs were unchanged since run 48, so its layout was taken from the build that run 48 used and
signed off again. The top was laid out again from its tree stage: its placement is that of
f1282f8's RTL, made at 50c0a22 in the same folder, and 00d3b89 changes only the tree stage. The
run took 105 minutes.

What the layout carries
-----------------------

* f1282f8's RTL: the core's load request comes from a flop that the reset clears and enters the
  ``clk_ahb`` synchronizer with no gate between.
* 50c0a22's tap roots: a moved root drops its trunk's slice-row pair and gets a new one only if its
  trunk still crosses the row.
* 00d3b89's trunk repeaters: every stretch of a tap's chain over 1.5 mm is cut into equal parts by
  16x repeaters. On 50c0a22's global route the trunk to bank row 0 column 0's ``B_CLK`` ran 3.1 mm at
  0.649 ns (estimate).
* Both levels' timing views with the derates moved into their check arcs, and four rounds of the
  routed timing ECO.

.. code-block:: text

   tree stage    72 sinks tapped, 25 moved in later passes, 9 trunk repeaters, 35 sinks more than
                 0.1 ns from their targets; port registers -0.239 to +0.185 ns of their mean
                 (estimate); setup +0.063 ns after repair
   global route  0 overflow; setup -0.365 ns: a crossbar select into slice 0's lane_data[16], whose
                 repeater chain was routed about 2 mm round bank row 1 through the column gap at
                 x 820 um; worst clock pin 0.580 ns (estimate, a write-gate branch), no tap pin among
                 the five worst
   routed        setup -0.301 ns, hold -0.098 ns (fast), 37 electrical violations
   routed ECO    round 1: -0.593 ns, +0.018 ns, 12; round 2: +0.271 ns, +0.028 ns, 0;
                 rounds 3 and 4 changed nothing

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 42)
     - run 48 (c389a5b)
     - run 49 (00d3b89)
   * - top sign-off
     - OPEN, die area
     - FAIL, crossings
     - OPEN, die area; 30 checks pass
   * - top setup, hold (fast), hold (slow)
     - +0.150, +0.031, +0.226 ns
     - +0.069, +0.030, +0.185 ns
     - +0.271, +0.028, +0.129 ns
   * - port skew, slow (``clk_core``, ``clk_ahb``)
     - 0.362 ns
     - 0.308 ns
     - 0.461 ns, 0.277 ns
   * - clock slew at typical
     - 54 ps
     - not taken
     - 93 ps
   * - worst clock pin at the aged slow corner, routed
     - not measured
     - top 0.520 ns, slice 0.309 ns
     - top 0.550 ns (``clkbuf_leaf_10_u_chan2.u_write_gate.gated_clk/A``), slice 0.309 ns
   * - flat timing, setup: crossing, slice, top
     - +0.004, +0.716, +0.193 ns
     - +0.036, +0.716, +0.285 ns
     - +0.220, +0.716, +0.469 ns
   * - flat timing, hold at fast: crossing, slice, top
     - +0.138, +0.060, +0.031 ns
     - +0.117, +0.060, +0.029 ns
     - +0.006, +0.060, +0.028 ns
   * - drop of both levels
     - 2.41 mV VDD, 2.70 mV VSS
     - 2.79 mV VDD, 2.95 mV VSS
     - 2.82 mV VDD, 2.94 mV VSS
   * - top power, cell area, cells at synthesis
     - 136.65 mW, 383,029 um2, 8,528
     - 137.98 mW, 380,752 um2, 8,454
     - 138.44 mW, 385,809 um2, 8,521
   * - strict antenna check
     - 6 gates, up to 260.3
     - 6 gates, up to 258.4
     - 8 gates, up to 200.9

The slice signed off again (SIGNOFF PASS, 29 checks, 30 with ``--release``), and its own checks
passed. The top's sign-off passed 30 checks, crossings among them, and left only the die-area goal
open:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN vfe_top (not signed off): 30 passed; open: goals

``make signoff`` ended with 29 steps passed and 4 failed. Three are listed misses: the top's
sign-off, OPEN on the die area; the floorplan targets, whose spare reach is 593 um against 500 um;
and the strict antenna check, 8 gates at cumulative ratios of 200.9 and 200.1 against 200. The
fourth is the top's release run. Besides the die area, its record check failed on
``excepted_endpoints``: 2,094 against the 2,090 that ``runs/signoff.csv`` held from release 1.2. The
sign-off run with ``--record`` wrote the new figures, and f04ea91 commits them.

The clock transition check passed at both levels and caught its planted fault at each. The top's
worst pins are on the branch nets of the channel-2 write gate (0.535 to 0.550 ns), then a
``GEOM2`` gate output at 0.406 ns. No tap pin is among them. The hand-off passed 10 checks and caught
5 planted faults. The derated timing models match the routed netlists within 10 ps at every port
group and corner, at both levels, and the models without derates fail.

Margins that this layout narrows
--------------------------------

* Port skew of ``clk_core`` at the slow corner is 0.461 ns against 0.5 ns. The fill-beat register
  ``u_fill.beat_data[119]`` is clocked 0.461 ns before the port registers' mean. The tree stage's
  estimate put every port register within -0.239 to +0.185 ns of the mean.
* Flat hold at the fast corner meets the result-tag crossings from slices 1 and 2 by 6 to 15 ps.
  Sign-off's slack check, with the slices' views, gives the top +0.028 ns.
* The typical clock slew is 93 ps against 150 ps, at a channel-2 write-data register.
