Ortler-VFE integration notes
============================

``vfe_top`` is a hard block of 3278.40 x 2116.80 um since release 1.2 (run 42; 3429.60 x 2196.18 um in
releases 1.0 and 1.1) that the chip places as one macro. It
contains 16 bank SRAMs, 2 order RAMs, four hardened ``vfe_slice`` blocks and its own logic, all on
the core supply, and it uses Metal1 to TopMetal1 for its own wiring and TopMetal2 for its supply
straps. This document gives what the chip needs to place, route, time and test it. Behaviour at the
ports and the register map are in the document Ortler-VFE interface, and the reasons behind the
timing budgets in the document Timing constraints.

Every figure names the run that made it. The clock insertion table, the supply points, the drop
figures and the known misses come from release 1.4's layout of the top (run 49 at 00d3b89, rebuilt
byte for byte from a fresh clone of f04ea91 by run 50), which keeps release 1.2's outline, pins and
grid, and its slice. The other figures of the routed block come from
the build of release 1.0 (run 30, commit 2c740af) unless they name run 33, the build of release 1.1
(commit acbff57), whose clock tree, grid and pins are those of run 30; they were not taken again for
releases 1.2 and 1.4, whose outline, pins and grid differ, and ``make handoff`` on a release's build
gives its own. The README's release table lists each release with its commit and build run.

Release 1.4 lays the top out again, with release 1.2's outline, pins, grid and slice. Its register
file has release 1.3's function: a word write to a read-only register gets the ERROR response and
``ID`` reads 0x56464502 (see the interface's AHB-Lite section). After a core reset, the core's own
configuration load is the last update that software requested, including one requested during the
reset. ``make handoff`` writes its views. Release 1.3 was a metal-only ECO on release 1.2's top
(run 46, built from a fresh clone by run 47), whose views ``make eco-checks`` writes at c8026c2.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed databases of both levels
and runs their checks.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - abstract
     - ``vfe_top.lef``
     - the routed top's database, by ``write_abstract_lef`` with its blockages rewritten
   * - timing models
     - ``vfe_top_<corner>.lib``
     - the routed top with its extracted parasitics, one corner a session
   * - netlists
     - ``vfe_top.v``, ``vfe_slice.v``
     - the routed netlists of both levels, scan chains stitched, fill cells removed
   * - parasitics
     - ``vfe_top_<corner>.spef``, ``vfe_slice_<corner>.spef``
     - one extraction of each routed level, scaled for each corner
   * - constraints
     - ``vfe_top_func.sdc``, ``vfe_top_shift.sdc``
     - the block's constraints with the mean clock arrivals written out
   * - slice views
     - ``vfe_slice.lef``, ``vfe_slice_<corner>.lib``
     - the routed slice, for timing the top's netlist

The corners are ``slow_1p08V_125C_aged`` (setup, the kit's slow library with delays and transitions
scaled by 1.08 for 15 years of operation), ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (hold). The
aged libraries are not part of the kit. ``make longlife`` writes them from the kit's slow libraries
of the cells and both SRAMs, and the chip must time the block's netlist with the same files.

The platform's extraction rules hold one nominal corner. Sign-off reads wire capacitance 12% above
them at the slow corner and 12% below at the fast one, so each level is extracted once and written
out for each corner with its capacitance unit scaled by 1.12, 1 or 0.88, as the header of each SPEF
says. The timing models are written from the same per-corner SPEF.

Pins
----

Signal pins are 0.2 um wide and 0.8 um deep, on the die edge, on Metal4 along the north and south
edges and on Metal3 along the west and east edges.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - clock
   * - fill port
     - ``fill_data[191:0]``, ``fill_valid``, ``fill_last`` in, ``fill_ready`` out
     - 195
     - north, over the four bank columns
     - ``clk_core``
   * - vector port
     - ``vec_data[63:0]``, ``vec_valid``, ``vec_last`` out, ``vec_ready`` in
     - 67
     - south
     - ``clk_core``
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
       ``ahb_hresp`` out
     - 86
     - south
     - ``clk_ahb``
   * - AHB clock and reset
     - ``clk_ahb``, ``rst_ahb_n`` in
     - 2
     - south
     -
   * - B-mode in
     - ``bmode_in[127:0]``
     - 128
     - west
     - ``clk_core``
   * - B-mode out
     - ``bmode_out[127:0]``
     - 128
     - east
     - ``clk_core``
   * - core clock and reset
     - ``clk_core``, ``rst_core_n`` in
     - 2
     - west, at the crossbar strip
     -
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]`` in, ``scan_out[11:0]`` out
     - 26
     - south, west of the order RAMs
     - ``clk_core``, chain 11 on ``clk_ahb``

