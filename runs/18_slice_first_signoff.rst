First sign-off of the slice
===========================

The slice at d07969c went from synthesis to GDS with ``make final-slice views-slice NUM_THREADS=8``,
with the scan chains now stitched inside the placement stage, and ``signoff run signoff/vfe_slice.toml``
then ran every check on it. The clock tree stage was taken from a separate run of the same scripts
on the same placed database, to save its 14 minutes. The flow's own figures at that commit used the
platform's nominal wire RC.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 189 s
           fail slew/func/slow_1p08V_125C_aged: 3 pins over; worst _45008_/B 1.309 ns (at most 1.2)
           fail fanout/func/slow_1p08V_125C_aged: 1 pins over; worst clkbuf_0_g_lane[1].u_lane.gclk_op/X 16 (at most 8)
   FAIL  slack        41 of 42 items passed, 195 s
           fail setup/func/slow_1p08V_125C_aged: -0.42635 ns (at least 0), u_solver.u_norm.held[16]_reg/Q to
           u_solver.g_mant[3].mant_q[0]_reg/D; 247 of 7332 endpoints miss, by 39.71 ns in all
   FAIL  gatesim      0 of 22 items passed, 742 s
           fail synth/test=workload: fails from seed1: BENCH FAIL at 5.640 ns: fill_ready or vec_valid during the core reset
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vfe_slice: run once with --record, and commit it
   SIGNOFF FAIL vfe_slice (not signed off): 25 passed; failed: gatesim, slack, electrical, record

Everything else passed: DRC with no marker (1,746 s), LVS, routing, antennas, the grid, IR drop,
power, equivalence, the RTL proof, crossings, clocks, constraints and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (nominal RC)
     - Sign-off
   * - worst setup slack, slow_1p08V_125C_aged
     - -0.179 ns
     - -0.426 ns
   * - worst hold slack, fast_1p32V_m40C
     - +0.04 ns
     - +0.062 ns
   * - cells, cell area, utilization
     - 38,527, 586,144 um2, 65.2%
     - same
   * - clock latency (mean), register skew
     -
     - 2.70 ns, 0.41 ns
   * - power on the workload, typical corner
     -
     - 33.7 mW (clock 13.4 mW)
   * - static IR drop, worst rail
     -
     - 0.81 mV (0.067%), against 1.0%
   * - router violations, DRC markers
     - 0
     - 0

Diagnosis
---------

