Release 1.3: the metal-only ECO on release 1.2's top
====================================================

Release 1.3 answers a word write to ``ID``, ``TILES`` or ``PARITY_COUNT`` with the two-cycle ERROR
response, raises ``ID`` to 0x56464502, and gives ``net12429`` a jumper. It was drawn on run 45's
rebuild of release 1.2 with ``make eco-top``, from main at c8026c2 and the trials before it. The
slice is release 1.2's.

Budgets before mapping
----------------------

Release 1.2's slack on the paths that the change touches, from its final database (run 45, equal to
run 42):

.. list-table::
   :header-rows: 1

   * - point
     - setup slack (aged slow)
   * - D of ``read_select[0]``, ``[8]``, ``[9]`` (the word compares)
     - 2.93, 2.93, 2.94 ns
   * - D of ``access_valid``, the two ERROR response registers
     - 3.41, 3.14, 2.92 ns
   * - port ``ahb_hrdata[0]``
     - 1.00 ns
   * - port ``ahb_hrdata[1]``, and its NAND4's inputs A, B, C, D
     - 1.97 ns; 1.97, 2.02, 3.47, 3.22 ns

Group 23 is the nearest spare group, 160 to 180 um from the word compares and about 300 um from the
size and alignment NOR4 and the ``ahb_hwrite`` buffer at the south edge. Group 3, the next, is 340 um
from the compares. The port's own slack was far above the 0.07 to 0.34 ns of earlier layouts, so the
``ID`` change needed no base-layer build.

Three mappings
--------------

The first mapping brought the NOR4's output (legal) to the group and drove the new term back from an
AOI21. Sign-off passed every check but ``electrical``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C_aged: 2 pins over; worst spare_23_inv_a/A 1.289 ns (at most 1.2),
          _05334_/Y 1.289 ns (at most 1.2)

The ``sg13g2_nor4_1`` drives 285 um of wire and 34 fF there. With legal on the AOI21's smaller input
instead of the 2x inverter, the slew fell to 1.203 ns, still over, and the XOR2 that this mapping
needs could not be reached: the router left a Metal2 short between the XOR2's output and ``net9827``,
whose wire of release 1.2 runs over that pin, in every iteration. The mapping now clears
``net9827`` (it is routed again with the changed nets) and enters the NOR4 through its input D, whose
net comes from an inverter. The NOR4's output keeps its wire. ``make eco-paths`` failed on the first
database (``_00925_ ... 1.289 FAIL``, ``ECO_PATHS FAIL 1 pins``) and passes on the last.

Result
------

The ECO's sign-off is OPEN on the die-area goal alone:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN vfe_top_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, record

(``record`` became applicable once ``--record`` had written the ECO's row of ``runs/signoff.csv``.)
The new fault, ``read_only_decode_cut``, puts the NOR4's input D back on release 1.2's net in a copy
of the final database, and the patched testbench on that netlist fails ``gatesim``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 45)
     - release 1.3 (run 46)
   * - sign-off
     - OPEN, die area (30 checks pass)
     - OPEN, die area (31 checks pass, ``frozen`` among them)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (``frozen`` and ``make eco-targets``)
   * - spare cells used
     - 0
     - 7 of group 23: ``nand2_1``, ``nor2_1``, two ``inv_2``, ``xor2_1``, ``a21oi_1``, ``mux2_1``
   * - nets rerouted, wire added
     -
     - 21 (7 new, 11 with changed pins, 2 jumper nets, ``net9827``), 1,847 um
   * - setup, hold (fast)
     - +0.150 ns, +0.031 ns
     - +0.142 ns, +0.031 ns
   * - worst changed path
     -
     - setup +0.142 ns (word compare to the NOR4's input D), hold +0.158 ns, slew 0.80 ns at most
   * - ``ahb_hrdata[1]`` at the NAND4's input C
     - 3.47 ns
     - 2.84 ns
   * - strict antenna check
     - 6 gates on 2 nets, up to 260.3
     - 4 gates on 1 net (``net12329``), 260.3
   * - power, die area
     - 136.65 mW, 6,939,717 um2
     - 136.65 mW, 6,939,717 um2
   * - coverage, mutants
     - 99.8% lines, 99.4% branches; 29 of 30, 20 of 20
     - the same on the patched RTL and testbench

The picture ``doc/vfe_top_eco1_region.png`` (``make eco-picture``) shows the register file's region
with the seven used spares and the rerouted wires.

Antenna jumpers
---------------

Both nets were routed again from their repair buffers on guides that the stage draws: a stack to
Metal5 at the driver, Metal5 along the driver's row, TopMetal1 down each pin's column, and a stack on
the pin. DRC is clean. The strict deck no longer lists ``net12429``'s gate in order RAM 0 (207.8
before). The four gates of ``B_ADDR[2]`` in the column-0 banks of rows 0 and 1 keep every ratio of
release 1.2 to the last digit (Metal2 98.03, Metal5 160.42, cumulative 260.29) although ``net12329``
now runs 764 um on Metal5 and TopMetal1 in place of 965 um mostly on Metal3 to Metal5. So the metal that
the deck counts at those gates is not the top's wire of ``net12329``, and what it is was not found in
this run. The net stays listed in ``signoff/pending``.

Release 1.2's own checks on the ECO's top
-----------------------------------------

``make eco-checks`` (41 minutes at two threads, beside the release build of run 47):

.. code-block:: text

   FAIL check-final-top 16          spare_reach 592 um (target at most 500 um), as in release 1.2
   pass check-final-fault-top 15
   pass check-trunks-top 9
   pass check-trunks-fault-top 9
   pass scan-sim-top 51
   pass xsim-top 28                 RTL side: the patched RTL
   pass flat-timing 138             crossing +0.004 ns, top +0.142 ns; hold +0.031 ns fast, +0.226 ns slow
   pass flat-timing-fault 74
   pass ir-total 1                  2.407 mV VDD, 2.695 mV VSS
   pass ir-total-fault 0
   FAIL antenna-strict-top 804      4 gates over, cumulative ratio up to 260.3 (net12329)
   pass handoff 141
   10 of 12 checks passed on the ECO's top

Both failures are listed misses. The rail-via check is not run on the ECO, because it reads the
floorplan database, which a metal-only ECO has none of, and ``make eco-targets`` fails on any change to
a supply net's special wires (0 changed). The slice's own checks are release 1.2's.

Run on the kit's SRAM GDS alone, the strict deck finds no gate over its limits (25 s), so the gates
that stay listed are over only with the top's wiring joined to them.