``ahb_htrans[0]`` has a pin but drives nothing, since the slave decodes only ``ahb_htrans[1]``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_ahb``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 8.68 ns (115.2 MHz)
     - 10 ns, asynchronous to ``clk_core``
     - 0
     - 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - 1
     - 1

Both resets are active low. ``rst_core_n`` is asynchronous and is synchronized inside the block.
``rst_ahb_n`` must be released synchronously to ``clk_ahb``, as the bus's HRESETn is, because the
block uses it directly and times it as an AHB input.

Clock insertion
~~~~~~~~~~~~~~~

The core clock enters on the west edge and is spread by an H-tree over the top's registers and a
balanced spine over the four slices' clock pins. The register tree is delayed so that the slices'
flops, 1.29 to 1.69 ns behind their clock pin by the routed slice's aged view, meet the top's
registers. The SRAM clock pins are tapped from the ungated tree 0.8 ns ahead of the median register
within 400 um, each clock gate is tapped where its subtree ends at the median of the registers around
it, or, over port registers, where those centre on the port registers' mean, and the crossbar selects
0.6 ns early. Each tap is a buffer beside its source and one beside its sink. The chip only has to
deliver each clock to its pin, and the insertion delays below are what its own tree must balance
against.

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - mean arrival at the top's registers
     - model's insertion, min and max (rise)
   * - ``clk_core``
     - ``slow_1p08V_125C_aged``
     - 2.971 ns
     - 1.416 and 3.339 ns
   * - ``clk_core``
     - ``typ_1p20V_25C``
     - 1.825 ns
     - 0.847 and 2.057 ns
   * - ``clk_core``
     - ``fast_1p32V_m40C``
     - 1.311 ns
     - 0.601 and 1.505 ns
   * - ``clk_ahb``
     - ``slow_1p08V_125C_aged``
     - 1.245 ns
     - 0.706 and 1.250 ns
   * - ``clk_ahb``
     - ``typ_1p20V_25C``
     - 0.726 ns
     - 0.417 and 0.740 ns
   * - ``clk_ahb``
     - ``fast_1p32V_m40C``
     - 0.485 ns
     - 0.295 and 0.508 ns

The figures come from run 49: the means from the header of the hand-off SDC, and
the insertions from the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
hand-off Liberty, which ``make handoff`` also prints in its model check. The earliest ``clk_core``
pins are the bank SRAMs' clocks, tapped 0.8 ns ahead of their neighbours.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the top's own registers. In the hand-off
SDC each budget refers to the register clock pin nearest that mean at every corner
(``-reference_pin``), so a timer reads the right arrival at any corner. The chip must deliver an
input no later than the budget after that arrival, and may use an output from the budget after it.
Minimum delays are 0 on every port, so the chip owns its own hold margin at the block's pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - fill port
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
   * - vector port
     - ``clk_core``
     - 3.9 ns
     - 3.9 ns
   * - ``bmode_in``, ``bmode_out``
     - ``clk_core``
     - 4.3 ns
     - 4.3 ns
   * - AHB-Lite, ``rst_ahb_n``
     - ``clk_ahb``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk_core``
     - 3.9 ns, 20 ns in shift
     - 3.9 ns, 20 ns in shift
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_ahb``
     - 4.5 ns, 20 ns in shift
     - 4.5 ns, 20 ns in shift

``rst_core_n`` is bounded to 8.68 ns from the port by ``set_max_delay`` and has no hold check. The
block is timed with a ``sg13g2_buf_2`` driving every input and 20 fF on every output, 0.26 ns of
setup and 0.05 ns of hold uncertainty, and derates of 0.95 and 1.05 on cells and nets.

