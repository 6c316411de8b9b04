Release 1.2: pass-through stages at their pins, and a trunk antenna
================================================================

Two attempts at the top of release 1.2 after run 38. The first is an iteration build, with the stage
scripts run by hand at 7 threads in a folder of its own, from a top floorplan database and slice views
that equal run 38's byte for byte. The second is ``make signoff NUM_THREADS=8`` from a fresh clone with an empty
``build/`` at 819cac8.

Placement regions
-----------------

A placement region for each pass-through stage was tried first: an ``odb::dbRegion`` over each end strip,
from the bank field's south halo to its north halo, with a group holding the 128 registers of its stage.
The global placer read both regions, but with either region type (INCLUSIVE, EXCLUSIVE) it put every
register exactly where it had put it without regions. It counted 92,164 um2 of fixed cells in regions of
27,351 and 30,595 um2, and turned the target density negative:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.1100.

The stages are therefore moved after global placement (d1976a4). ``flow/vfe_top/placement_edits.tcl``
moves each ``bmode_mid`` register with its input buffer and its reset tie to its ``bmode_in`` pin's row
at the west edge, and each ``bmode_out`` register with its output buffer and tie to its pin's row at the
east edge, 768 cells in all. Detailed placement in the next stage legalizes them.

.. code-block:: text

   register x (um)        run 38: min / median / max     iteration: min / median / max
   bmode_mid (stage 1)    10.1 / 15.8 / 1,183.7          12.0 / 12.0 / 12.0
   bmode_out (stage 2)    13.0 / 678.7 / 1,683.8         3,249.6 / 3,249.6 / 3,249.6

Placed and globally routed top of the iteration build, against run 38:

.. code-block:: text

   stage               figure                                run 38        iteration
   3_place             electrical violations (flow report)   139           10, none on bmode_out
   3_place             setup slack, ideal clocks             +0.019 ns     +0.011 ns
   3_place             buffers                               4,254         4,633
   5_1_grt             overflow                              0             0
   5_1_grt             setup slack, stage report             -0.064 ns     -2.385 ns
   5_1_grt             setup slack, new session with guides  -             -0.14 ns (vec_valid_reg)

The global-route stage's own report reads -2.385 ns at ``u_reorder.pointer_present_reg``, through a net
that the stage's last estimate gave 0.64 pF and a 2.54 ns stage. A new session that reads the same
database and its guides, and estimates from the global route, gives that path +2.535 ns and the whole
top -0.14 ns at ``vec_valid_reg``, within 5% of the period, with one slew violation (an SRAM data pin,
1.03 ns against 0.6 ns). The figure of the new session was taken as the judgement, and the stage went
on to detailed routing. The stage report's figure is listed as a weakness of the stage: its estimate
after the incremental routes of repair can differ by more than 2 ns from a clean estimate.

Trunk antenna
-------------

Both the iteration build and the clean build of 819cac8 stopped in the trunk route:

.. code-block:: text

   [INFO FLW-0111] 322 decap cells cleared for diodes near 5 antenna pins.
   [INFO GRT-0015] Inserted 1 diodes.
   ...
   [ERROR FLW-0708] 1 trunks break the antenna rule after 3 repair rounds.

The trunk ``clknet_6_40_0_clk_core_regs`` leaves its branch buffer in the crossbar strip (y = 1,051 um)
and runs 830 um south on Metal4 through a slice channel to five leaf buffers in the south strip. The run
lands straight on the pin of ``clkbuf_leaf_199_clk_core_regs``: Metal4's cumulative area ratio there is
228.9 against 200. Each repair round put a diode at the leaf's west end, and the router joined all three
over Metal5, so none of them protected the Metal4 run. In the clean build the slice had meanwhile
passed its layout (949 s), its sign-off and its release run, its trunk check and its planted fault, its
floorplan targets, scan shift and four-state simulation. Its GDS and views equal run 38's byte for byte:
its antenna rounds cleared the same 74 decap cells with the pin's shape as with the cell's outline.

11df22f adds up to two rounds after repair: a diode in the row beside each listed pin, on the side of
the net's driver, with its own pin on the pin's vertical track, and the net routed globally again with
it, since the detailed router leaves a pin without a guide unconnected (an earlier form of the round
placed the diode but left it unrouted, and the ratio stayed). On the iteration build the diode stood
0.06 um off the track after legalization, and one round cleared the trunk:

.. code-block:: text

   [INFO FLW-0722] trunk_diode_1 on clknet_6_40_0_clk_core_regs, 0.06 um off the pin's track.
   [INFO FLW-0720] 1 diodes placed on the tracks of trunk pins in round 1.
   [INFO ANT-0002] Found 0 net violations.

Routed iteration with the first form of the round
-------------------------------------------------

The iteration build went on from that trunk route through the signal route and the routed ECO:

.. code-block:: text

   5_2_route     antenna rounds 3 (28, 3, 1, 0 nets), decap 34,625 cells, setup -0.372 ns (stage report)
   5_3_eco       start:   setup -0.967 ns, hold +0.004 ns (fast) +0.037 ns (slow), 27 electrical violations
                 round 1: setup +0.077 ns, hold +0.032 ns (fast) +0.075 ns (slow), 1 electrical violation
                 rounds 2 and 3 found nothing they could repair

The -0.967 ns at the ECO's start is the path that the global-route stage had reported at -2.385 ns:
``_09649_`` drives 0.454 pF on extracted wires to eight loads above the order RAMs, so the new session
with guides at the global route had read it wrong, and the stage's own figure had been the right one.
The ECO mended it. The one violation left is the fanout of ``clkbuf_6_40_0_clk_core_regs``: nine loads
against 8, the five leaf buffers, the three diodes of the repair rounds and the diode of the new round.
A clean build of 11df22f was stopped in its signal route once this was seen, since it repeats the
iteration exactly (the two builds' global-route reports are equal at 7 and 8 threads).

The round now removes the diodes that the stage's own repair rounds put on a listed trunk, and the
net's old wires, before it places the diode on the track.
