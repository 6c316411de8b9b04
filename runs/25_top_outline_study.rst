Top outline study
=================

The top holds sixteen banks (685.49 x 219.77 um), two order RAMs (702.83 x 136.97 um), four slices
(804.00 x 805.14 um) and about 0.33 mm2 of its own placed cells. The specification's goal for the die
is 6,500,000 um2, the outline at which those cells fill 50% of the rows at about 3:2. The stacked
floorplan of run 24 cannot reach it, because its row of four slices is 3,335.5 um wide and a die of
that width within the aspect range (1.4 to 1.6) is at least 7.35 mm2. We worked out four arrangements
from the LEF sizes, six outlines in all, built the one nearest the goal, found that its wires do not
fit, and built it again with strips sized for them.

Arrangements
------------

``scripts/outline_study.py`` places the macros of each arrangement with the bands, halos, channels
and end strips of the floorplan scripts and counts the free rows as ``check_floorplan`` does. It
reproduces run 24's free rows within 1.1% and those of both quad builds within 0.3%. Utilization
in the table is the 325,971 um2 of own cells placed in run 24 over the free rows, measured on the
three built outlines and counted by the script on the others.

.. code-block:: text

   $PYTHON_EXE scripts/outline_study.py

.. list-table::
   :header-rows: 1

   * - arrangement
     - die (um)
     - area (mm2)
     - aspect
     - own logic
     - limit
   * - stacked, run 24
     - 3429.60 x 2196.18
     - 7.53
     - 1.56
     - 19.3%
     - the slice row sets the width, the south strip's 400 wires a sixth of the height
   * - quad, first build
     - 3240.48 x 2090.34
     - 6.77
     - 1.55
     - 33.9%
     - the global route overflowed by 38,598 over the slices
   * - quad, second build
     - 3316.32 x 2207.52
     - 7.32
     - 1.50
     - 21.7%
     - the crossbar strip and spines sized for the wires that cross the slices
   * - quad, least strips
     - 3165.12 x 2063.88
     - 6.53
     - 1.53
     - 44.3%
     - not built, the bank stacks set the height and halos alone the spines
   * - quad, both stacks west
     - 3240.48 x 2090.34
     - 6.77
     - 1.55
     - 33.8%
     - as the first build, with the crossbar reaching 2.4 mm across the slices
   * - quad, banks R90
     - 3883.20 x 2090.34
     - 8.12
     - 1.86
     - 14.1%
     - a turned bank puts its 685 um pin edge across the die

In the quad the slices stand in two rows of two. Slices 0 and 1 are placed R0 in the south row and
slices 2 and 3 MX in the north row, so that all four lane pin rows face the crossbar strip between
them, and their result and configuration pins face the south and north strips. The banks of rows 0
and 1 (channel C1) are stacked west of the slices and those of rows 2 and 3 (C2) east. In each stack
bank pair ``g`` holds group ``g``, its upper bank R0 and its lower bank MX facing a 52.92 um channel,
so each row multiplexer sits between the two banks it selects from and the checked bank orientations
of the stacked floorplan still hold. The stacks are 2,038 um tall and set the height unless the
slice column with its strips is taller. The order RAMs stand under the south slices.

A turned bank is 219.77 um wide but 685.49 um tall, and its pins run along the tall edge, so stacks
of turned banks grow wider rather than shorter and the die leaves the aspect range. Both stacks on
one side of the slices give the same die as the quad, with the crossbar reaching across all four
slices. Neither was built.

Quad floorplan
--------------

The arrangement was written as ``flow/vfe_top/floorplan_quad.tcl``, chosen with
``TOP_ARRANGEMENT=quad`` and run through ``flow/vfe_top/arrangement.tcl``, so that the stage script
and the stacked floorplan, which the stamps of both levels hash, stayed as they were. The grid, the
pins and the macros are found by query as in the stacked script. Both builds ran on the slice views
of run 24 from the global route, with the scripts of commit ea10ece. The quad did not route, so
those files were taken out of the flow after the study, and that commit keeps them.

.. code-block:: text

   make global-route-top TOP_ARRANGEMENT=quad VIEW_SOURCE=5_1_grt NUM_THREADS=3

First build
~~~~~~~~~~~

