Release 1.2 checked again: the record, and antennas without the driver allowance
==================================================================================

Two runs on run 42's build of release 1.2, from a clone at 7eb69ce whose only changes after 0a1542f are
documents, pending rows and ``runs/signoff.csv``. Nothing was rebuilt.

Release run of the top
----------------------

In run 42 the top's ``--release`` run failed ``record`` as well as the die-area goal, because
``runs/signoff.csv`` still held run 40's figures. With run 42's figures in that file, the same
database now fails on the goal alone:

.. code-block:: text

   PASS  record       16 of 16 items passed
   FAIL  goals        die_area_um2: 6.9397e+06 (at most 6.5e+06) [open: ...]
   SIGNOFF FAIL vfe_top (not signed off): 31 passed; failed: goals

The release bars allow nothing open, so the top's release run fails on the die-area goal for as long as
that goal is missed. A first try from the scratch clone failed ``levels`` and ``lvs`` as well, because
its build folder held no run of the slice; the slice's run 42 report was linked in for the second try.

The excepted endpoints (2,090 against run 40's 2,092) were traced from the timing audits of both runs.
Only the shift mode differs. There the reset bypass passes ``rst_core_n`` to every core flop, and run
40's antenna repair had left a diode (``ANTENNA_84``) on the synchronized reset net, behind the bypass
multiplexer. The timer counts a diode's input as an endpoint, so that diode added one endpoint under
each of the two reset exceptions (the bound and the cut hold check) and one timed endpoint. Run 42's
antenna rounds put no diode there. No constraint changed.

Antennas with diodes as the only protection
-------------------------------------------

The kit's antenna deck counts a net as protected once any diffusion joins it, even a driver that only a
higher metal reaches. The flow's antenna repair gives a net the same allowance, from the diffusion-area
ratios of the technology LEF and its driver's diffusion area. Sign-off's ``antenna`` check passed run
42's top. ``scripts/antenna_strict.py`` (``make antenna-strict-top``)
writes a copy of the kit's deck under ``build/`` in which a net is protected at a layer only by an
antenna diode joined at that layer, and runs it on the top's GDS with the four slices. It took 10
minutes on one core and failed:

.. code-block:: text

   gate at 363.82 1761.28 um: cumulative ratio 260.3, rules Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   gate at 363.82 1910.83 um: cumulative ratio 260.3, rules Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   gate at 1544.85 132.03 um: cumulative ratio 207.8, rules Ant.b_Metal3 Ant.b_Metal4 ...
   FAIL antenna_strict 6 gates over the deck's limits, cumulative ratio up to 260.3

The six gates (two polygons each) are inside three SRAMs, on two nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - metal against gate area
   * - ``net12329``
     - ``wire12329`` (``sg13g2_buf_8``) at 137, 1331 um
     - ``B_ADDR[2]`` of the banks in row 0 and row 1 of column 0
     - Metal2 98, Metal5 160, cumulative 260
   * - ``net12429``
     - ``wire12429`` (``sg13g2_buf_4``) at 1348, 159 um
     - ``A_DIN[27]`` of order RAM 0
     - Metal2 38, Metal3 169, cumulative 208

Both nets are long wires from a repair buffer to SRAM pins, whose gate area is 0.20 um2 each, with no
diode. The kit's limit is 200. No net inside the slices and no other net of the top is over it.
The fix is an antenna diode beside each of these SRAM pins, which needs the top routed again; it is not
in release 1.2 and stands in ``signoff/pending`` as ``antenna_strict_vfe_top``.

``make signoff`` now runs the script as the step ``antenna_strict``. The script stops with an error,
and fails, on a missing GDS (tried), on a deck without the three passages that it changes, on a klayout
exit other than 0, on a missing report and on an item that it can't read.
