Top layout for the core-reset load, the clock transition limit and the derated models
=====================================================================================

``make final-top views-top NUM_THREADS=8`` and then ``make signoff NUM_THREADS=8`` at c389a5b, in the
main checkout, on this machine's build of the slice (release 1.2's slice, rebuilt here from
eac0f65's scripts and equal to it in every sign-off figure). It is not a release: the top's sign-off
failed its crossings check, which f1282f8 mends in the RTL, and that RTL has not been laid out.

What the layout carries
-----------------------

* The RTL of release 1.3 (``ID`` 0x5646_4502, ERROR on a write to a read-only register) and the first
  form of the core-reset mend, ``core_loaded`` set by the reset.
* The slice's timing views with the derates moved into their check arcs.
* Two repeaters in a slice gap on every clock net that crosses the slice row.
* A fourth round of the routed timing ECO.

Three builds were started. The first used typical and fast slice views whose check arcs were moved
by slack changes measured against the port budgets, which count from the clock tree: the slice's
model check then read every input 0.07 ns harder than the netlist, and the build was stopped in
detailed routing. The second carried correct views. At its global route a tree branch from the
channel north of bank row 3 to five leaf buffers in the south strip had 3.5 mm of guides around the
slices, up to TopMetal1, and 0.83 ns of transition at the aged slow corner (estimate). The repeater
pair on the tree's nets took that away, but order RAM 1's tap trunk crossed the row too (0.65 ns),
so the build was stopped again and the taps' trunks got the pair as well. The third build is this run.

.. code-block:: text

   tree stage    12 tree nets and 1 tap trunk given a repeater pair; port registers -0.170 to +0.257 ns
                 of their mean (estimate)
   global route  setup -0.375 ns (u_cfg.parity_count[31]); worst clock pin 0.572 ns (estimate)
   routed ECO    -0.458 ns setup, -0.029 ns hold, 18 electrical violations after routing;
                 +0.069 ns, +0.030 ns and 9 after the third round (a scan-enable branch at 1.26 ns
                 behind four antenna diodes); 0 after a fourth round

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 42)
     - run 48
   * - top setup, hold (fast), hold (slow)
     - +0.150, +0.031, +0.226 ns
     - +0.069, +0.030, +0.185 ns
   * - port skew
     - 0.362 ns
     - 0.308 ns
   * - worst clock pin at the aged slow corner, routed
     - not measured
     - top 0.520 ns (``clkbuf_tap_27/A``), slice 0.309 ns
   * - flat timing: crossing, slice, top setup
     - +0.004, +0.716, +0.193 ns
     - +0.036, +0.716, +0.285 ns
   * - flat timing, hold at fast: crossing, slice, top
     - +0.138, +0.060, +0.031 ns
     - +0.117, +0.060, +0.029 ns
   * - drop of both levels
     - 2.41 mV VDD, 2.70 mV VSS
     - 2.79 mV VDD, 2.95 mV VSS
   * - top power, cell area, cells at synthesis
     - 136.65 mW, 383,029 um2, 8,528
     - 137.98 mW, 380,752 um2, 8,454
   * - strict antenna check
     - 6 gates, up to 260.3
     - 6 gates, up to 258.4

The slice signed off (SIGNOFF PASS, 29 checks, 30 with ``--release``), and its own checks passed, the
clock transition check and its planted fault among them. The top's sign-off passed 29 checks, DRC,
LVS, slack, electrical and clocks among them, and failed one:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed
     fail unlisted/func: 1 crossings with no [[crossing]] entry: core_loaded_reg (clk_core) to
       u_ahb.u_core_sync.stage1[2]_reg (clk_ahb)
   SIGNOFF FAIL vfe_top (not signed off): 29 passed; failed: crossings; open: goals

The kit has no flop with a set, so synthesis stored the inverse of ``core_loaded`` and put an
inverter between that flop and the synchronizer. f1282f8 crosses a load request that the reset
clears. The hand-off check failed on ``rst_core_n`` alone: its maximum delay ignores clock latency,
so the moved arc left out the derated clock tree (0.125 ns). f1282f8 sets the inputs' exceptions
aside in the view session, and the top's slow model written that way from this run's database
matches the routed top at every input. The other failures are the listed misses: the top's spare
reach (592 um), the strict antenna check and the die-area goal.

Not done
--------

The layout of f1282f8 has not been run. Its tree stage, on its own placement, stopped on a trunk
that the repeater repair met twice (mended in bae62e8 by numbered names), and then ended with the
port registers from -0.330 to +0.593 ns of their mean (estimate), a spread that run 48's tree did
not have. The taps report puts the clock gate of the vector output 0.589 ns after its target, and
four bank clock pins 0.24 to 0.36 ns after theirs. The taps' first estimate does not count the
repeater pair that a trunk across the slice row now gets, and four passes did not bring those sinks
back. A try that reckoned a source across the row with 0.3 ns for the pair, and then with the pair's
measured delay, ended the tree stage with the port registers from -0.337 to +0.925 ns of their mean
and 44 sinks off their targets, so it was not kept.

The cause was found in the taps report. The vector output's gate was first tapped from a source
1.2 mm away across the row, so its trunk got a pair in a slice gap. The next pass moved the root to a
source 256 um away on the gate's side, and the trunk still ran through the old pair, so the gate came
0.59 ns late. In 50c0a22 a moved root drops the pair and gets a new one only if its trunk still
crosses. The tree stage on the same placement then ends with the port registers from -0.239 to
+0.185 ns of their mean (estimate) and 36 sinks more than 0.1 ns from their targets.
