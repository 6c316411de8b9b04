Top clock tree: a routed clock wire estimate and taps of two buffers (iteration build)
=====================================================================================

Run 40's top failed port skew at 0.813 ns against 0.5 ns, and one flat crossing at -0.068 ns. The second
aim of its late taps (branch ``tap-reaim``, recorded in run 40) brought port skew to 0.599 ns, with the
south-east corner's leaves still late, and left the crossing at -0.070 ns. This run looks for the cause
and tries the fix on an iteration build, from the tree stage of run 40's placed top (the same
``3_place.odb``) with run 40's slice. The stages ran one by one at 7 threads, with the settings that
``make`` gives them.

Cause
-----

The tree stage judges the built tree with the platform's clock wire, 2.49 ohm and 0.145 fF per um, which
stands for a thin wire on the lower layers. The routed trunks run on Metal4 and Metal5 at double width.
Placed against the routed and extracted tree of the second-aim build, the tree stage's estimate put the
port registers of ``clk_core`` up to 0.69 ns away from their routed arrivals about the mean (0.27 ns
rms), and the mean 0.77 ns later. Taps aimed by it therefore landed wrong, and no re-aim from the same
estimate could find the late corner: ``vec_valid_reg`` read +1.36 ns at the tree stage and +0.68 ns
routed, ``vec_data[27]`` +0.26 ns and -0.30 ns.

``scripts/fit_clock_wire.py`` on that build (slow corner, 2,984 clock pins, 529 port registers):

.. code-block:: text

   wire        ohm/um  fF/um  pins  bias ns ports  rms ns worst ns
   platform     2.486  0.145  2984   +0.772   529   0.272   +0.688
   m4           0.631  0.166  2984   +0.167   529   0.093   +0.222
   m4w          0.316  0.200  2984   +0.276   529   0.067   -0.190
   w18          0.316  0.180  2984   +0.153   529   0.064   -0.175
   w16          0.316  0.160  2984   +0.028   529   0.066   -0.160

The top takes w18 (half the kit's Metal4 resistance, for a double-width wire) as ``routed_clock_wire``
after the tree is built; the tree builder itself keeps the platform's wire.

The taps' own wire was the second cause. Each tap was one buffer beside its sink, with its long wire on
the tree net. With the better estimate this showed: 69 taps moved the median register 0.5 to 0.6 ns
later while they went in, so targets set before them were stale, and re-aims oscillated (two tries,
37 and 50 sinks more than 0.1 ns off their targets).

Changes (555fa5d)
-----------------

* ``flow/stages/cts.tcl``: the block's ``routed_clock_wire`` is set after the tree for every corner, its
  capacitance scaled as the other estimates are.
* ``flow/vfe_top/clock.tcl``:

  * a tap is a root buffer beside the source and a buffer beside the sink, so the tree net sees one
    buffer input and the long wire between them is a trunk;
  * every sink has a kind, and its target is worked out again before each of up to four passes on the
    tree as it stands; later passes take each sink's buffer delays and wire rate from its last tap, and
    move the root where the sink misses by more than 0.1 ns; a source takes at most three taps and stays
    within the fanout limit;
  * the port registers are found as sign-off's functional mode sees them; a leaf whose port registers
    reach beyond 0.25 ns of their mean is tapped to centre them, and a gate over port registers centres
    them on the mean;
  * a select is aimed ``early_skew`` before the local median or the port registers' mean, whichever is
    earlier;
  * a leaf or buffer below a tapped leaf offers no tap (the first try closed a loop, and a removed buffer
    left in the source list stopped the stage).

Result
------

.. code-block:: text

   tree stage   529 port registers of clk_core from -0.198 to +0.284 ns of their mean (estimate)
                69 sinks tapped, 62 moves in later passes, 22 sinks more than 0.1 ns off (SRAMs early)
                332 trunks (run 40: 261); setup +0.021 ns
   global route no overflow; setup +0.009 ns (second aim: -0.286 ns)
   routed ECO   from -0.100 ns setup and -0.290 ns hold (fast) to +0.055 ns and +0.033 ns in two rounds,
                no electrical violation
   sign-off     signoff run signoff/vfe_top.toml --only clocks,slack,electrical
                slack pass, electrical pass
                port skew clk_core 0.325 ns (slow), 0.228 ns (typical), 0.181 ns (fast); 0 of 527 over
                clocks failed only on the pending row, which has nothing left under it
   flat timing  setup: crossing -0.052 ns (1 endpoint), slice +0.716 ns, top +0.055 ns
                hold (fast): crossing +0.082 ns, slice +0.060 ns, top +0.033 ns

The crossing that misses is channel 1's fourth column select into ``u_lane.in_data[5]`` of slice 0. The
select launches at 2.50 ns, 0.35 ns before the port registers' mean, and the slice captures at 2.84 ns;
the path holds a 0.71 ns hold buffer inside the slice. The top's own timing, through the slice's view,
met it: the view reads these paths about 0.1 ns better than flat timing. In 0a1542f the selects, none of
which is a port register, are aimed 0.6 ns early in place of 0.4 ns, and the port-skew pending row is
removed. The release build (run 42) carries both.

Second iteration, at 0a1542f
----------------------------

The same stages ran again from the same placed top with the selects 0.6 ns early, beside the clean build
of run 42 at 8 threads. Every stage report of the two matched, up to the final database.

.. code-block:: text

   tree stage   port registers from -0.211 to +0.281 ns of their mean (estimate)
   global route no overflow; setup -0.223 ns (u_reorder.pointer_present_reg)
   routed ECO   from -0.072 ns setup, -0.021 ns hold and 38 electrical violations to +0.150 ns,
                +0.030 ns and none in three rounds
   sign-off     clocks, slack and electrical pass; port skew clk_core 0.362 ns (slow)
   flat timing  setup: crossing +0.004 ns, slice +0.716 ns, top +0.193 ns; hold (fast): crossing
                +0.138 ns, top +0.031 ns