The first build (1f28d2f) had 61.44 um spines between the stacks and the slices and strips of
105.84 um, with the order RAMs at the two ends of the south row, the vector pins between them, the
AHB pins under the east stack and the B-mode pins beside the crossbar strip. It placed at -1.065 ns
on the 32-bit tile counter ``u_cfg.tiles_count``, whose flops spread over 1.5 mm of the south strip
between the vector and the AHB pins (620 um in run 24). The crossbar path kept +0.25 ns and the
bank read path +0.21 ns. After the tree the worst slack was -1.343 ns on the same counter.

The global route of the stage was stopped after 19 extra rounds. A route of the tree's database in
a session of its own, with the stage's layers and the clock rule lifted as the stage lifts it but
without its antenna diodes, then gave the report below, with 5.80 m of wire against 3.52 m in run 24:

.. code-block:: text

   source $::env(FLOW_DIR)/stages/common.tcl
   set ::clock_tree_built 1
   load_stage 4_cts.odb
   set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
   foreach net [[ord::get_db_block] getNets] { $net setNonDefaultRule NULL }
   global_route -allow_congestion -congestion_iterations 12 -congestion_report_file congestion.rpt

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          135121         91191           67.49%             1 /  4 / 11731
   Metal3          330001        224353           67.99%             6 /  1 / 17993
   Metal4          337046        140152           41.58%             1 /  4 / 4445
   Metal5          787186        227258           28.87%             6 /  1 / 4359
   TopMetal1        88119          8107            9.20%             0 /  2 / 70
   Total          1677473        691061           41.20%            14 / 12 / 38598

Of the overflow, 2,992 lay in the crossbar strip and 22,103 over the slices, where the router had
pushed wires that found no room in the strips and spines. The south and north strips had 76 and 2.
The fill writer had settled in the crossbar strip, at the centre of the write registers of both
stacks, so its write data (200 wires to each stack) crossed there with the row data of both stacks
(200) and the pass-through (128), while the fill data, the north slices' results and their
configuration ran north and south over the slices for want of room in the spines. Every wire from
west to east must pass the slices in one of the three strips, and every wire from north to south in
a spine or the slice channel. In the stacked floorplan the same wires cross the bank field, whose
Metal5 and TopMetal1 are free over 3.3 mm of width and about 1 mm of height.

Second build
~~~~~~~~~~~~

The second build (ea10ece) took three changes from these reports:

* The order RAMs stand together at the west end of the south row, and the vector and AHB pins east
  of them, where the gap, the east spine and the east stack's foot join, so that the counters, the
  AHB registers and the vector output gather in one place.
* The B-mode pins sit at the height of the north strip, so the pass-through leaves the crossbar strip.
* The crossbar strip is 200.34 um and the spines 101.76 um, about 70% of their Metal3 and Metal5, or
  Metal2 and Metal4, tracks for the wire counts above. The north strip is 128.52 um.

The die became 3316.32 x 2207.52 um (7.32 mm2, 1.50:1). Placement met setup with +0.029 ns, the tile
counter closing with the counters gathered. The crossbar path is now the worst, from
``u_chan2.gen_column[0].column_select`` to the lane pins of slice 3 (+0.03 ns), and the bank read
path has +0.46 ns. The 73 slew pins at placement are all ``bmode_out`` at the east edge, up to
2.29 ns: the east stage and its port buffers do not fit in the 28 um of rows beside the top bank and
drive the pins from the north strip over that bank.

After the tree the worst slack was -0.228 ns on the same crossbar endpoint, against -0.370 ns in run
24, and hold at the fast corner -0.06 ns at bank inputs of row 2 (+0.01 ns in run 24).

The stage's global route had not converged after 21 extra rounds, where run 24 converged after 17,
and it was stopped. The same congestion-allowed route of 12 rounds as for the first build gave
5.09 m of wire and an overflow of 1,473, a 26th of the first build's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          181387         82580           45.53%             0 /  3 / 233
   Metal3          440978        204661           46.41%             3 /  0 / 452
   Metal4          454312        129001           28.39%             0 /  3 / 214
   Metal5          922224        200183           21.71%             3 /  1 / 504
   TopMetal1        98967          3928            3.97%             0 /  1 / 70
   Total          2097868        620353           29.57%             6 /  8 / 1473

