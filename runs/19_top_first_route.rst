First route of the top
======================

The top was taken past placement for the first time, on the slice views of run 18. A trial build in
a separate folder, on the first-pass slice, found the global-route faults below, and the top was then
built at 6ee4125 with ``make final-top NUM_THREADS=8`` on the second-pass slice (views at 94e461e).

Global route
------------

The first global route of the top, with a south strip of 45.36 um, ran all 50 reroute rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          240529         71311           29.65%             0 /  7 / 7467
   Metal3          442577        173268           39.15%            17 /  1 / 20624
   Metal4          609018         92874           15.25%             1 / 13 / 5358
   Metal5         1106884        235668           21.29%            11 /  1 / 5692
   TopMetal1       113536          5136            4.52%             1 /  4 / 819
   Total          2512544        578257           23.01%            30 / 26 / 39960
   [INFO GRT-0303] Global routing runtime = 00:35:06

Routes with no reroute round (``-congestion_iterations 0 -allow_congestion``) on the placed trials,
mapped from the congestion report, showed three causes:

* The slice's abstract covered its own pins. ``write_abstract_lef -bloat_occupied_layers`` blocks
  each layer that the slice uses over its whole outline, pins included, so every net to a slice pin
  started inside a blocked cell. The view stage now cuts each pin out of the blockage on its layer,
  widened by the layer's spacing (294 rectangles on Metal4, 117 on TopMetal1).
* Clock trunks crossed the slices. The tree builder had placed buffers on both sides of the slice row
  and the trunks ran straight through it, one net at a usage of 200 in each blocked cell
  (``clknet_6_9_0_clk_core_regs``). Without the clock rule the total fell from 13,453 to 9,996, of
  which 3,524 over the slices. The tree is now built with ``-obstruction_aware``.
* The south strip carried too many east-west wires below the slices' south pins: the configuration
  bus to all four slices and their result buses. At 120.96 um the overflow was still some 5,500 there.
  At 166.32 um, with Metal3 derated to 0.35 instead of 0.5, the global placement routes with 63,070
  before any reroute round and 18 after 30 rounds.

The top at 6ee4125 placed and built its tree, but its first global route did not converge. After 50 reroute
rounds some overflow was left, the router took the clock rule off one net (``GRT-0273 Disabled NDR
(to reduce congestion) for net: net12327``) and started another 50 rounds, and the stage was stopped
there, 60 minutes in. A route of the same database with no reroute round gives the picture:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          278366         54679           19.64%             1 /  1 / 1056
   Metal3          692991        189681           27.37%            23 /  1 / 1889
   Metal4          705645         59886            8.49%             1 /  3 / 5175
   Metal5         1234186        179935           14.58%            15 /  1 / 760
   TopMetal1       124652         21227           17.03%             0 /  2 / 118
   Total          3035840        505408           16.65%            40 /  8 / 8998

Of the overflow in the congestion report, 62% lies in cells with no capacity, over the slices and the
banks, and the eight nets with the most are clock trunks with the clock rule, each at a usage of 200
in every blocked cell it crosses (``clknet_6_11_0_clk_core_regs`` and others). So the south strip is
no longer the problem, but the top's tree still places trunk buffers on both sides of the slice row
and of the bank columns, and ``-obstruction_aware`` did not change that. The plan's tree, a spine
along the crossbar strip with branches only through the column gaps and the slice channels, has to be
built by script with its buffers placed in those gaps.

A global route of the same database without the clock rule on any net ended with an overflow of 69
after 30 rounds. The global route stage now lifts the rule from the trunks of a block that holds
macros and puts it back before the database is written, so that the detailed router still draws them
at double width and spacing (1253221). With that, the top's global route at 6ee4125 and 1253221
converged:

.. code-block:: text

   [INFO FLW-0601] 1160 antenna diodes placed at hardened blocks' pins.
   [INFO FLW-0603] Clock rule lifted from 564 trunk nets for the global route.
   [INFO GRT-0096] Final congestion report:
   Total          3035840        520760           17.15%             0 /  0 /  0

The 50 reroute rounds took 29 minutes. The stage's repair and incremental reroute after that route
were still running 35 minutes later, when this record was written, so the top's detailed route has not
started and the stage's slack figures are not known.

Clock tree
----------

The top's tree balances the slices' clock pins against the latency of 2.53 ns that their view gives,
and it does so badly. After the tree the slice pins are reached at 2.44 ns, the top's registers between
about 4.6 and 6.6 ns, and the banks' clock pins up to 6.93 ns, later than the channel registers that
read them, where the plan wants them early. Hold repair then added 2,607 buffers, and the worst setup
paths are the bank reads into the channel read registers (-1.41 ns after the tree, estimated). Every
clock buffer is a ``sg13g2_buf_16``. The tree has to be built in parts next: the banks and order RAMs
on a short tree of their own tapped ahead of the channel registers, the slices' pins balanced against
the top's registers through their view latency, and the rest as now.

Not run
-------

Because the top was not yet routed in detail, these were not run on it: the final database, GDS
and hand-off views of the top, ``signoff run signoff/vfe_top.toml`` beyond its early checks, flat
timing across the hierarchy, the sum of both levels' IR drop, and the top's clock trunk, scan shift,
four-state and routed-target checks. The scan shift simulation did run on a trial top after its tree
(all 12 chains, 420 of 420 clock gates), and the four-state simulation on that netlist found the
unknown ``vec_last`` and chain ends that a381f80 fixed.

.. list-table::
   :header-rows: 1

   * - Figure, top at 6ee4125
     - Value
   * - die, aspect
     - 4110.24 x 2366.28 um, 1.74:1 (target about 3:2)
   * - own-logic utilization, placed
     - 13.4% of 2,624,914 um2 of rows (target 50%)
   * - slice channels
     - 39.84 um each (at most 40 um)
   * - scan chains
     - 768, 767 and 770 flops on clk_core, 392 on clk_ahb
   * - worst setup slack after the tree (estimate, RC x 1.12)
     - -1.413 ns, TNS -183.7 ns, bank reads into ``u_chan2.read_word``
   * - cells after the tree, of them hold buffers
     - 23,555 (443,242 um2), 2,607