The hand-off SDC stands alone. It needs a timer, the kit's Liberty, the aged Liberty, the slice's
Liberty and the block's netlist, and ``make handoff`` reads each mode in a fresh session with only
these and fails on any name that matches nothing and on any unconstrained endpoint. Its first lines
name the files and the run that wrote it.

Timing model
~~~~~~~~~~~~

The models are written by ``write_timing_model`` from the routed top with its parasitics, without the
input drivers, so that the clock port's driver is not counted into every arc. Each has setup and hold
arcs at every timed input, one clock-to-output arc at every output, and the two clocks' insertion.
The B-mode pass-through shows as setup and hold at ``bmode_in`` and clock-to-output at
``bmode_out`` on ``clk_core``, and the AHB ports have their arcs on ``clk_ahb`` only.

``write_timing_model`` times the block without its derates, and a derate does not act on a check
arc. Each setup and hold arc is therefore moved by the difference that the block's 5% cell and net
derates (early 0.95, late 1.05) make to its input's slack, so the check arcs carry the derated clock
insertion and input paths at every corner. The chip derates the model as it derates its own cells,
with ``set_timing_derate -cell_delay`` and ``-net_delay``, which act on the clock-to-output and
input-to-output arcs and leave the check arcs as they are. The chip should not add a
``-cell_check`` derate for the block. The slice's views are written the same way.

The model check times every data port twice at each corner, once through the model and once through
the routed netlist with its parasitics, with 0 ns port delays and both sides under the 5% derates,
and compares the worst slack port by port within 10 ps. These properties of the models matter for the
chip:

* The delay arcs carry no derate, and the chip's derates apply to them as they would to the block's
  cells. The check arcs carry the block's derates, as above.
* Each output has only its latest arc, so the model cannot show how early an output changes, and
  hold at the chip's side of an output read from the model is optimistic, by several ns on the AHB
  read data, whose earliest and latest paths differ most. Hold of paths from the block's outputs must
  therefore be judged on the block's netlist and SPEF. The model check prints this difference for
  every port group and does not judge it.
* The model's ``clk_core`` insertion can come out with its minimum above its maximum, because the
  two are taken over different sinks. The chip's tree should be balanced against the mean arrival
  in the SDC header, and the model check notes the case when it occurs.
* ``scan_en`` and ``test_mode`` have no arcs in the models, which are written in ``func`` mode.

Supplies
--------

The supply pins are the TopMetal2 straps, ``VDD`` and ``VSS`` in turn, running east-west over the
whole die. Each strap is 12 um wide and the pitch of one net's straps is 45.36 um. The block's own
grid continues down from them on TopMetal1, Metal5 and Metal1, and the slices' TopMetal1 grids are
joined from TopMetal2.

The drop figures assume that every strap is fed at both ends, at x = 2.50 um and x = 3275.90 um on
its centre line. ``VDD`` straps lie at y = 44.02 + 45.36 k um and ``VSS`` straps at
y = 21.34 + 45.36 k um, for k = 0 to 45, and sign-off uses exactly these points as the power sources.
The chip must join every strap at both ends, or strap over the block's TopMetal2 to the same effect.

.. list-table::
   :header-rows: 1

   * - static drop
     - budget
     - figure
     - source
   * - top, ``VDD``
     - 2.5%
     - 0.175% (2.10 mV)
     - run 49, sign-off
   * - top, ``VSS``
     - 2.5%
     - 0.185% (2.22 mV)
     - run 49, sign-off
   * - slice, ``VDD`` and ``VSS``
     - 0.5%
     - 0.060% (0.72 mV) and 0.060% (0.72 mV)
     - run 49, sign-off
   * - top and slice together
     - 3% (36 mV)
     - 2.82 mV on ``VDD``, 2.94 mV on ``VSS``
     - run 49, ``make ir-total``

Routing over the block
----------------------

Metal1 to TopMetal1 are blocked over the whole die except the signal pins themselves, so the chip's
router reaches each pin from outside the die and from nowhere else. On TopMetal2 the chip may route
in the space beside the straps, which the abstract leaves open. Nothing may touch the straps except
the chip's own supply connection.