The crossbar strip is clear (1). The north strip has 415, with the pass-through, the write data of
C1 and the result data of slice 3 in it, slice 3 has 654 pushed over it, and the east spine and stack
246. The north strip now carries what the crossbar strip carried before, and the next build would
need it about 60 um taller and the east stage's rows beside the B-mode pins, about 7.5 mm2 in all.
That build was not run.

.. list-table::
   :header-rows: 1

   * - top
     - run 24, stacked (8d0a603)
     - quad, first build (1f28d2f)
     - quad, second build (ea10ece)
   * - die, area
     - 3429.60 x 2196.18 um, 7.53 mm2
     - 3240.48 x 2090.34 um, 6.77 mm2
     - 3316.32 x 2207.52 um, 7.32 mm2
   * - own logic at placement
     - 19.3% of 1,687,392 um2
     - 36.4% of 962,175 um2
     - 23.2% of 1,505,301 um2
   * - setup, placed
     - +0.009 ns
     - -1.065 ns, TNS -4.227 ns
     - +0.029 ns
   * - setup after the tree
     - -0.370 ns, TNS -0.781 ns
     - -1.343 ns, TNS -10.648 ns
     - -0.228 ns, TNS -0.540 ns
   * - crossbar and bank read, placed
     - +0.01 ns, +0.34 ns
     - +0.25 ns, +0.21 ns
     - +0.03 ns, +0.46 ns
   * - slew pins, placed
     - 5
     - 14
     - 73
   * - hold after the tree, fast corner
     - +0.01 ns
     - not read
     - -0.06 ns
   * - global route
     - converged after 17 extra rounds
     - stopped after 19 extra rounds
     - stopped after 21 extra rounds
   * - overflow
     - 0
     - 38,598 after 12 rounds
     - 1,473 after 12 rounds
   * - setup, hold and slew pins at global route
     - -0.384 ns (TNS -0.993 ns), -0.03 ns, 7
     - not reached
     - not reached

The placed cells were 349,952 and 349,673 um2 in the two quad builds against 325,971 um2 in run 24,
since the longer wires take more repair buffers. The table of arrangements takes run 24's figure
for every outline. The picture shows the second build at placement (``doc/vfe_top_outline_study.png``,
written by ``scripts/layout_picture.py`` as the Makefile's picture rule does).

.. image:: ../doc/vfe_top_outline_study.png

Conclusion
----------

We keep the stacked outline. No arrangement of these macros reaches 6.5 mm2 at about 3:2 with room
for its wires. The goal is the area outside the rows in run 24 (macros, slices, halos, channels and
the ring, 5.84 mm2) plus the own cells at 50%, so it leaves nothing for wires that have to pass the
slices, which block every signal layer over 2.6 mm2. The stacked floorplan pays for its wires with
width, because the slice row is 3.3 mm wide, and runs them over the bank field. The quad removes the
width but puts the slices between the bank stacks, so all the traffic between the stacks, the fill
pins, the pass-through and the collector squeezes through three strips and three vertical gaps. Its
least outline (6.53 mm2) leaves about 290 um of strips for about 1,000 crossing wires, the first build
at 6.77 mm2 overflowed by 38,598, and the second at 7.32 mm2 still by 1,473. A routable quad comes out
at about 7.5 mm2, level with the stacked one, and costs mirrored slices with a second list of feed
points.

The goal would need slices that let the top's wires through, for example TopMetal1 tracks kept free
over the slice for the crossing buses, or a specification that counts the wire-only strips in the
outline.

Not done
--------

Detailed routing, extraction, the drop estimate and sign-off of the quad were not run, and the slice
views are still those of run 24's global route. ``check_floorplan`` passes the quad on every general
target but fails ``bank_rows`` and ``slice_row``, which describe the stacked floorplan, and its
``channel_widths`` target compares slices of different rows (gaps of -804.00 um) and so passes the
quad without measuring it. The mirrored slices meet the TopMetal2 straps at other heights, so their
feed points are written to ``reports/slice_power_sources_mx.txt``, which the slice's sign-off does not
read. The slice's abstract has no SYMMETRY statement, so its MX placement rests on the abstract being
our own. The arithmetic counts rows, not wires, so it cannot rank arrangements by routability.
