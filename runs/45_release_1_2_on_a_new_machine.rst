Release 1.2 rebuilt on a new machine, the base of release 1.3
=============================================================

``make signoff NUM_THREADS=8`` from a fresh clone at eac0f65 with an empty ``build/``, on a machine that
held no earlier build. eac0f65 builds the same design as release 1.2 (0a1542f). It took 125 minutes:
slice layout 18, top layout 69, the rest sign-off and the own checks.

Both GDS files are those that release 1.3's ECO starts from, and their checksums are committed in
``eco/release_1_2.sha256``. Run 42's own files were not on this machine, so the checksums could not be
compared with them. Every figure of this run equals run 42's instead:

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - run 45
   * - slice setup, hold (fast)
     - +0.716 ns, +0.047 ns
     - +0.716 ns, +0.047 ns
   * - top setup, hold (fast)
     - +0.150 ns, +0.031 ns
     - +0.150 ns, +0.031 ns
   * - flat timing, closest crossing
     - +0.004 ns
     - +0.004 ns
   * - drop of both levels
     - 2.407 mV VDD, 2.695 mV VSS
     - 2.407 mV VDD, 2.695 mV VSS
   * - top power, die area
     - 136.65 mW, 6,939,717 um2
     - 136.65 mW, 6,939,717 um2
   * - strict antenna check
     - 6 gates, ratios up to 260.3 (run 43)
     - 6 gates, ratios up to 260.3

The run ended with 21 passed and 8 failed. Five failures are the listed misses (the top's sign-off
OPEN on its die area, its release run, the spare reach, the strict antenna check). The other three
come from the lock: the locked limits gained ``signoff/vfe_top_eco1.limits.toml`` after eac0f65, so
``lock`` failed in both sign-off runs of the slice, in ``signoff lock``, and through the slice's report
in the top's ``levels``. Every other check of both levels passed.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
   SIGNOFF FAIL vfe_slice (not signed off): 28 passed; failed: lock
   SIGNOFF FAIL vfe_top (not signed off): 28 passed; failed: lock, levels; open: goals
