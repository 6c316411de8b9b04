Both levels routed
==================

The one-lane slice of run 24 (RTL c6e376f, outline 804.00 x 805.14 um) was taken through detailed
routing, a timing ECO stage on the routed database and the final stage, and signed off. The top was
then routed on the routed slice's views. All timing is at the aged slow corner for setup and the fast
corner for hold, on extracted parasitics with sign-off's capacitance scaling (1.12 at the slow
corner, 0.88 at the fast one), which the flow now applies in the ECO, final and view sessions.

Slice
-----

``make route-slice NUM_THREADS=8`` at dfc940f took 15 minutes for the first detailed route and a
second pass after one antenna diode, with no violation left. The ECO stage and the final stage
followed with ``make final-slice``.

.. list-table::
   :header-rows: 1

   * - slice
     - global route (run 24)
     - routed (5_2_route)
     - sign-off (22785bc)
   * - worst setup slack
     - +0.023 ns
     - +0.610 ns
     - +0.593 ns
   * - worst hold slack (fast)
     - +0.051 ns
     - +0.024 ns
     - +0.060 ns
   * - slew, capacitance, fanout
     - 0
     - 0
     - 0
   * - router and DRC violations
     -
     - 0
     - 0
   * - wire
     -
     - 934,183 um (Metal2 291,513, Metal3 392,818, Metal4 162,538, Metal5 87,313)
     - 934,199 um
   * - static drop
     -
     -
     - 0.079% (0.95 mV, limit 0.5%)
   * - power (workload, typical)
     -
     -
     - 23.85 mW, clock 9.79 mW

The first version of the ECO stage repaired every hold slack under its 0.03 ns margin. It found
+0.024 ns at one scan input, added one hold buffer and routed 8 nets again, but the detailed router,
started on the routed database, also ripped up and rerouted clock trunks and left 38 of them open,
with 65 minimum-area markers on Metal4 and Metal5 (sign-off's routing, DRC, LVS and parasitics checks
failed). The unchanged routed database passed sign-off's routing check, so the fault was the ECO's
own route:

.. code-block:: text

   fail opens: 38 of 24868 signal nets open: clk_core (port clk_core on Metal4 at 396.960 804.740 um
        does not reach clkbuf_0_clk_core/A), delaynet_1_clk_core ...
   fail rules/Min_Area/Metal4: 44 ...  fail rules/Min_Area/Metal5: 21 ...

The stage now starts a round only on a real violation (setup or hold under 0, or a slew,
capacitance or fanout violation), and when it does run, it routes every trunk again whole rather
than leaving the router to patch the old double-width wires. The slice has no violation on its
routed database, so its ECO stage copies the database unchanged. The top's ECO routed all its
trunks again this way, and sign-off found no open and no DRC marker on the top. ``signoff run
signoff/vfe_slice.toml --record`` then gave SIGNOFF PASS with 29 checks passed, and recorded its
figures in ``runs/signoff.csv``.

The project's own checks on the routed slice:

.. code-block:: text

   SUMMARY vfe_slice scan shift: 2 of 2 chains pass, 77 of 77 clock gates shown to pass the clock, PASS
   SUMMARY vfe_slice four-state: RTL PASS, netlist PASS, PASS
   INFO utilization                  64.7% of 613323 um2 free rows in 6_final (target 58% at placement)

Each was seen to fail on its planted fault (a broken chain, a reset tied off). The utilization
target is the placed netlist's, 58.1% at placement, and the routed figure stands beside it.

Clock latency of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed slice's view gives a clock insertion of 1.29 to 1.69 ns at the aged slow corner, against
2.53 ns in run 24's view from the global route. The top's tree is built against the routed figure.
With the specification's port driver (``sg13g2_buf_2``) on its clock pin, the slice's registers are
clocked 1.55 to 2.15 ns after the pin.

Clock trunks
~~~~~~~~~~~~

