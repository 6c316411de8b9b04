Area recovery: the slice at its first gate
==========================================

The top misses its die-area goal, 7.53 mm2 against 6.5 mm2, because the row of four slices sets the
width of the stacked outline. With slice edge s and a cut h from the south strip, the stacked die is
(4 s + 213.6) x (1,391 + s - h) um, and the aspect bound of 1.6:1 limits h to 1,257.5 - 1.5 s. The
goal therefore needs the placed slice at 310,000 um2 or less (s = 752 um, with h = 128 um) or at
290,000 um2 or less (s = 727 um, with h = 36 um), and the first gate asks for one of these pairs with
placed setup within 5% of the period at the aged slow corner.

We tried every slice lever of the plan on the release 1.1 RTL, then a one-entry result buffer and one
lever of the flow that the plan did not list, the tie cells. The attempt ends at a32d7cc, and main
returned to the release 1.1 design at 93b321f. The slice reached 317,883 um2 in its own 58% outline of
760.32 x 763.56 um, with +0.335 ns of setup at placement, so the gate failed by 7,883 um2 (2.5% of the
placed area) and 12 um of edge. The top was not rebuilt.

Where the slice's area is
-------------------------

``make area-slice`` on the placed slice of run 35 (781138f, the release 1.1 design) splits its
356,247 um2 as follows. Logic cells are given to the units whose registers they feed.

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

Half the area is flops, and four fifths of the flops are in the solver, the angle unit and the lane.

Levers and what each gave
-------------------------

.. list-table::
   :header-rows: 1

   * - lever
     - change
     - placed area
     - setup at placement
   * - none (release 1.1, run 35)
     - 2,773 flops
     - 356,247 um2
     - +0.299 ns
   * - area mapping of the whole slice
     - ABC ``map -a`` in place of the delay script
     - 353,380 um2 (-0.8%)
     - +0.199 ns, short of the 0.3 ns repair margin
   * - flop sharing
     - 2,507 flops (-266), six RTL changes
     - 338,787 um2 (-4.9%)
     - +0.316 ns
   * - byte-wide result port
     - 8 beats of 8 bits, 18 wires a slice in place of 74
     - +562 um2 in the slice
     - +0.331 ns with flop sharing
   * - both, in their own outline (a58e7e0)
     - core 764.64 x 767.34 um at 58%
     - 339,331 um2, die 784.80 x 790.02 um
     - +0.353 ns
   * - both, with area mapping
     - release outline
     - 336,364 um2 (-5.6%)
     - -0.419 ns
   * - both, with shared tie cells (5b04c7a)
     - up to 8 loads a tie cell in a 40 um tile
     - 325,570 um2 in the outline above
     - +0.341 ns
   * - the same, in its own outline
     - core 749.28 x 752.22 um at 58%
     - 325,509 um2, die 769.44 x 774.90 um
     - +0.209 ns
   * - one-entry result buffer
     - 2,434 flops (-73), outline above
     - 318,560 um2
     - +0.335 ns
   * - tie tiles of 80 um, in its own outline (a32d7cc)
     - core 740.16 x 740.88 um at 58%
     - **317,883 um2**, die 760.32 x 763.56 um
     - **+0.335 ns**
   * - the same, with area mapping
     - outline above
     - 315,272 um2 (-0.8%)
     - +0.105 ns

The six sharing changes, each with its synthesis area: the lane's held R0 and angle serve as the angle
unit's hand-over (31 flops, 1,826 um2); the rotator adds the arctangent in its first stage (17 flops,
1,020 um2); the solver reads angles 1 to 3, power, tag and parity in the lane's registers and copies
only angle 0 (107 flops, 3,956 um2); clock-gate enables and one-cycle steps are decoded from the slot
(38 flops, 2,435 um2); the arctangent table read is masked so synthesis adds no read register
(16 flops, 120 um2); seven mantissa registers in place of ten (57 flops, 2,034 um2). Four further ideas
were dropped, because each lengthens a critical cone or adds area: reading 2 R1 straight from the
lane's held totals (60 flops, critical delay 3.86 to 6.0 ns at synthesis), sharing the held totals with
the 2 R1 register (58 flops, 4.15 ns), removing the divisor scale register (6 flops, 4.14 ns), and
decoding the residual selects from the slot (59 um2 more).

The byte-wide result port rotates the slice's head register by a byte a cycle while a result is
offered, so the slice gains no flops, and the collector assembles each slice's result in 64 flops of
the top. Each vector leaves 8 cycles later, and the locked bench passes with the same 16.000 cycles
per vector. The solver pushes at t = 104 on its 64-cycle grid and cannot stall, so with the collector
taking a result within 11 cycles the slice's spare entry is never filled. The one-entry buffer
(7820ef7) states the bound instead: the top must take a result by cycle 63 of its offer, and an
assertion fires on a push onto an untaken result. The slice unit test stalls ``res_ready`` up to that
bound, and fails once with the bound set one cycle longer.

