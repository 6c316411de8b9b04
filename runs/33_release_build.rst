Release build 1.1
=================

``make signoff NUM_THREADS=8`` ran from a fresh clone with an empty ``build/`` at acbff57, with the
fixes of run 32: the trunks' second global route below TopMetal1, the flat script's port budgets from
the top's own registers, the routed ECO reading its parasitics before the constraints, and the kit's
typical and fast cell libraries named in both sign-off configurations. It took 78 minutes and ended
with 26 steps passed and 2 failed: the top's sign-off, which is OPEN and counts as a failure in the
script, and the top's ``--release`` run, which fails on the same goal.

The slice's netlist and GDS are identical to those of runs 30 and 32. Its ECO now reads hold at the
fast corner as +0.018 ns, the figure that sign-off gives on the kit's library.

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS vfe_slice: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF OPEN vfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
   SIGNOFF FAIL vfe_top (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

The top's ECO put 43 hold buffers in its first round, four more than in run 32, among them the ones on
``fill_valid``, ``fill_data[157]`` and ``bmode_in[5]``, and its second and third rounds found nothing.

.. list-table::
   :header-rows: 1

   * - check
     - vfe_slice
     - vfe_top
   * - setup, aged slow
     - +0.639 ns
     - +0.078 ns
   * - hold, fast and slow
     - +0.018 ns, +0.206 ns
     - +0.033 ns, +0.139 ns
   * - port skew, typical clock slew
     - 0.116 ns, 48 ps
     - 0.379 ns, 51 ps
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - static drop
     - 0.080% (0.96 mV)
     - 0.18% (2.18 mV)
   * - power, workload at typical
     - 24.25 mW
     - 138.8 mW with the four slices
   * - trunk check
     - 0 faults on 361 trunks
     - 0 faults on 269 trunks
   * - die area
     - 647,333 um2 (goal 648,000)
     - 7,532,041 um2 (goal 6,500,000), open

The project's own checks on this build:

.. code-block:: text

   flat setup, slow:  crossing 989 endpoints, worst +0.048 ns; slice +0.828 ns; top +0.078 ns
   flat hold, fast:   crossing +0.156 ns; slice +0.035 ns; top +0.033 ns
   flat hold, slow:   crossing +0.670 ns; slice +0.244 ns; top +0.139 ns
   VDD  slice 0.956 mV  top 2.180 mV  sum 3.136 mV  limit 36 mV  PASS
   VSS  slice 0.690 mV  top 1.780 mV  sum 2.470 mV  limit 36 mV  PASS

Scan shift, four-state simulation, floorplan targets, rail vias and the hand-off checks passed at
both levels, every planted fault was caught, and ``signoff lock`` gave LOCK PASS.

Both exit criteria were measured on this one build. Exit criterion 2 holds. Exit criterion 1 holds
for the slice and not for the top, whose only open item is the die-area goal (run 25).

The routed pictures in ``doc/`` were not drawn again from this build; they are those of run 30, whose
placement and routing differ from this one only around the ECO's buffers and two trunks.