Sign-off extracts with the kit's nominal rules and takes their capacitance times 1.12 at the slow
corner, so the flow's slack read 0.25 ns better than sign-off's. Of the 264 endpoints within 0.25 ns
in the flow, 236 ran from the normalizer's held value through its 22-bit sum and the shifter into the
mantissa registers. The sum was written with ``+``, and the mapped netlist rippled it through 22 gates
(4.1 ns). The launch clock also came through two clock gates in series (the solver's and the
normalizer's), 0.31 ns after the capture clock.

The fanout miss is the root buffer of one gated subtree, left by the tree builder with 16 loads. The
slew misses are three pins of one net driven by a ``sg13g2_nor4_1``. The gate-level runs start every
flop at a random value; the reset synchronizer's output can start low and never fall, and a flop on
it then clears only at its first clock edge, which the bench checked.

Changes
-------

* The normalizer's sum is ``vfe_adder`` (prefix carry), the same function (eedf615).
* The flow scales its wire estimates as sign-off does, 1.12 at the slow corner and 0.88 at the fast
  one, so that repair sees sign-off's slack (eedf615).
* The tree stage clones any clock buffer that drives more than 8 loads on its own input net (eedf615).
* The bench checks ``fill_ready`` and ``vec_valid`` from the second clock edge of a core reset
  (c6c3702). The top's bench run passes 15 of 15.

A synthesis with ABC's delay target in its script (``map`` and sizing at 6 ns) was tried on the side
and gave a slower netlist (-0.43 ns against +0.28 ns without wires, at the same cell count), so the
flow keeps its script.

Second pass
-----------

The slice was built again at eedf615 with the same command, and its views at 94e461e. Setup repair
now works against the scaled wire estimates, so the stages read lower slack than before but closer to
sign-off's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack, first pass (nominal RC)
     - Worst slack, second pass (RC x 1.12)
   * - placement (ideal clocks)
     - +0.014 ns
     - -0.675 ns
   * - clock tree
     - -0.257 ns
     - -0.551 ns
   * - global route (estimate)
     - -1.107 ns
     - -1.395 ns
   * - final, flow extraction (nominal)
     - -0.179 ns, TNS -4.80 ns
     - -0.264 ns, TNS -1.48 ns
   * - sign-off, slow_1p08V_125C_aged
     - -0.426 ns, 247 endpoints
     - -0.504 ns, 9 endpoints
   * - sign-off electrical
     - 8 items fail
     - 19 of 19 pass

The second sign-off run (``signoff run signoff/vfe_slice.toml --record``) ends:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 178 s
           fail setup/func/slow_1p08V_125C_aged: -0.50365 ns (at least 0), u_solver.my_step1[1]_reg/Q to
           u_solver.my_amount[4]_reg/D; 9 of 7332 endpoints miss, by 3.393 ns in all
   PASS  gatesim      22 of 22 items passed, 579 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  lvs          9 of 9 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1474 s
   SIGNOFF FAIL vfe_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, macros,
   rebuilt, levels, goals, record

Hold is +0.071 ns at the fast corner, the static drop 0.80 mV (0.067%) at the top's 817 feed points
over the slice, and power on the workload 34.9 mW at the typical corner, 14.4 mW of it in the clock.
The sign-off figures are in ``runs/signoff.csv``.

The normalizer paths are gone from the list. What is left runs from the solver's step register
``my_step1`` through the exponent sum (``n_exp``, ``kx``/``kz``, ``det_exp``, ``reference`` and
``residual_exp`` with a remainder by 5) and the clamp into ``my_amount`` and ``my_big``, about 40 gates
in series. The step decodes can be registered a cycle earlier from ``my_step``, as the accumulator's
load flag was; that is the next RTL change, and it needs another pass of both levels, which did not fit
in this run.

The tree builder cloned one root buffer that drove 16 loads (``FLW-0506``). Every clock buffer is
still a ``sg13g2_buf_16``, the mean latency is 2.65 ns at the slow corner and the registers spread by
0.76 ns. Port registers stay within the 300 ps of the mean that sign-off allows.

Own checks on the second pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-slice``
     - PASS, chains of 1,807 and 1,808 flops measured at their length, 102 of 102 clock gates pass
       the clock in shift mode
   * - ``make xsim-slice``
     - RTL PASS, netlist FAIL: ``scan_out[0]`` and ``scan_out[1]`` unknown after reset, because both
       chains end on data flops without reset (``res_data[53]_reg``, ``u_solver.mx_high_carry[10]_reg``).
       The stitching ends every chain on a flop with a reset from a381f80, after this build.
   * - ``make check-final-slice``
     - FAIL on utilization only: 65.3% of the rows after routing against 58%. The placed slice holds
       58.3%. The tree (1,216 buffers), hold and antenna cells add the rest.
   * - ``make check-trunks-slice``
     - FAIL: 11 of 553 trunk nets run 276 um of Metal2 and Metal3 away from their pins, up to 53.6 um
   * - fault targets of the four checks
     - each fails on its planted fault, as it must

Clock trunks
------------

The trunk check has now failed after three different attempts, each on the routed slice of a pass:

#. Every net's layers narrowed to Metal4 and Metal5 for a reroute of the faulty trunks: 12 router
   markers left after five rounds (run 17).
#. Only the faulty trunks' wires destroyed and rerouted after an incremental global route: the router
   ripped up neighbours while clearing 107 violations over four rounds (18.5 minutes on 4 threads),
   and 60 trunks failed afterwards, against 10 before.
#. The trunks routed first and alone, with every other net made special and its guides taken away,
   and Metal2 and Metal3 blocked outside 5 um windows around each trunk pin: 3 trunks failed, 21 um of
   wire, down from 10 and 190 um, and 2 by the script's own count (not by the check) after two rounds
   with only each trunk's own windows open. The
   second pass, the other nets around the held trunks, did not finish: each ``detailed_route`` call
   redid pin access for all 120,956 pins (9 minutes), and without that it stopped with
   ``DRT-0218 Guide is not connected to design``.

The best routed figure stays the flow's own: 8 faulty trunks on the first pass of this run. The cause
is the detailed router, which treats the global route's layers as a cost and on short trunks prefers
Metal2 and Metal3 at default width to a via stack up to the double-width Metal4 and Metal5 wires. The
third attempt is the way forward: pin access once, then each call with ``-no_pin_access``.
