Release 1.4 built from a fresh clone
====================================

``make signoff NUM_THREADS=8`` from a fresh clone at f04ea91 with an empty ``build/``, on this
machine. It took 115 minutes: slice layout 18, top layout 69, and the sign-off runs and own checks of
both levels beside each other after that.

f04ea91 has the build inputs of 00d3b89 (run 49), with the top's recorded figures in
``runs/signoff.csv`` and the pending rows that run 49 measured. The rebuilt GDS files of both levels
equal run 49's byte for byte:

.. code-block:: text

   vfe_top    400db6896a0d53600c66c7210f24bdcb376e591f0a0c04b0609ae1e6445592fd
   vfe_slice  a7c4e46c8f07a3d52bdf8476cf7ce296c2891a37fc43d352f6db5923b1bb56cd

The slice's GDS also equals release 1.2's (``eco/release_1_2.sha256``). Every stage figure and
sign-off figure equals run 49's. The sign-off run with ``--record`` left
``runs/signoff.csv`` unchanged, and the top's release run now passes its record check (16 of 16):

.. code-block:: text

   SIGNOFF PASS vfe_slice: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, record
   SIGNOFF OPEN vfe_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen,
     rebuilt, record
   release run of vfe_top: 30 passed; failed: goals (die area, listed)

Sign-off's own lock item does not apply in a clone that has no locked copy beside it. The project's
``signoff lock`` step passed. ``make signoff`` ended with 29 steps passed and 4 failed, as in run 49,
and each failure is a listed miss: the top's sign-off and release run (die area, 6.94 mm2 against
6.5 mm2), the floorplan targets (spare reach 593 um against 500 um), and the strict antenna check
(8 gates at cumulative ratios of 200.9 and 200.1 against 200). The clock transition check gives
0.550 ns in the top and 0.309 ns in the slice. Flat timing, drop (2.82 mV VDD, 2.94 mV VSS), the
hand-off with the derated models, scan shift, four-state simulation, trunks, rail vias and every
planted fault pass.
