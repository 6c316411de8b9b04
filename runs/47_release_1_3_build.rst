Release 1.3 built from a fresh clone
====================================

``make signoff NUM_THREADS=8`` from a fresh clone at c8026c2 with an empty ``build/``. It took 143
minutes: slice layout 17, top layout 64, the ECO's layout 6, and the sign-off runs and own checks of
both levels and the ECO beside each other after that.

The rebuilt GDS files of both levels equal ``eco/release_1_2.sha256`` (the ECO stage checks them) and
run 45's, and the ECO's GDS equals run 46's byte for byte. Every sign-off figure of both levels and
of the ECO equals runs 45 and 46, and ``runs/signoff.csv`` came out unchanged.

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed
   SIGNOFF OPEN vfe_top (not signed off): 30 passed; open: goals
   SIGNOFF OPEN vfe_top_eco1 (not signed off): 31 passed; open: goals
   SIGNOFF FAIL vfe_top_eco1 (not signed off): 32 passed; failed: goals       (--release)
   29 passed, 7 failed

The seven failures are the listed misses: the top's and the ECO's sign-off (OPEN on the die area),
their release runs (the die-area goal), the top's floorplan targets (spare reach 592 um), the strict
antenna check on release 1.2's top (two nets), and ``eco_checks``, whose two failures are the ECO
top's spare reach and ``net12329``'s strict antenna ratio (260.3). Every other step passed, the
slice's release run, ``eco_paths``, ``eco_targets`` and its fault, flat timing, the drop, the hand-off
views and ``signoff lock`` among them.