B-mode pass-through
-------------------

``bmode_in`` is registered beside the west pins and again beside the east pins, and ``bmode_out``
comes from the second register, so ``bmode_out`` in cycle ``n`` is ``bmode_in`` of cycle ``n - 2``.
The wires between the two stages cross the bank field on Metal5 with repeaters only in the gaps
between bank columns. Neither stage has a reset, so the stream runs through a reset of the block.

Scan
----

Every flip-flop is a scan flip-flop on one of twelve chains. Shift runs with ``scan_en`` and
``test_mode`` at 1 and both clocks at 50 ns (20 MHz). No chain mixes clocks, the SRAMs are disabled
and every clock gate is open while ``scan_en`` is 1, and ``rst_core_n`` reaches every core flop
directly while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops (run 24)
   * - slice ``s`` chain 0, for ``s`` = 0 to 3
     - ``scan_in[2s]``, ``scan_out[2s]``
     - ``clk_core``
     - 1,386
   * - slice ``s`` chain 1
     - ``scan_in[2s+1]``, ``scan_out[2s+1]``
     - ``clk_core``
     - 1,387
   * - top core chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_core``
     - 751
   * - top core chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_core``
     - 750
   * - top core chain 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_core``
     - 754
   * - AHB chain 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_ahb``
     - 392

The chains are stitched after placement, so their lengths in the routed netlist come from the
release build's chain reports, and the lengths above are those of run 24's placed levels.

Registers
---------

The AHB-Lite slave decodes a 4 KB window. Its registers, their reset values and the configuration
update handshake are given in the document Ortler-VFE interface, sections AHB-Lite slave and
Configuration update. The chip's address map must give the block a 4 KB aligned window, because
``ahb_haddr[11:0]`` is decoded in full.

Known misses
------------

The slice is signed off. The top is not: in release 1.4 (run 49), as in releases 1.1 to 1.3, its
sign-off is SIGNOFF OPEN, and the following are open:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - die area
     - 6.94 mm2 (since release 1.2; 7.53 mm2 in release 1.1) against 6.5 mm2
     - run 25, run 33, run 42, run 49
   * - own-logic utilization
     - 22.8% of the free rows against 50% (19.3% in release 1.1)
     - run 24, run 49
   * - spare groups' reach
     - 593 um from a row point of the south strip to its nearest group, against 500 um
     - run 49
   * - output hold in the timing models
     - optimistic, see Timing model
     - model check
   * - antennas, with diffusion counted only where it is joined
     - cumulative ratios of 200.9 (two gates) and 200.1 (six gates) against 200; the kit's deck and
       sign-off pass them
     - run 49

Setup (+0.271 ns) and hold (+0.028 ns at fast) are met at every corner and mode, every electrical
and clock check passes, DRC and LVS of the top are clean, flat timing with the slices' netlists meets
every endpoint, and every clock trunk of both levels runs on Metal4 and Metal5 at double width and
spacing (run 49). Two margins are thin: the port skew of ``clk_core`` is 0.461 ns against 0.5 ns at
the slow corner, and flat hold at the fast corner meets the result-tag crossings from the slices by
6 ps at the least. The clock network's worst pin has 0.550 ns of transition at the aged slow corner,
against 0.6 ns (``make clock-transition-top``, run 49).

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - source
   * - die size, pin edges and layers
     - ``vfe_top.lef``, checked against the routed DEF
   * - mean clock arrivals
     - header of ``vfe_top_func.sdc`` and ``vfe_top_shift.sdc``
   * - clock insertion of the model
     - ``vfe_top_<corner>.lib``
   * - clock arrivals after the tree
     - the top's clock latency report after the tree, run 24
   * - port budgets, uncertainty, derates
     - the document Timing constraints, section Top budgets
   * - strap widths, pitch and feed points
     - the top's floorplan script and sign-off configuration
   * - drop estimates
     - the top's drop estimate after the tree, run 24
   * - chain lengths
     - the chain reports of both placed levels, run 24
   * - known misses
     - the run record of run 24
