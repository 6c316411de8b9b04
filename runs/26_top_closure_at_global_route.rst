Top closure at global route
===========================

Run 24's top missed at global route in six classes: setup at ``u_cfg.tiles_count[31:29]``, hold at
the order RAM and bank inputs, seven slew pins, 16 of 236 clock trunks off Metal4 and Metal5 in the
guides, and a drop estimate after the tree of 1.83% on VDD and 2.10% on VSS. This run took each class
to its cause on the stacked outline and tried one change at a time, each checked at the clock tree
and at global route. Every build ran with ``make global-route-top VIEW_SOURCE=5_1_grt NUM_THREADS=4``
on the slice views of run 24 (the slice was not rebuilt), in a build folder of its own.
The top's netlist is the one of run 24 (same hash after synthesis ran again). Placement and the
tree are deterministic: the grid change alone left both bit for bit as in run 24, so the figures of
the later stages can be set against each other.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change on top of the one before
     - reached
   * - A (eadfc73)
     - D3: macro grids 7.5 um off the macros north and south
     - global route, drop estimate, rail-via check
   * - B (not kept)
     - D4 and D6 at global route: clock cells held through legalization, hold margin 0.1 ns
     - global route (its guides were overwritten before the trunk check, see below)
   * - C (not kept)
     - D5: the row between bank rows 1 and 2 blocked over the banks, and the SRAM taps of D below
     - clock tree; global route stopped at extra iteration 37 without converging
   * - D (not kept)
     - on A: D5 taps (far taps end in a buffer beside the sink, early taps padded), D1 late clock
       for the counters' top bytes, D4 clock cells held
     - global route
   * - E (not kept)
     - on A: D1 late clock for the counters' top bytes, D4 clock cells held
     - global route
   * - F (e03d454)
     - on A: D1 late clock for the counters' top bytes
     - global route, trunk check, drop estimate, rail-via check

Before and after
----------------

