Release 1.2 build: the top is open on its die-area goal alone
==============================================================

``make signoff NUM_THREADS=8`` ran from a fresh clone with an empty ``build/`` at 0a1542f and took
94 minutes. It ended with 25 steps passed and 3 failed:

.. code-block:: text

   failed: top_release    the release bars allow nothing open, and the die-area goal is open
   failed: targets_top    spare reach 592 um against 500 um, a listed miss
   failed: top_signoff    SIGNOFF OPEN: 30 checks pass, the die-area goal is open

``scripts/signoff.sh`` counts any verdict other than SIGNOFF PASS as a failed step, so an OPEN top
fails ``top_signoff`` as it did in runs 33 to 35. Flat timing, the drop of both levels, the trunk
check, scan shift, four-state simulation, the hand-off views, every planted fault and ``signoff lock``
pass. This build is release 1.2.

A first clean build at 555fa5d was stopped during the top's placement, once the iteration of run 41
had shown that the port-skew pending row would fail sign-off with nothing left under it and that one
flat crossing still missed; 0a1542f carries both fixes.

Slice
-----

The slice's GDS equals run 40's byte for byte (and so run 38's).

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed, and 30 with --release
   setup +0.716 ns, hold +0.047 ns (fast) +0.238 ns (slow), power 23.26 mW, IR 0.060% (0.72 mV), DRC 0
   decap 7,138 cells (80,343 um2) at insertion, 7,064 (79,474 um2) in the final database

Top sign-off
------------

.. code-block:: text

   SIGNOFF OPEN vfe_top: 30 passed; open: goals
   OPEN goals    die_area_um2: 6.9397e+06 (at most 6.5e+06), the pending row's figure
   die 3,278.40 x 2,116.80 um (6,939,717 um2, 1.55:1), DRC 0, LVS pass, antennas pass
   setup +0.150 ns (slow); hold +0.031 ns (fast), +0.100 ns (typical), +0.226 ns (slow)
   port skew clk_core 0.362 ns (slow), 0.259 ns (typical), 0.206 ns (fast), 0 of 527 over;
             clk_ahb 0.409 ns (slow)
   clock slew 54.3 ps at typical; no electrical violation
   IR 0.141% VDD (1.69 mV), 0.165% VSS (1.98 mV); power 136.65 mW with the four slices
   cell area 383,029 um2 (run 40: 398,348)

The release run (``--release``) adds the ``record`` check against the figures that run 40 recorded,
and it failed on two besides the die-area goal: the cell area (383,029 against 398,348 um2) and the
endpoints under the ten exceptions (2,090 against 2,092). Timed endpoints went from 16,142 to 16,141.
No exception matches nothing, and every exception keeps its reason; what removed the two endpoints
was not traced. ``runs/signoff.csv`` now holds this run's figures.

The tree stage put the 529 port registers of ``clk_core`` from -0.211 to +0.281 ns of their mean by
its estimate, and sign-off measured 0.362 ns at most. The routed ECO started at -0.072 ns of setup,
-0.021 ns of hold and 38 electrical violations, and ended after its third round at +0.150 ns,
+0.030 ns and none. Trunk check: 0 faults on 331 trunks (run 40: 261; each tap now has a trunk of
its own between its two buffers). Decap: 37,555 cells (465,646 um2) at insertion and 35,483
(440,701 um2) in the final database, after the antenna rounds cleared 2,072.

Other checks
------------

.. code-block:: text

   flat timing, setup (slow): crossing +0.004 ns (811 endpoints), slice +0.716, top +0.193
     u_chan1.gen_column[2].column_select_reg/Q -> gen_slice[0].u_slice/u_lane.in_data[3]_reg/D
   flat timing, hold (fast): crossing +0.138, slice +0.060, top +0.031 ns
   flat timing, hold (slow): crossing +0.513, slice +0.258, top +0.226 ns
   drop of both levels: VDD 2.407 mV, VSS 2.695 mV against 36 mV (make ir-total)
   hand-off views: 7 checks passed, 4 planted faults caught
   scan shift and four-state simulation of the routed top: pass; rail vias pass; signoff lock: pass
   floorplan targets (routed): 25 groups of 25; spare reach 592 um; utilization 28.4% and 28.1%
   tie cells: 1,164 at the top, 433 in the slice

The top's placement is run 40's, since only the tree stage changed: own-logic utilization at
placement 22.8% with spares and 22.5% without, spare reach 593 um placed. The south strip's wires were
not counted again; run 40's busiest cut was 365 nets.

The crossing's margin is 4 ps. The slice's view reads these select paths about 0.1 ns better than
flat timing does (run 41), and the top's own timing closes them at +0.150 ns.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (acbff57, run 34)
     - release 1.2 (0a1542f, run 42)
   * - slice outline
     - 804.00 x 805.14 um
     - 765.60 x 767.34 um
   * - top outline
     - 3,429.60 x 2,196.18 um, 7.53 mm2, 1.56:1
     - 3,278.40 x 2,116.80 um, 6.94 mm2, 1.55:1
   * - slice placed cell area
     - 356,247 um2
     - 322,274 um2 with spares (run 37)
   * - cell area at sign-off, slice and top
     - 396,900 um2 and 415,472 um2
     - 360,233 um2 and 383,029 um2
   * - cells and flops at synthesis, slice
     - 19,107 logic cells, 2,773 flops
     - 18,795 logic cells, 2,434 flops
   * - cells and flops at synthesis, top
     - 7,279 logic cells, 2,647 flops
     - 8,102 logic cells, 2,919 flops
   * - top own-logic utilization at placement
     - 19.3%
     - 22.8% with spares, 22.5% without
   * - slice setup, hold (fast)
     - +0.639 ns, +0.018 ns
     - +0.716 ns, +0.047 ns
   * - top setup, hold (fast)
     - +0.078 ns, +0.033 ns
     - +0.150 ns, +0.031 ns
   * - top port skew (slow)
     - 0.379 ns
     - 0.362 ns
   * - flat timing: crossing setup, worst hold (fast)
     - +0.048 ns, +0.033 ns
     - +0.004 ns, +0.031 ns
   * - static drop of both levels
     - 3.14 mV VDD, 2.47 mV VSS
     - 2.41 mV VDD, 2.70 mV VSS
   * - power (workload, typical)
     - slice 24.25 mW, block 138.8 mW
     - slice 23.26 mW, block 136.6 mW
   * - tie cells, slice and top
     - 2,583 and 6,542
     - 433 and 1,164
   * - spare groups
     - none
     - 25 in the slice, 25 at the top
   * - decap, slice (insertion, final)
     - none
     - 7,138 cells (80,343 um2), 7,064 (79,474 um2)
   * - decap, top (insertion, final)
     - none
     - 37,555 cells (465,646 um2), 35,483 (440,701 um2)
   * - layout pictures
     - ``doc/vfe_top_routed.png`` at run 34 (in acbff57)
     - ``runs/42_top_routed.png`` (also ``doc/vfe_top_routed.png``), ``runs/38_slice_routed.png``
