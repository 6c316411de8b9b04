Timing constraints
==================

Ortler-VFE is timed at two levels, ``vfe_slice`` and ``vfe_top``, each in two modes. The top times
the slice by its Liberty views, so the slice's port budgets stand for the top's paths to and from its
pins. Every budget counts from the mean arrival of its clock at the level's own registers, which the
constraints find with ``at_mean_arrival`` once the clock tree is built. Before that the clocks are
ideal and the budgets count from the clock edge.

Each level has ``func.sdc`` and ``shift.sdc`` under ``constraints/<level>/``. Both create the clocks,
set the mode pins and then source ``interfaces.sdc``, which holds everything that the modes share.
The flow reads the same files again between clock tree synthesis and timing repair, after setting
``clock_tree_built`` to 1. The register that a budget refers to is chosen while the SDC is read, so a
session that should agree with sign-off reads its parasitics first, as the routed-database ECO and
the flat timing do. Chosen on unloaded wires, the reference can sit 0.07 ns away from sign-off's
(run 32). The slice's timing views for the top are written without the input
drivers, because ``write_timing_model`` would otherwise fold the clock port's driver into every arc.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_ahb`` (top only)
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 8.68 ns
     - 10 ns, asynchronous
     - 0
     - 0
   * - ``shift``
     - 50 ns
     - 50 ns, asynchronous
     - 1
     - 1

The mode pins are held by case analysis. Because the scan flip-flops' data and scan inputs keep their
setup and hold arcs whatever ``scan_en`` is, functional paths are still timed in shift mode and scan
paths in functional mode.

Common settings
---------------

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - clock uncertainty
     - 0.26 ns setup, 0.05 ns hold, before and after the tree
   * - on-chip variation
     - derates of 0.95 early and 1.05 late, on cells and on nets
   * - maximum transition
     - 1.2 ns on data, 0.6 ns on clock paths
   * - maximum fanout
     - 8, which the Liberty sets too and which binds clock nets
   * - input drivers
     - ``sg13g2_buf_2`` on every input, clocks included
   * - output loads
     - 20 fF on every output

Note that OpenSTA applies the 0.6 ns clock limit neither to ideal clocks nor to propagated ones, where
it checks clock pins against the 1.2 ns data limit, and so does sign-off's electrical check. The
clock limit is measured instead by ``make clock-transition-slice`` and ``make clock-transition-top``
(``scripts/check_clock_transition.tcl``). They time each routed level at the aged slow corner with
its extracted parasitics and fail on any pin of the clock network over 0.6 ns. That covers the clock
ports, trunks, taps, the slice spine, clock gates, the SRAMs' and slices' clock pins and the register
clock pins.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - use
     - RC
     - libraries
   * - ``slow_1p08V_125C_aged``
     - setup
     - maximum
     - the kit's slow libraries of the cells and of both SRAMs, aged
   * - ``typ_1p20V_25C``
     - power
     - nominal
     - the kit's typical libraries
   * - ``fast_1p32V_m40C``
     - hold
     - minimum
     - the kit's fast cell library, and the SRAMs' fast libraries at 1.32 V and -55 C

The aged libraries model 15 years of operation. ``scripts/longlife_setup.py`` writes them into
``build/longlife/`` with every ``cell_rise``, ``cell_fall``, ``rise_transition`` and
``fall_transition`` value multiplied by 1.08 and every other line as the kit has it. Setup, hold,
recovery, removal and pulse-width tables are not scaled. Each library is renamed with the suffix
``_aged``, and ``scripts/check_longlife.py`` compares the files with the kit's value by value. The
kit ships the SRAMs' fast Liberty only at 1.32 V and -55 C, so the fast corner uses that view for
both SRAMs.

Each corner loads one view of every cell. The sign-off configurations name each SRAM's view at every
corner under the SRAM's macro entry, because a kit macro given by its name alone also brings the
kit's view of the un-aged slow corner, beside the aged one. ``make check-corner-libs`` reads the
configurations of both levels and fails on a macro with no view at a corner and on a cell that two
files of one corner define. The sign-off command here reports neither.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - input
     - output
   * - ``fill_data``, ``fill_valid``, ``fill_last``, ``fill_ready``
     - ``clk_core``
     - north
     - 3.5 ns
     - 3.5 ns
   * - ``vec_data``, ``vec_valid``, ``vec_last``, ``vec_ready``
     - ``clk_core``
     - south
     - 3.9 ns
     - 3.9 ns
   * - ``bmode_in``, ``bmode_out``
     - ``clk_core``
     - west, east
     - 4.3 ns
     - 4.3 ns
   * - ``ahb_*``, ``rst_ahb_n``
     - ``clk_ahb``
     - south
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk_core``
     - south
     - 3.9 ns, 20 ns in shift
     - 3.9 ns, 20 ns in shift
   * - ``scan_in[11]``, ``scan_out[11]`` (AHB chain)
     - ``clk_ahb``
     - south
     - 4.5 ns, 20 ns in shift
     - 4.5 ns, 20 ns in shift