The trunk check now judges the routed shapes: the rule, the layers (Metal4 and Metal5 only, with the
via stacks down to the trunks' own pins aside), double width, and double spacing to every neighbour.
The routed slice fails it:

.. code-block:: text

   trunk_nets                   361
   low_wire_jogs                248 (302.2 um)
   low_wire_runs                714 (2504.3 um)
   faults                       441 (rule 0, layer 438, width 0, spacing 3, route 0)

The guides of the global route keep every trunk on Metal4 and Metal5, yet the detailed router gives
the trunks short Metal2 and Metal3 jogs beside their pins and runs of up to 32 um. Three ways out were
tried on copies of the slice's global route:

.. list-table::
   :header-rows: 1

   * - attempt
     - what was done
     - trunk faults
   * - clock layer range in the global route (the flow)
     - ``set_routing_layers -clock Metal4-Metal5``, guides on Metal4 and Metal5
     - 441
   * - trunks routed first
     - every internal signal net detached, routing layers held to Metal4 and Metal5, one detailed
       route of the trunks (0 violations), the nets attached again and routed with Metal2 to Metal5
     - 0 after the trunk route, 154 after the signal route (87 of 361 trunks ripped up and rerouted)
   * - the ripped trunks routed again
     - the 87 trunks' wires destroyed and routed again with the layers held to Metal4 and Metal5
     - router stopped (DRT-0206): the signal wires now beside six trunks' pins leave no room for a
       plain via stack

So routed alone the router gives every trunk plain via stacks, but the signal route takes them up
again and nothing in its options holds them. What is left to try is the method of holding nets as
special wires during the signal route and splicing their wiring back afterwards. The trunk check
stays a listed miss at both levels.

Top
---

The top was built at fd5f836 with ``make final-top NUM_THREADS=4``: run 24's floorplan and clock
scripts with the grid halo of run 26 (7.5 um north and south), on the routed slice's views. The
useful skew at the status counters (run 26) came later and is not in this build. Global route took
25 extra rounds and converged. Detailed routing ended clean after three antenna rounds, with one
antenna pin left that sign-off's own antenna check passed.

The routed top read far worse on sign-off's capacitance than on the nominal extraction that the
routing stage reports, because its long crossbar and bank wires carry most of its delay:

.. list-table::
   :header-rows: 1

   * - top (fd5f836)
     - global route
     - routed, nominal C
     - routed, sign-off's C
     - after the ECO
     - sign-off
   * - worst setup slack
     - -0.346 ns (3 endpoints)
     - -0.191 ns
     - -0.697 ns
     - -0.247 ns (2)
     - -0.247 ns, 2 of 6,874 endpoints
   * - worst hold slack (fast)
     - -0.04 ns
     -
     - -0.131 ns
     - -0.125 ns
     - -0.078 ns, 3 of 6,660 endpoints
   * - slew, capacitance, fanout
     - 2
     -
     - 114
     - 15
     - 12 slew and 1 capacitance pin at the slow corner, 2 SRAM address pins at the fast one
   * - clock slew at typical
     -
     -
     -
     -
     - 473 ps on 10 of 2,647 clock pins (at most 150)
   * - static drop
     - 0.26% and 0.25% (estimate after the tree)
     -
     -
     -
     - 0.17% VDD (2.03 mV), 0.16% VSS (1.87 mV)

``signoff run signoff/vfe_top.toml`` on this build took 64 minutes, most of it in DRC, and gave
SIGNOFF FAIL with 26 checks passing: DRC (0 violations), LVS, routing, antennas, the grid and its
static drop, equivalence, gate-level simulation, crossings, the bench, coverage and mutants, and
levels on the signed-off slice (which failed only on a pending row that no longer applied). It
failed on slack, electrical and clocks (the table above), on the die-area goal (7.53 mm2 against
6.5 mm2, run 25) and on the record, because ``runs/signoff.csv`` still holds the two-lane top of run
21. The drop of both levels together is 2.98 mV on VDD and 2.55 mV on VSS against 36 mV (``make
ir-total``). Flat timing with the slices' netlists and SPEF (``make flat-timing``) finds the same
two crossing endpoints at -0.225 ns, the reorder hold at -0.125 ns at the fast corner, and one hold
path inside slice 2 at -0.001 ns that the slice's own sign-off, with the specification's weaker
driver on its clock pin, reads at +0.060 ns. Hold at the slow corner passes flat.

The ECO round repaired 81 slew, 10 capacitance and 2 fanout violations (38 buffers, 41 resized
cells), setup to -0.064 ns, and hold with 70 buffers, then routed 589 nets and every trunk again.
That route moved the clock wires, and hold at the reorder pointers and setup at the crossbar came
back. The worst setup path is the crossbar into slice 0:

.. code-block:: text

   fail setup/func/slow_1p08V_125C_aged: -0.24742 ns (at least 0),
        u_chan1.gen_column[3].column_select_reg/Q to gen_slice[0].u_slice/lane_data[20]; 2 of 6874 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.077549 ns (at least 0),
        u_reorder.next_pointer[6]_reg/Q to u_reorder.next_pointer[7]_reg/D; 3 of 6660 endpoints miss

The setup path launches at 3.03 ns from the top's register tree, which is delayed to meet the
slices' internal latency, and is captured at slice 0's clock pin at 1.20 ns plus the pin's setup arc
of 0.32 ns. Its data path is the column select's fan-out, 2 mm of repeated wire and the row mux:

.. code-block:: text

   3.0345 ^ u_chan1.gen_column[3].column_select_reg/CLK      (launch, slow corner)
   5.0875 ^ _6848_/Y (sg13g2_o21ai_1)                        after the select's fan-out
   7.4302 ^ wire8367/X (sg13g2_buf_4)                        eight repeaters
   8.8548 v _8181_/Y (sg13g2_a22oi_1)                        row mux
  10.2455 v gen_slice[0].u_slice/lane_data[20]               five repeaters; required 9.9981

The hold miss is a counter bit whose launch and capture hang on different halves of the register
tree, 0.05 ns apart at the fast corner, around a two-gate path:

.. code-block:: text

   1.1670 ^ u_reorder.next_pointer[6]_reg/CLK                via clkbuf_1_1_0_clk_core_regs (launch, fast)
   1.4373 v u_reorder.next_pointer[7]_reg/D                  nand4, xnor2
            capture via clkbuf_1_0_0_clk_core_regs, slack -0.0775

Two more builds show where further rounds go:

.. list-table::
   :header-rows: 1

   * - build
     - after its last ECO round (sign-off's capacitance)
   * - fd5f836, one ECO round (signed off above)
     - setup -0.247 ns, hold -0.125 ns, 15 electrical violations
   * - the same, a second round of ``flow/stages/route_eco.tcl`` on the first round's output
       (340 nets routed again)
     - setup -0.014 ns, hold +0.020 ns, 12 electrical violations
   * - the same, a third round on the second round's output (251 nets routed again)
     - setup -0.015 ns, hold +0.037 ns, 11 electrical violations
   * - 12af927 (the counters' useful skew of run 26), one ECO round (622 nets routed again)
     - setup -0.301 ns, hold -0.128 ns, 21 electrical violations

After the third round the setup miss stays at the crossbar into slice 0's ``lane_data[20]``, whose
select fan-out and 2 mm of wire the repair cannot shorten. The electrical misses left are two leaf
clock nets of u_chan1's write gate with 12 loads each, of which 4 and 9 are antenna diodes that the
routing stage's antenna repair put on them (sign-off leaves diodes out of the fan-out, but they load
the net, and these leaves give the slow clock pins at the typical corner), six bank address pins at 0.60 to 0.62 ns against 0.6 ns, one
bank ``B_DOUT`` at 70 fF and two data nets at 1.37 ns. Each needs a change at its cause (the select
register's place, the leaf's fan-out, the drivers beside the banks) rather than more rounds.

The later rounds were run by hand on copies, so the ECO stage now runs up to three rounds, each a
session of its own on the last round's output, and a round with nothing to repair copies its input
(checked on the slice, where all three rounds copy). Neither of the two later builds went through
sign-off.

The project's own checks on the routed top:

.. code-block:: text

   SUMMARY vfe_top scan shift: 12 of 12 chains pass, 320 of 320 clock gates shown to pass the clock, PASS
   SUMMARY vfe_top four-state: RTL PASS, netlist PASS, PASS
   trunk_nets 232, faults 307 (rule 0, layer 307, width 0, spacing 0): 168 jogs, 712 runs, up to 502 um from the pins
   floorplan targets on the routed top: every target passes; own logic 23.6% of the free rows
   hand-off views in build/handoff, 7 checks passed and 4 planted faults caught
