Release 1.2 rebuilt with the antenna step
=========================================

``make signoff NUM_THREADS=8`` ran from a fresh clone with an empty ``build/`` at 5c743ca, which builds
release 1.2's design with run 43's new step, and took 103 minutes. Both GDS files equal run 42's byte
for byte, and every figure of sign-off, flat timing, the drop and the floorplan check is run 42's. It
ended with 25 steps passed and 4 failed:

.. code-block:: text

   failed: top_release      SIGNOFF FAIL: 31 passed; failed: goals (die area)
   failed: targets_top      spare reach 592 um against 500 um, a listed miss
   failed: top_signoff      SIGNOFF OPEN: 30 passed; open: goals
   failed: antenna_strict   ERROR antenna_strict: klayout wrote no report build/checks/antenna_strict/antenna_strict.lyrdb

The release run now passes ``record`` against run 42's figures, so it fails on the die-area goal
alone, as run 43 found on run 42's build.

The antenna step did not judge the layout. The kit's deck reads a relative report path from the
layout's folder, and make gives relative paths:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: /var/cache/vfe-build/rel13/vfe_top//build/checks/antenna_strict/antenna_strict.lyrdb

The script failed, as a check that can't run must. It now makes every path absolute. The fixed script,
run from the same clone on the same GDS with the same relative arguments, gave run 43's result:

.. code-block:: text

   FAIL antenna_strict 6 gates over the deck's limits, cumulative ratio up to 260.3

No clean build has run the fixed script inside ``make signoff``.
