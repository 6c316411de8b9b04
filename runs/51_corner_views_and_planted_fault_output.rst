Corner views named once, and planted-fault output marked
========================================================

``make signoff NUM_THREADS=8`` from a fresh clone at adb61a4 with an empty ``build/``, on a new
machine of 15 cores. It took 157 minutes: slice layout 23, top layout 88, and the sign-off runs and
own checks of both levels beside each other after that.

adb61a4 has the build inputs of release 1.4 (f04ea91). Its changes are in the sign-off
configurations, the planted-fault steps and one new check, so the rebuilt GDS files of both levels
equal run 49's and run 50's byte for byte:

.. code-block:: text

   vfe_top    400db6896a0d53600c66c7210f24bdcb376e591f0a0c04b0609ae1e6445592fd
   vfe_slice  a7c4e46c8f07a3d52bdf8476cf7ce296c2891a37fc43d352f6db5923b1bb56cd

Liberty views of each corner
----------------------------

In d8bb9ba's top configuration, each SRAM's aged view was listed with the slow corner's libraries,
and its ``[[macro]]`` entry gave the name alone. The sign-off command's timing script for the slow
corner then read both the aged view and the kit's un-aged ``slow_1p08V_125C`` view of each SRAM.
Both scripts were read from ``signoff run signoff/vfe_top.toml --early build/vfe_top/1_synth.v`` in
a CI clone, once with d8bb9ba's configuration and once with the new one:

.. code-block:: text

   d8bb9ba   sg13g2_stdcell_slow_1p08V_125C_aged.lib
             RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib
             RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib
             RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
             RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
             vfe_slice_slow_1p08V_125C_aged.lib
   adb61a4   sg13g2_stdcell_slow_1p08V_125C_aged.lib
             RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib
             RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib
             vfe_slice_slow_1p08V_125C_aged.lib

Each SRAM's ``[[macro]]`` now names its view at every corner. ``make check-corner-libs`` passes the
three configurations (every corner: 3 files and 86 cells in the slice's, 4 files and 87 cells in the
top's, each cell defined once). It fails d8bb9ba's on six missing macro views, and
``make check-corner-libs-fault`` catches both planted faults.

Figures against run 49
----------------------

Timing is unchanged to the last digit: the slow corner's aged view was read first and linked. The
top's power changed:

.. code-block:: text

   top setup     +0.271006 ns   (run 49: +0.271006)
   top hold      +0.028349 ns   (run 49: +0.028349)
   top power     138.706 mW     (run 49: 138.439)
   slice         SIGNOFF PASS, setup +0.71569 ns, hold +0.047313 ns, power 23.262 mW, as run 49

``signoff run --only power`` on this layout with d8bb9ba's configuration gives 138.44 mW again. By
instance, with the SRAMs defined twice the switching power of the SRAMs' outputs was 0 (18 SRAMs,
0.077 mW now), and the cells that they drive had 0.163 mW less internal power. Cells' switching
power rose by 0.026 mW. ``runs/signoff.csv`` holds the new figure.

Steps of ``make signoff``
-------------------------

31 passed and 4 failed, as in run 50 with the two new steps (``corner_libs``,
``corner_libs_faults``). The four failures are listed misses with run 49's figures:

- ``top_signoff``: SIGNOFF OPEN, 29 checks passing, on the die-area goal (6,939,717 um2 against
  6,500,000);
- ``top_release``: the same goal fails the release run, 30 checks passing, record 16 of 16;
- ``targets_top``: spare reach 593 um against 500 um;
- ``antenna_strict``: 8 gates at cumulative ratios of 200.9 (two) and 200.1 (six) against 200.

Every step that plants a fault now prints the lines it caught as ``caught planted fault: ...``
(53 lines in this run). The only bare FAIL lines in the log are those of the four misses. The
reports of the layout itself show no trunk fault (``check_clock_trunks.txt``: 0 faults) and no rail
stretch over 45 um (``check_rail_vias.txt``: worst 37.80 um, 0 failing).

Other figures equal run 49's: flat setup +0.220 ns at a crossing, hold at the fast corner met, drop
2.817 mV VDD and 2.935 mV VSS of 36 mV, hand-off, scan shift, four-state simulation and each
planted fault passing, ``signoff lock`` passing.