Minimum delays are 0 on every port. In shift mode the functional ports keep their budgets, because
the block's neighbours are the same logic in both modes. The scan ports carry nothing in functional
mode and take the budgets of the ports beside them, so that the chain ends are constrained without
an exception. ``rst_ahb_n`` is released synchronously by the bus and is timed as an AHB input.

Slice budgets
-------------

The slice budgets are derived from the top's paths at the aged slow corner. Each includes 0.3 ns for
the skew between the top's registers and the slice's registers. Minimum delays are 0.

.. list-table:: ``lane_data``, ``lane_valid``, ``lane_start``, ``lane_tag``: input, 6.0 ns
   :header-rows: 1

   * - part of the path
     - ns
   * - bank read register, row, channel and group multiplexers and crossbar wires, up to the slice pin
     - 5.1
   * - skew between the levels
     - 0.3
   * - growth of the crossbar path while the top closes
     - 0.6
   * - budget
     - 6.0

The lane inputs go straight into the lane input registers, so the 2.4 ns left inside the slice only
has to cover an input buffer and the wire to the register.

.. list-table:: ``res_data``, ``res_tag``, ``res_valid``: output, 4.5 ns
   :header-rows: 1

   * - part of the path
     - ns
   * - repeated wire from the slice's south edge to the collector in the south band
     - 1.6
   * - collector's 4-to-1 multiplexer, its select from the turn register
     - 1.3
   * - collector register setup
     - 0.3
   * - skew between the levels
     - 0.3
   * - margin for the top's placement
     - 1.0
   * - budget
     - 4.5

The table follows ``res_tag``, which passes the 4-to-1 multiplexer into the result register.
``res_valid`` reaches the collector's offer flags through a few gates and the same multiplexer into
the result's valid bit. ``res_data`` meets only the hold multiplexer of its slice's assembly
register, so it has the most slack of the three. All three end in collector registers, and
``res_ready`` leaves one, so the budgets keep their derivation with the byte-wide port.

.. list-table:: ``res_ready``: input, 2.5 ns
   :header-rows: 1

   * - part of the path
     - ns
   * - collector register, clock to output
     - 0.6
   * - repeated wire to the farthest slice
     - 1.6
   * - skew between the levels
     - 0.3
   * - budget
     - 2.5

.. list-table:: ``cfg_geom``, ``cfg_coh_min``, ``cfg_alias_en``: input, 3.0 ns
   :header-rows: 1

   * - part of the path
     - ns
   * - shadow register in the south band, clock to output
     - 0.6
   * - buffer tree to the four slices
     - 2.1
   * - skew between the levels
     - 0.3
   * - budget
     - 3.0

The configuration is static while the slice works, but it is timed as an ordinary single-cycle input
so that no multicycle exception is needed.

.. list-table:: ``rst_core_n``: input, 3.0 ns
   :header-rows: 1

   * - part of the path
     - ns
   * - second stage of the top's reset synchronizer, clock to output
     - 0.6
   * - reset buffer tree to the four slices
     - 2.1
   * - skew between the levels
     - 0.3
   * - budget
     - 3.0

The reset reaches the slice already synchronized, so the slice times it as a synchronous input with
recovery and removal checks at its flops. In shift mode the top bypasses its synchronizer, and the
reset is then held inactive by the tester while the chains shift.

The slice's scan ports have 20 ns in shift mode. In functional mode ``scan_in`` takes the 3.0 ns of
the configuration inputs and ``scan_out`` the 4.5 ns of the result port.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - level and mode
     - reason
   * - case analysis on ``scan_en`` and ``test_mode``
     - both levels, both modes
     - fixes the mode, 0 in ``func`` and 1 in ``shift``
   * - ``set_max_delay -ignore_clock_latency`` of 8.68 ns from ``rst_core_n``, and no hold check
     - top, both modes
     - the reset is asserted asynchronously and reaches the reset synchronizer, or every core flop
       while ``test_mode`` bypasses it
   * - case analysis 0 on each slice ``scan_out`` pin that has no timing arc in the slice's view
     - top, both modes
     - an unstitched slice ties its scan outputs low, so without the hold ``scan_out[7:0]`` would be
       unconstrained endpoints
   * - ``set_max_delay -ignore_clock_latency`` of 10 ns from ``clk_core`` to ``clk_ahb`` and of
       8.68 ns from ``clk_ahb`` to ``clk_core``, and no hold check in either direction
     - top, both modes
     - every crossing is a four-phase handshake whose request and acknowledge pass two-stage
       synchronizers and whose data is stable while the request is up

``rst_core_n`` also has an input delay of 0 against ``clk_core``. It only ties the port to a clock
for the constraint checks, and the port's bound remains the ``set_max_delay``. The hold on the
slices' scan outputs is applied pin by pin and only where the view has no arc, so it lifts itself
once the slices' views are written from stitched chains.

A bound of one receiving period keeps the handshake's data ahead of its request, which needs at
least two receiving cycles to pass the synchronizer. The crossing exceptions stay in shift mode,
because the functional crossing paths are still timed there and no chain mixes clocks.
