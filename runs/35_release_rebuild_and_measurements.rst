Release rebuild on a new machine, and where the area goes
=========================================================

``make signoff NUM_THREADS=8`` ran from a fresh clone with an empty ``build/`` at 781138f, the design of
release 1.1 with the Makefile's two stamp fixes, on a new machine of 15 cores with ``signoff`` 1.6d and
the bench in the locked set. It took 76 minutes and ended with 26 steps passed and 2 failed, the same
two as in runs 33 and 34. Every sign-off figure equals theirs.

.. code-block:: text

   SIGNOFF PASS vfe_slice (29 checks, and 30 with --release)
   SIGNOFF OPEN vfe_top (not signed off): 30 passed; open: goals
   setup_slack_ns=0.078388 hold_slack_ns=0.03301 power_mw=138.82 cell_area_um2=4.1547e+05
   LOCK PASS (0 of 9 locked files missing or changed)
   26 passed, 2 failed   Elapsed (wall clock) time: 1:16:28

The slice's final stage and views ran once, at the start, and the top's final stage once, so neither
make fix of runs 33 and 34 shows a rerun here. The release time is a figure of the run and the machine
(run 34: 62 minutes; this run: 76 minutes; a rebuild at 781138f on another machine of 15 cores:
142 minutes).

.. list-table::
   :header-rows: 1

   * - step
     - run 35 (s)
   * - slice layout
     - 701
   * - slice sign-off, beside the top's layout
     - 363
   * - top layout
     - 1,897
   * - top sign-off (DRC 1,791 of it)
     - 1,798
   * - flat timing
     - 103

Slice area by unit
------------------

``make area-slice`` splits the placed slice's cells by unit. Synthesis flattens the slice, so a logic
cell counts with the units whose registers it feeds, and a cell that synthesis did not write counts as
repair.

.. code-block:: text

   unit                  flops      gates      logic     repair      total
   lane                  34102        432      17914       5272      57720
   square                10097          0      29610       2339      42046
   angle                 35626        216      24632       6904      67378
   solver                79825       1573      56445      14289     152131
   multiplier             2286          0      10170       2102      14558
   normalizer             4826         93       3349        974       9242
   result_buffer          9272         62       1680       1403      12416
   other                    64          0         89         32        184
   port_or_tie               0          0          0        572        572
   total                176097       2375     143889      33886     356247

Flops are 49% of the placed area and repair cells 10%. Of the repair area, 18,746 um2 are 2,583 tie
cells, one for the reset pin of each flop without a reset, because the floorplan's
``repair_tie_fanout`` gives every load a cell of its own. The top holds 6,542 such cells (47,479 um2).

South strip wires
-----------------

``make strip-wires-top`` reads the routed top's DEF and counts the signal nets with at least 20 um of
east-west wire between the order RAMs and the slices. A net belongs to the results or the
configuration when it reaches a slice's ``res_`` or ``cfg_`` pin through repeaters.

.. code-block:: text

   south strip: y 148.31 to 313.74 um (165.43 um), slice row x 46.56 to 3382.08 um
   group            nets at middle  length_um  length by layer
   results           191         5      75604  Metal3 42348 Metal5 33256
   configuration     455       138     354421  Metal3 101901 Metal5 252520
   others           2582       186     395126  Metal3 246422 Metal5 148704
   busiest cut at x 1427 um: 449 nets (results 2, configuration 136, others 311)
   most results nets on one cut: 76 at x 2057 um
   most configuration nets on one cut: 141 at x 2367 um

The busiest cut is over order RAM 0, where most of the other nets are its read data running east to
the vector output. Each slice's result bus runs only to the collector at the middle, so results never
fill a cut together.

TopMetal1 over a slice
----------------------

The slice's grid puts 2.2 um TopMetal1 straps every 25.2 um, VDD and VSS in turn, 31 over the
804 um width. At the layer's 3.28 um pitch (1.64 um wire and space), 177 of the 245 tracks across the
slice keep their spacing from the straps, six in each gap between two straps.

Both measurement scripts stop with an error on a wrong input: ``strip_wires.py`` on the slice's DEF
("found 0 slices and 0 order RAMs") and ``area_by_unit.tcl`` on an empty netlist ("no cell instance
read").