All figures at global route, setup at ``slow_1p08V_125C_aged`` and hold at ``fast_1p32V_m40C``,
counted from ``reports/5_1_grt_endpoints.txt``, ``5_1_grt_hold_endpoints.txt`` and ``5_1_grt_drv.txt``
and, for the endpoint counts, from OpenSTA on the written database. Trunks from ``make
check-trunks-grt-top``, drop from ``make ir-estimate-top IR_STAGE=4_cts`` with
``SLICE_REPORT=/var/cache/vfe-build/signoff/vfe_slice/report.json`` (run 21's slice power, as in run 24).

.. list-table::
   :header-rows: 1

   * - class
     - run 24 (8d0a603)
     - A, grid (eadfc73)
     - D, taps + skew + held clock cells
     - E, skew + held clock cells
     - F, skew (e03d454)
   * - setup: worst, TNS, endpoints
     - -0.384, -0.993, 3
     - -0.379, -0.977, 3
     - -0.035, -0.035, 1
     - -0.052, -0.081, 3
     - +0.007, 0, 0
   * - setup after the tree (4_cts)
     - -0.370, -0.781, 3
     - -0.370, -0.781, 3
     - -0.390, -0.882, 6
     - -0.370, -0.781, 3
     - -0.370, -0.781, 3
   * - hold: worst, endpoints
     - -0.03, 5
     - -0.039, 17
     - -0.308, 11
     - -0.309, 40
     - -0.03, 6
   * - data slew over 1.2 ns
     - 2
     - 2
     - 0
     - 6
     - 2 (``_9284_``/``_9285_``, 1.48 ns)
   * - SRAM pin transition over 0.595 ns
     - 4 (worst 1.17 ns, bank A_DIN)
     - 4 (worst 1.48 ns, same pin)
     - 1 (1.10 ns, same pin)
     - 3 (worst 1.42 ns, same pin)
     - 1 (1.32 ns, bank A_DIN[9])
   * - clock slew over 0.6 ns
     - 1 (order RAM 0 A_CLK, 1.09 ns)
     - 1 (0.95 ns)
     - 0
     - 2 (order RAM 0 A_CLK 1.09 ns, B_CLK 1.10 ns)
     - 1 (order RAM 0 A_CLK, 0.94 ns)
   * - cap, fanout
     - 0, 0
     - 0, 1
     - 0, 0
     - 0, 1
     - 0, 0
   * - trunks off Metal4/Metal5
     - 16 of 236
     - 15 of 236
     - 25 of 304
     - 18 of 255
     - 13 of 255
   * - drop estimate after the tree, VDD / VSS
     - 1.83% / 2.10%
     - 0.275% / 0.264%
     - not run
     - not run
     - 0.260% / 0.254%
   * - overflow
     - 0
     - 0
     - 0 (19 extra rounds)
     - 0 (19 extra rounds)
     - 0 (18 extra rounds)

D3, the drop
------------

The drop of run 24's top was the one found on the two-lane inputs: with the macro grids' 10 um halo
north and south, pdngen drops the Via1 stack where a rail meets a TopMetal1 strap next to a macro, so
the rail on the south strip's top edge (y 302.40 um) kept 6 vias over 3,409 um and the crossbar
strip's bottom rail (y 1130.22 um) 6, with via-free stretches of 857 and 869 um. Run 24's worst drop
sat on exactly those rails (VDD at ``wire9598`` (457.4, 301.9), VSS at ``clkbuf_6_41_0`` (2040.2,
1130.6)). ``flow/vfe_top/floorplan.tcl`` now gives the sram and slice macro grids a halo of 10 um
east and west and 7.5 um north and south (``GRID_HALO_NS``). Placement and the tree came out with the
same figures as run 24, and the drop estimate fell to 0.275% on VDD and 0.264% on VSS:

.. code-block:: text

   net       drop_mv   drop_pct    limit  worst_at
   VDD          3.30      0.275     2.50  clkbuf_leaf_230_clk_core_regs (1611.6000, 287.7870)
   VSS          3.17      0.264     2.50  wire9611 (1463.9570, 283.8020)

``make check-rail-vias-top`` (``scripts/check_rail_vias.tcl`` on ``2_floorplan.odb``, report
``reports/check_rail_vias.txt``, stamp ``check_rail_vias.ok``) measures on every Metal1 rail segment
the largest stretch without a Via1, between two vias or from a segment end to its nearest via, and
fails beyond 45 um (one net's strap pitch of 37.8 um plus a strap and a row) or on a segment without a
via. The grid now passes with 37.80 um at worst on 1,247 VDD and 1,248 VSS segments. ``make
check-rail-vias-fault-top`` builds the floorplan again in ``build/vfe_top_rail_fault`` with
``GRID_HALO_NS=10.0``, the grid of runs 21 and 24, and must see the check fail on it; it does:

.. code-block:: text

   FAIL VDD rail at y 158.76 um, x 10.08 to 3419.52 um: 58 vias over 3409.44 um, largest via-free stretch 491.40 um
   FAIL VDD rail at y 302.40 um, x 10.08 to 3419.52 um: 6 vias over 3409.44 um, largest via-free stretch 857.06 um
   FAIL VSS rail at y 1130.22 um, x 10.08 to 3419.52 um: 6 vias over 3409.44 um, largest via-free stretch 869.40 um
   check_rail_vias caught the rails without vias of the 10 um grid halo

D1, the status counters
-----------------------

The finding's reading does not hold for this path. At global route the launch (``tile_event_reg``,
leaf 205) arrives at 3.12 ns and the capture (``u_cfg.tiles_count[31]_reg``, leaf 193) at 2.82 ns, and
the 0.28 ns of common-path credit leaves 0.02 ns of skew: both come down the same trunk from
``clkbuf_4_10_0`` through the slice channels to the south strip. The skewed register group of the
top is another one, the 270 shadow registers behind ``u_cfg.u_shadow_gate`` at 4.1 ns, 1 ns after
the other registers, but none of their paths is within 1.1 ns of failing. The miss is the data path:
the counter's carry is fourteen gates (``nand4_1``/``nor3_2`` pairs) spread over 615 um of the south
strip (x 2725 to 3339 um), 7.33 ns at placement (+0.73 ns), 7.42 ns on the tree's estimate and 8.42 ns
on the global route's parasitics, where every stage gains about 0.1 ns of wire. In run 24 it failed
only at global route (the worst after the tree were the slices' ``rst_core_n``), because the placed
and tree estimates under-read those wires, not because of the tree.

It was still closed in the tree, as asked, by useful skew: the top bytes (bits 24 to 31) of
``u_cfg.tiles_count`` and ``u_cfg.parity_count`` launch only into their own carry and the AHB
snapshot, with 6.8 ns (``tiles_count[31]/Q``) and 2.6 ns to spare, so ``flow/vfe_top/clock.tcl``
(``skew_late_registers``) clocks them about 0.6 ns after their leaf through a chain of four or five
``sg13g2_buf_4`` beside them (16 registers on 5 leaf nets, ``reports/4_cts_taps.txt``). At global
route the counters then end at -0.035 ns on ``tiles_count[24]`` alone in build D (bit 24 takes the
hold delay cells that the 0.6 ns step from bit 23 needs), and in build E no counter bit is among the
failing endpoints: the worst are ``gen_slice[0].u_slice/lane_data[17]`` (-0.052 ns), ``lane_data[14]``
and ``u_vec_out.gen_entry[0].data[7]`` (-0.01 ns), within the 0.1 ns that a routed-database ECO can
take. Build F is the same change without the held clock cells, and it is the flow's state: +0.007 ns at global route with no failing endpoint (``lane_data[5]`` +0.01 ns,
``parity_count[30]`` +0.04 ns), the tree unchanged at -0.370 ns, so the hold loss of builds D and E
came with the held clock cells. No timing exception was
added. A boundary lower in the carry (bit 16, where the unskewed slack can absorb the hold cells)
was prepared but not run.

D4, the trunks
--------------

The off-layer guides are not made where the finding expected. Run 24's tree routed alone, without
the stage's 1,020 antenna diodes at the slices' pins and their legalization, put 1 trunk off Metal4
and Metal5 (``clknet_1_0_0_clk_core``, 201 um of Metal3). In the stage as it runs, the first global
route already puts the same 15 trunks off as the end of the stage (the incremental routes and the
antenna repair add none), mostly 100 to 440 um of east-west Metal3 in the rows along the slices' top
edge (y 1130 um) and in the south strip, where the trunks come down the slice channels. Held clock
cells during that first legalization gave 9, no legalization at all 8 (scratch runs on build A's
tree). So ``set_routing_layers -clock Metal4-Metal5`` is not a hard limit in this global router once
those rows fill, and holding the clock cells (``flow/vfe_top/setup.tcl``, a hook on
``detailed_placement`` once the tree exists, so that the common stage scripts, which also build the
slice, stay as they are) only takes some of them back. With the taps of D5 the count rose to 25 of
304, seven of them the new far-tap trunks, and without the taps (build E) to 18 of 255. Both builds with
held clock cells also lost hold to -0.31 ns at four scan inputs in the south strip
(``result_data[36]``, ``u_reorder.present[73]``): their leaf net ``clknet_6_36_0`` carries one
register besides its four leaf buffers, so it routes as a signal, and the router took it 849 um down
the slice channel on Metal2 (0.61 ns at the fast corner). The hook is therefore not kept. The trunks' root and channel routes were not
replanned in this run (no clock routing blockages or per-net guides); that is open.

D5, the SRAM pins
-----------------

Bank ``gen_row[2].gen_col[2]`` ``A_DIN[9]`` (pin at 1984.0, 1425.1, on the bank's south edge toward
channel 2) is driven by a hold delay cell at (1932.0, 1655.6) over 281 um, and ``A_DIN[7]`` by a 4x
buffer at (2201.3, 1655.6) over 486 um: both stand in the one row of sites left between bank rows 1
and 2, which faces no bank pin, together with 32 of channel 2's write-data registers and about 200
B-mode repeaters. The 1.46 ns data pin (``_9284_`` to ``_9285_``, an xnor over 474 um) is in that
row as well. Order RAM 0's ``A_CLK`` (1367.3, 148.1) was driven by its tap buffer beside the tree
buffer ``clkbuf_4_2_0`` at (1336, 1130), over 1,010 um of leaf wire across slice 1.

Build C blocked that row over the four bank columns (``create_blockage``, column gaps open). It
placed at +0.051 ns and reached -0.331 ns after the tree, but its global route was still removing
overflow at extra iteration 37 when it was stopped, like the earlier redesign that also blocked the
row; it is not kept. The taps were changed so that every tap ends in a buffer beside its sink, a far
tap (over 200 um) keeps its buffer beside the tree buffer and its long wire becomes a trunk with the
clock rule, and a tap that is early is padded with 4x buffers at the sink. Build D (taps, late
counters, held clock cells) against build E (the same without the taps) shows what the taps do:
setup -0.035 ns on 1 endpoint against -0.052 ns on 3, hold on 11 endpoints against 40, one pin over
its slew limit (the same ``A_DIN[9]``, 1.10 ns) against eleven, with order RAM 0's ``A_CLK`` and
``B_CLK`` clean, but 25 trunks off Metal4 and Metal5 against 18, seven of them the new far-tap trunks,
and the far taps arrive 0.2 to 0.46 ns after their target on the tree's estimate. The taps were not
run without the held clock cells, so they are not in the flow. The bank pins need
their row beside the macro without losing the B-mode corridor that the row between bank rows 1 and 2
gives; that is open.

D6, hold at the SRAMs
---------------------

The early SRAM clocks cost about what the plan said at the SRAM pins and twice as much in all: build
A has 1,716 hold cells (1,713 ``dlygate4sd3_1``), 412 of them on SRAM pins, 329 of those within 50 um
of the pin; the six farthest (240 to 300 um) are the row-2 bank ``A_DIN`` cells in the row between
bank rows 1 and 2 (D5). The setup left at the SRAM inputs at the slow corner is 3.44 ns at worst
(``u_order_ram1`` ``A_MEN``), so the hold cells cost nothing there. Hold misses by -0.039 ns on 17
endpoints at global route. Build B repaired hold at global route with 0.1 ns in hand (a hook on
``repair_timing``): the SRAM pins came clean, but five scan and B-mode inputs ended at -0.02 ns and
setup fell to -0.412 ns (5 endpoints), so it was dropped. Hold at the SRAM and bank inputs stays open.

What failed or went unchecked
-----------------------------

* Build B's trunk figure was lost: a ``make check-trunks-grt-top`` run from a stashed copy of the scripts
  saw changed stamps and rebuilt the top as build A before checking (its 15 faults are build A's).
  Build B's timing, drv and hold figures above were read before that.
* Build C's global route did not converge within the time and was stopped.
* The drop estimate was run on builds A and F only; the grid is the same in every build after A.
* Hold in build F is -0.03 ns on 6 SRAM inputs (order RAM 0 ``A_DIN[24]``, bank ``gen_row[3].gen_col[2]``
  ``A_DIN[12]``), as in run 24; the counters' hold cells did not cost setup there.
* Open at global route in build F: hold at the SRAM inputs (D6), bank ``A_DIN[9]`` at 1.32 ns and the
  xnor pair at 1.48 ns in the row between bank rows 1 and 2, order RAM 0's ``A_CLK`` at 0.94 ns (D5,
  with the SRAM taps above as the candidate), and 13 of 255 trunks off Metal4 and Metal5 (D4).
* No detailed routing, extraction or sign-off; the slice views are run 24's from the slice's global
  route.

Report lines of build F
-----------------------

.. code-block:: text

   reports/5_1_grt.txt          worst_slack_ns (slow_1p08V_125C_aged) 0.007, tns_ns 0.000, std_cell_area_um2 397871
   reports/4_cts.txt            worst_slack_ns (slow_1p08V_125C_aged) -0.370, tns_ns -0.781
   reports/5_1_grt_drv.txt      gen_row[2].gen_col[2].u_bank.u_sram/A_DIN[9]    0.60    1.32   -0.73 (VIOLATED)
                                u_order_ram0.u_sram/A_CLK               0.60    0.94   -0.35 (VIOLATED)
                                _9285_/B                                1.20    1.48   -0.28 (VIOLATED)
   reports/5_1_grt_hold_endpoints.txt
                                u_order_ram0.u_sram/A_DIN[24]    1.73    1.70   -0.03 (VIOLATED)
   reports/check_clock_trunks_5_1_grt.txt
                                trunk_nets 255, wire_below_metal4_off_pins_um 1548, faults 13
   reports/4_cts_drop.txt       VDD 3.13 mV 0.260%, VSS 3.05 mV 0.254%

Each figure of build F comes from e03d454 with ``make global-route-top VIEW_SOURCE=5_1_grt
NUM_THREADS=4``, ``make check-trunks-grt-top``, ``make ir-estimate-top IR_STAGE=4_cts
SLICE_REPORT=/var/cache/vfe-build/signoff/vfe_slice/report.json`` and ``make check-rail-vias-top``;
those of build A from eadfc73 with the same commands, and ``make check-rail-vias-fault-top``.