At a32d7cc the unit tests pass (96 slice results, 554 solver results, the top with a stand-in and with
the real slice), and sign-off's design and bench groups pass at both levels (16 of 16 and 15 of 15
items). Coverage and mutants of the top passed with the byte-wide port (99.31% lines, 98.61%
branches, 96.67% of mutants), measured before the sharing changes and the one-entry buffer were
merged. Clock tree, routing and sign-off of the attempt were not run.

The floorplan's ``repair_tie_fanout`` gives every tie load a cell of its own, and its ``-max_fanout``
option is read but not used by this OpenROAD. Every flop without a reset ties its reset pin high, so
the release 1.1 slice holds 2,583 tie cells (18,746 um2) and the top 6,542 (47,479 um2). The place
stage now merges them after global placement: each tie cell in an 80 um tile takes the loads of up to
seven others, within the fanout limit of 8, and 2,016 of the attempt's 2,361 tie cells go (1,896 with
40 um tiles). The routed effect was not measured, because the slice was not routed.

What limits the slice
---------------------

The lane takes one sample a cycle (16 firings of 4 angles per 64-cycle pixel), so its three squarers
and products are busy every cycle, and the rotator is busy 64 of 64 cycles (review finding C3). The
solver already forms all 58 products of a pixel in one multiplier. After sharing, the flops left hold
values that the schedule needs at the same time, or can go only by lengthening a cone that must close
in one cycle at the aged slow corner. Area mapping buys under 1%, since placement repair upsizes the
cones it slows, and it leaves setup at -0.419 ns. After the tie cells, repair cells are 17,631 um2,
12,699 um2 of them fanout buffers. The scan enable's tree is already near the fanout-8 minimum of
about 360 buffers: 458 buffers, 3,324 um2 (503 and 3,651 um2 in release 1.1).

Area mapping of the final RTL takes 2,611 um2 off and leaves +0.105 ns, below the 0.3 ns that the
clock tree and global route are known to take, and the scan-enable tree could give at most 700 um2.
With both, the slice would come near 314,600 um2 and a 758 um edge, still short of the first pair. The
first pair's 128 um cut of the south strip would also need more than the plan's two wire levers, as
the next section shows.

The placed slice of a32d7cc, flops in dark green and pins in red, is drawn by
``scripts/layout_picture.py`` in ``runs/36_slice_placed.png``.

The top's wires
---------------

``make strip-wires-top`` on run 35's routed top (the release 1.1 design) counts the signal nets with at
least 20 um of east-west wire in the south strip, 165.43 um between the order RAMs and the slices:

.. code-block:: text

   group            nets at middle  length_um  length by layer
   results           191         5      75604  Metal3 42348 Metal5 33256
   configuration     455       138     354421  Metal3 101901 Metal5 252520
   others           2582       186     395126  Metal3 246422 Metal5 148704
   busiest cut at x 1427 um: 449 nets (results 2, configuration 136, others 311)
   most results nets on one cut: 76 at x 2057 um
   most configuration nets on one cut: 141 at x 2367 um

Groups follow repeaters from the slices' pins. The results never cross the strip together, because each
slice's bus runs only to the collector at the middle, so the byte-wide port takes about 60 nets off
the busiest result cut. The configuration is the largest group on a cut. Most other nets at the
busiest cut carry the order RAMs' read data east to the vector output. So a 128 um cut of the strip
would also need the vector output moved, beyond the two wire levers of the plan.

Over a slice, TopMetal1 carries only the grid: 2.2 um straps every 25.2 um, VDD and VSS in turn. At
the layer's 3.28 um pitch, 177 of the 245 tracks across 804 um clear the straps with their spacing,
six in each gap.

A per-slice copy of the configuration, loaded over 9 wires while the core is drained, would take the
139-wire bus out of the strip for about 590 flops in the top's rows, and delay only a queued update by
about 7 cycles. It was studied from the RTL and not built, because the slice failed its gate first.

Outline arithmetic
------------------

.. list-table::
   :header-rows: 1

   * - slice edge s
     - cut h (bound)
     - die
     - area
     - aspect
   * - 804 (release 1.1)
     - 0 (51.5)
     - 3,429.6 x 2,195.0 um
     - 7.53 mm2
     - 1.56:1
   * - 804
     - 51.5 (51.5)
     - 3,429.6 x 2,143.5 um
     - 7.35 mm2
     - 1.60:1
   * - 763.56 (this attempt)
     - 112.2 (112.2)
     - 3,267.8 x 2,042.4 um
     - 6.67 mm2
     - 1.60:1
   * - 752 (gate, first pair)
     - 128 (129.5)
     - 3,221.6 x 2,015.0 um
     - 6.49 mm2
     - 1.60:1
   * - 727 (gate, second pair)
     - 36 (167.0)
     - 3,121.6 x 2,082.0 um
     - 6.50 mm2
     - 1.50:1

The slice of this attempt would allow about 6.67 mm2 at 1.6:1 by the formula, still 0.17 mm2 over
the goal, and only with a 112 um cut of the south strip. That outline was not built.

Not run
-------

The attempt's slice was not taken through the clock tree or routing, and no top was built on it.
Selective area mapping by cone was not tried, because mapping the whole slice for area bought under
1%.
