Clean rebuild and make's reruns
===============================

``make signoff NUM_THREADS=8`` ran from a fresh clone with an empty ``build/`` at e2f610b, on a new
machine with ``signoff`` 1.6d. It took 62 minutes and ended with 26 steps passed and 2 failed, the
same two as in run 33: the top's sign-off, which is OPEN on the die-area goal, and its ``--release``
run, which fails on that goal. Every figure equals run 33's.

.. code-block:: text

   SIGNOFF PASS vfe_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS vfe_slice: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF OPEN vfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
   SIGNOFF FAIL vfe_top (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt
   LOCK PASS

   slice  setup_slack_ns=0.63901 hold_slack_ns=0.018359 power_mw=24.253 cell_area_um2=3.969e+05
   top    setup_slack_ns=0.078388 hold_slack_ns=0.03301 power_mw=138.82 cell_area_um2=4.1547e+05
   flat   crossing +0.048 ns, slice +0.828 ns, top +0.078 ns (setup, slow)
   drop   VDD 0.956 + 2.180 = 3.136 mV, VSS 0.690 + 1.780 = 2.470 mV, limit 36 mV
   trunks slice 361 trunk nets, top 269, 0 faults at both levels

Reruns
------

Earlier release builds ran the slice's final stage and its views again during the top's make, with
the same output. We found two causes.

The content stamps were written through one scratch file name, ``STAMP.new``. The release script runs
the slice's checks beside the top's build, so two makes evaluated the slice's stamps at once, and one
compared a copy that the other was still writing. With the old rule, 30 concurrent pairs of makes on a
placed slice cut the synthesis stamp to 14 bytes and ran synthesis and the floorplan again. Each
process now writes a scratch file of its own (e2f610b), and 30 pairs changed no file.

Run 34 still ran the slice's final stage again in eight later makes, among them the top's layout and
two checks that ran beside the top's sign-off, and the top's final stage once in the hand-off step.
``make --debug=v`` showed why. The final stage's five files were targets of one pattern rule, and a
file that make reached only after the stamp's recipe had run was remade although the stamp was older:

.. code-block:: text

   Considering target file 'build/vfe_slice/6_final.gds'.
    File 'build/vfe_slice/6_final.inputs' was considered already.
   Prerequisite 'build/vfe_slice/6_final.inputs' is older than target 'build/vfe_slice/6_final.gds'.
   Must remake target 'build/vfe_slice/6_final.gds'.

The database is now the stage's one target, and the DEF, netlist, SPEF and GDS follow it with an empty
recipe (c5c4549). On run 34's build, a make of the top's trunk check, hand-off, flat timing, scan and
four-state simulations and routed floorplan check then ran no stage at all. A clean rebuild at
c5c4549 was not run in this session, so the release timings with this rule are not yet measured.

The routed pictures in ``doc/`` were drawn from this build with ``make pictures-routed ROUTED=build``.
