Ortler-VFE design review
========================

The plan was reviewed before design work in independent passes, each given only the requirements
and the plan. Each pass worked concrete cases through it and reported the faults that it could show.
A later reading of the plan and the requirements added the cases S1 to S5. The plan and the
specification were corrected for every finding. This table keeps the result, and names the test or
run that shows each fix. The change to one lane per slice after trial synthesis had a review pass of
its own, whose findings C1 to C5 follow the first table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``vec_ready`` registered behind its pin. With ready 1, 0, 1, 1 the sink receives P0, P2, P2,
       so P1 is lost and P2 repeated.
     - high
     - ``vec_ready`` drives the load enable of the vector output register.
     - bench run ``test=backpressure``: random ready and long stalls, every vector compared once
   * - R2
     - AHB responses from pin registers. The ERROR of a byte write lands on the next transfer, and a
       read right after a write returns the old value.
     - high
     - Address-phase inputs decode into the ``hreadyout`` and ``hresp`` registers, and registers load
       from ``ahb_hwdata`` at the end of the data phase.
     - bench run ``test=registers``: bad size and unaligned accesses each followed by a legal one,
       write then read back to back
   * - R3
     - A core reset at beat 300 leaves the sender mid-tile. The beat counter restarts at 0,
       ``fill_last`` lands on beat 211, and every later tile mixes two sender tiles.
     - high
     - The beat after ``fill_last`` is beat 0. A tile cut short or without ``fill_last`` is dropped,
       its regions freed unread and no reorder place used. A tile is read only when complete.
     - bench runs ``test=framing`` (early and missing ``fill_last``) and ``test=core_reset``
       (sender carries on mid-tile)
   * - R4
     - Configuration loaded at a fill tile boundary. An idle core never loads, later requests lose
       their rising edge, and in traffic up to 16 pixels of the old tile are solved with the new
       geometry.
     - high
     - On a request the scheduler opens no tile, the lanes and solvers empty, then the shadows load.
       An idle core loads at once.
     - bench run ``test=config``: updates idle and in traffic, every tile equal to the model under
       exactly one configuration
   * - R5
     - ``rst_ahb_n`` asserted while an update waits. The core then loads the register defaults, or a
       mix if the clear races the load.
     - high
     - The transfer register has no reset and holds the requested configuration until the
       acknowledge returns. After an AHB reset no request is raised until the core is idle.
     - bench run ``test=ahb_reset_update``: AHB reset between the update request and the load
   * - R6
     - A two-stage synchronizer on ``rst_ahb_n``. A write in the first cycle after release completes
       with OKAY while the slave is still in reset, and is lost.
     - high
     - ``rst_ahb_n`` is the bus's synchronously released HRESETn, used directly and timed with the
       AHB budget.
     - bench run ``test=ahb_reset``: write in the first ``clk_ahb`` cycle after release, read back
   * - R7
     - After a core reset ``fill_ready`` was to rise in 3 cycles, yet the shadows had to load first
       and nothing requested the load. Either a deadlock or beats taken with default shadows.
     - high
     - The core raises its own load request after reset, and ``fill_ready`` rises after the
       acknowledge, within 40 core cycles.
     - bench run ``test=core_reset``: beat offered in the first cycle after release, bound checked
   * - R8
     - Lanes budgeted at 3,000 cells. Four 12 x 12 products and two squares map to about 5,000
       cells, so the slice may be 20,000 cells and the slice row wider than the bank field.
     - medium
     - Slice estimate 16,000 to 20,000 cells. The column gaps are sized at the first layout so that
       the bank field matches the slice row, and they hold logic.
     - first synthesis cell count, floorplan report of both widths
   * - R9
     - Own logic at 50%. Summed at their minimum the placeable bands give at most 48%, and about 40%
       with crossbar wires in a band.
     - medium
     - Crossbar east-west wires run over row 3 on Metal5, every band is sized to its content and the
       halos are stated. If 50% is out of reach at 3:2 the figures return to review before RTL
       freeze.
     - floorplan check on the placed top
   * - R10
     - The result word filled 62 of 64 bits, leaving constant outputs. Coherence with the 16/15
       scale can exceed 1.
     - medium
     - Coherence has 12 bits with one integer bit and saturates, so all 64 bits are used.
     - bench vectors with coherence above 1; structure check of the netlists
   * - R11
     - The pass-through stages were cleared by a core reset, which put zeros on ``bmode_out`` and
       dropped words while this block alone was reset.
     - medium
     - The two stages have no reset.
     - bench run ``test=core_reset``: B-mode words continue, two cycles late, through the reset
   * - R12
     - The SRAM read path has about 0.6 ns of margin at the aged corner, not 0.98 ns, and the bank
       inputs need 0.4 ns of hold at fast and 0.9 ns at slow.
     - note
     - Read registers at the pins, banks clocked early in the tree, one delay cell per bank input
       budgeted.
     - placed timing of the top at the aged slow corner; routed timing at slow and fast
   * - S1
     - Alias hypotheses as a common wrap count. Adding 2 pi to all four phases only moves ``vz`` by
       2 pi / ``cz``, so the three fits have equal residuals and a partly wrapped pixel is never
       corrected. With phases 2.9, 3.1, -2.98, -2.78 every fit gives ``vx`` = -11.6.
     - high
     - Hypothesis +1 adds 2 pi to negative phases only and -1 subtracts it from positive phases
       only. A hypothesis that moves all four phases or none is skipped, and ties keep 0.
     - slice unit test on that case; bench vectors of the alias configuration C, in range and
       saturated
   * - S2
     - After an AHB reset the AHB side cannot tell whether the core is still loading. Taking a low
       acknowledge as idle lets a new request overwrite the transfer register during a load, and
       waiting for a fall hangs when nothing was pending.
     - high
     - The request resets low. The core shows a busy level from detection until its acknowledge
       falls. After an AHB reset no request is raised for eight cycles and until busy is low. A
       request that the core had not seen is cancelled.
     - bench run ``test=ahb_reset_update``: AHB reset during an update, then a new update
   * - S3
     - A second update request during a running update had no defined outcome. The registers read
       configuration B while the core runs on A, with no error.
     - high
     - One request made during a handshake is queued and copies the registers when the handshake
       ends. ``CTRL`` shows busy and queued.
     - bench run ``test=config``: second request in flight, the last configuration takes effect
   * - S4
     - A core reset loaded the current registers, which software may have half written, so pixels
       were solved with two words of one geometry and two of another.
     - high
     - The load after a core reset uses the transfer register as last committed by software, or the
       reset values if there has been no update since the AHB reset.
     - bench run ``test=half_written``: core reset with two geometry words written
   * - S5
     - Write-one-to-clear of the sticky errors had no path to the core. A cleared error came back
       with the next snapshot, or a one-cycle core event could fall between two AHB edges.
     - medium
     - The sticky bits live on ``clk_ahb``. Each event is held in the core until its own handshake
       has delivered it, and a new event wins over a clear in the same cycle.
     - bench runs ``test=parity`` and ``test=framing``: clear, update, the bit stays clear. An
       event in the same cycle as its clear cannot be timed from the ports and is not tested.

Change to one lane per slice
----------------------------

The pass was given the requirements and the changed plan. It found the new schedule sound: four
distinct banks are read per cycle at one shared address, a region is freed only after its second
slot, and the writer stays ahead of the reader.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Dropping a lane alone leaves the slice near 22,600 cells and 850 um, the slice row 3,520 um
       wide, and the top's own logic at about 15% of the free area against 50%. The same sum with
       slices of 750 um gives about 46%.
     - high
     - The solver is rebuilt on the 64-cycle grid with one multiplier, one accumulator and one
       normalizer shared in time, aiming at the stated 16,000 cells. Where the slice stays above
       that, the best outline and its figures are stated and the misses listed. No logic is added to
       raise a utilization.
     - cell counts at the first synthesis of the new RTL (specification, "Sizes and margins"):
       19,107 cells, 15,821 area-mapped; outline from the floorplan check on the placed top (run 24):
       1.56:1, own logic at 19.3%, both still listed as misses
   * - C2
     - The IR split moved 0.5 points to the top, but the measured drops (3.9% top, 0.07% slice) sum
       above 3% whatever the split, and a narrower die alone gives about 2.9% at the top.
     - high
     - The one-lane die is 3,430 um wide, so every TopMetal2 strap is 17% shorter and feeds smaller
       slices. A wider crossbar strip for the clock root and a grid kept closer to the macros were
       tried and not kept, because they cost timing and global-route convergence (run 24).
     - static drop of the top at the new outline: 1.83% VDD and 2.10% VSS after the tree on
       sign-off's feed points (run 24); the sum of both levels' drops waits for the routed layouts
   * - C3
     - One rotator is busy 64 of 64 cycles, so giving the CORDIC add its own cycle doubles an angle
       to 32 cycles and the angle unit falls 64 cycles behind per pixel.
     - medium
     - The rotator interleaves two angles through two stages, or keeps one iteration per cycle with
       the next operand loaded on the edge that stores the last result. Its add closes in one cycle
       at the aged slow corner.
     - bench run ``test=workload`` at 16 cycles per vector; slice setup at global route, +0.023 ns
       (run 24)
   * - C4
     - "Opens no new tile" with 16 slots a tile means a drain of up to 1,024 cycles plus latency, not
       two slots. Stopping between slots instead would solve one tile under two configurations.
     - medium
     - The open tile finishes under the old configuration. The drain is bounded by 16 slots, the
       read path, the solver's latency and the handshake, and every tile is solved under one
       configuration.
     - bench run ``test=config`` with an update at the first slot of a tile, every vector checked
       against the model
   * - C5
     - A window that starts and ends on single vectors can read 16.001 cycles per vector from a
       one-cycle collector wait, and a register write inside it adds 64 cycles.
     - low
     - The figure is taken between the ends of whole steady-state tiles, with no register write in
       the window.
     - bench run ``test=workload`` printing ``FIGURE cycles_per_vector``

Review of the run-24 layouts
----------------------------

The layouts of run 24 were read for the causes of their misses before routing. The findings and what
settled them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The top's setup miss at ``u_cfg.tiles_count[31:29]``, a 32-bit increment, appears only after
       the tree (+0.009 ns placed, -0.370 ns after it), so a register group on a skewed branch was
       suspected.
     - medium
     - Launch and capture come down the same trunk and differ by 0.02 ns once the common path is
       credited. The cause is the counter's ripple carry, fourteen gates spread over 615 um of the
       south strip, 7.3 ns placed and 8.4 ns on the global route's wires. The top bytes of both status
       counters are clocked 0.6 ns late from their leaf, because they launch only into their own carry
       and the AHB snapshot, with 2.6 to 6.8 ns to spare. No timing exception. Once the global route
       read the upper layers' extracted capacitance, the routed counters kept 0.98 ns or more with
       0.35 ns of skew (run 30), and the skew put a scan-chain head past sign-off's port skew, so it
       was taken out after release 1.0.
     - global route of the top: +0.007 ns with no failing endpoint (run 26); routed top (runs 27, 30)
   * - D2
     - The slice's clock latency of 2.53 ns sets the top's register tree 2.5 ns late, and the 5%
       derate on the unshared clock paths costs about 0.25 ns on every crossing.
     - medium
     - The 2.53 ns came from the view written at the slice's global route. The routed slice's view
       gives 1.29 to 1.69 ns, and the top's tree is built against it. The slice's tree stands as
       built (specification, Clock tree), because a shorter one needs fewer clock gates, which the RTL
       fixes, and the derate costs about 0.08 ns on a crossing. The top drives the four slice clock
       pins by a balanced spine of its own, since the tree builder's nets to them crossed the slice
       row and gave 0.79 and 0.93 ns of transition at two pins (run 28).
     - routed slice's views (run 27); slice clock pins at 0.061 ns (run 28, f743cfe)
   * - D3
     - Run 21's top drop of 3.92% came from rail vias that pdngen dropped beside the macros' 10 um
       grid halo, leaving the outer rails of two strips 5 vias over 4.09 mm.
     - high
     - The macro grids keep 7.5 um off the macros north and south, and every rail keeps a via at
       every strap. ``make check-rail-vias-top`` fails on any Metal1 rail with more than 45 um
       without a via, and its planted fault (the 10 um halo of run 21) fails it on 3 rails.
     - drop estimate after the tree 0.26% and 0.25% (run 26); top sign-off (run 27)
   * - D4
     - Over the bank field only Metal5 and TopMetal1 are free, so a trunk that crosses a bank row must
       run east-west on Metal5 and a north-south trunk in a column gap or a channel on Metal4.
     - medium
     - The global route's clock layer range is no hard limit once the rows along the slices fill, and
       the detailed router gives trunks lower-layer jogs and runs in both levels even on clean guides.
       Holding the clock cells in place and routing the trunks ahead of the signals were tried (runs
       26 and 27) and took some faults back, but not all. The routing stage now routes the trunks
       alone and holds them as special wires while the signals are routed (run 29), with the pins of
       the slices and SRAMs covered during the trunk route (run 30). A trunk that the global route
       still takes onto TopMetal1 over a bank is routed globally again alone with Metal5 as the highest
       layer, and the trunk route keeps to Metal4 and Metal5 (run 32).
     - ``make check-trunks-slice`` and ``make check-trunks-top``: 0 faults on both routed databases
       of the release builds (runs 30 and 32); 1 fault on the top of run 31
   * - D5
     - A bank's ``A_DIN`` at 1.17 ns against 0.595 ns and order RAM 0's ``A_CLK`` at 1.09 ns.
     - medium
     - The bank input's driver sits in the single row between bank rows 1 and 2, which faces no bank
       pin, and the order RAM's clock tap fed 1 mm of unbuffered clock wire. Blocking that row did not
       route, so the routed-database ECO buffers every SRAM input that the extraction finds over its
       limit (78e948c). Every tap buffer now stands beside its SRAM clock pin, and the long wire to it
       runs as a trunk, which the routing stage holds on Metal4 and Metal5 (runs 28 and 29).
     - top sign-off, electrical check (runs 27, 28 and 30)
   * - D6
     - Hold at the order RAM and bank inputs follows from clocking the SRAMs 0.8 ns early.
     - low
     - 1,716 hold cells against the plan's 850, 412 of them on SRAM pins and 329 of those within 50 um
       of the pin. The setup left at the SRAM inputs is at least 3.44 ns at the slow corner, so the
       hold cells cost nothing there.
     - top global route (run 26) and sign-off (run 27)
   * - D7
     - The top's sign-off and the hand-off use the slice's Liberty, which must be written without the
       clock port's driving cell and one corner a session.
     - medium
     - ``flow/stages/views.tcl`` writes each corner in a session of its own with the input drivers
       dropped, from the routed slice with its per-corner SPEF. On the routed top the worst crossing
       into a slice reads -0.247 ns through the slice's Liberty and -0.225 ns in flat timing with the
       slice's netlist and SPEF, so the view is 22 ps pessimistic there. The hand-off's own check
       compares the top's models with the flat timing of the same paths at their corner.
     - ``make views-slice``, ``make flat-timing`` (run 27); ``make handoff`` (``check_timing_model.py``)

Review of the area recovery after release 1.1
---------------------------------------------

The plan to bring the top to its die-area goal by a smaller slice and fewer wires in the south strip
had a review pass of its own, given the requirements, the plan and the release records. The slice
edge is s and the height cut from the south strip h, both in um.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - A height cut at an unchanged width leaves the aspect range. With s = 804 and h = 110 the die
       is 3,429.6 x 2,086.2 um, 1.64:1, and with s = 784 it is still 1.62:1.
     - high
     - The cut is bounded by the slice, h at most 1,257.5 - 1.5 s, so that the die stays at 1.6:1
       or less (``scripts/outline_study.py``).
     - aspect ratio of the placed top in ``make check-top``; not reached, because the attempt stopped
       at the first gate (run 36)
   * - A2
     - A gate at 7.15 mm2 would let outlines through that still end SIGNOFF OPEN, while a rebuild
       puts the release's margins at risk (crossing +0.048 ns, top +0.078 ns, slice hold +0.018 ns).
     - high
     - Two gates. The placed slice must reach s at most 752 with h = 128, or s at most 727 with
       h = 36, with setup within 5% of the period. The top must then reach 6,500,000 um2 at 1.6:1 or
       less at placement and global route, with no overflow. Closure starts only after both, and
       otherwise release 1.1 stands.
     - gate 1: placed slice area, edge and setup, missed at 317,883 um2 and 764 um (run 36); gate 2
       was not run
   * - A3
     - The mapping lever counted the whole difference between delay and area mapping, about a tenth
       of the slice, but most of the extra cells sit in the cones that need the delay mapping. Flop
       sharing adds select logic, and configuration copies in the slice would add 139 flops.
     - medium
     - The mapping lever is put at 3 to 5% and measured by placing a slice so mapped. Flop sharing
       is counted net of its select logic, and configuration copies go in the top's rows.
     - placed area of each slice variant with ``make area-slice``; area mapping gave 0.8% (run 36)
   * - A4
     - Opening the slice's TopMetal1 between its straps lets the top route where a filled slice
       would hold TopMetal1 fill, and a free TopMetal1 track draws the top's trunks off Metal4 and
       Metal5, as in run 31.
     - medium
     - The block draws no metal fill and its limits name no density deck, so the chip's fill goes
       round the top's wires. The trunks' global route keeps Metal5 as their highest layer.
     - DRC of both levels at sign-off and ``make check-trunks-top`` on the routed top; not reached,
       because the attempt stopped at the first gate (run 36)

Review of release 1.2
---------------------

The plan for release 1.2 (the recovered slice in a smaller top, with spare cells, decap and shared tie
cells) had a review pass of its own, given the requirements, the plan, the release records and the
attempt's commits. It found the one-entry result buffer's take bound sound, since the collector raises
``res_ready`` in cycles 8 to 11 of every offer and never waits, and it found spare flops with tied
data and scan enable free of scan, crossing and hold conflicts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - Decap cells are spacers in the kit's LEF, and the antenna loop and the routed ECO call
       ``remove_fillers`` and fill again with plain fill only. The top's routed ECO runs a round in
       every build (43 hold buffers in run 33), so every top would end without decap, unreported.
       Locking the decap instead leaves no free sites for those buffers.
     - high
     - The decap becomes a plain core cell in the database once inserted, every later round removes
       only the kit's ``sg13g2_fill_*`` cells, and every other 20 um window of each row keeps its free
       sites as plain fill. Each level reports its decap at insertion and in the final database.
     - decap count and area at insertion and in the final database of both levels, and DRC at sign-off
       (run 42, release 1.2: slice 7,138 cells at insertion and 7,064 in the final database; top 37,555
       and 35,483, after the antenna rounds cleared room for diodes)
   * - B2
     - The byte-wide port takes the result wires out of the south strip, but its busiest cut keeps
       about 447 nets (136 of configuration, 311 mostly order RAM read data, run 36), which need
       about 125 um of strip. The 111 um cut behind the quoted 6.68 mm2 leaves a 55 um strip.
     - medium
     - The release is quoted at about 6.96 mm2, with a cut of about 40 um at 1.55:1. A configuration
       copy beside each slice and the vector output moved beside the order RAMs would change the
       interface's core-reset and drain bounds, and are not part of this release.
     - global route of the top with a 124.74 um strip, no overflow (run 37); ``make strip-wires-top``
       on the routed top, busiest cut 369 nets in a 123.85 um strip, against 449 in release 1.1 (run 38),
       and 365 nets (run 40, whose placement release 1.2 keeps)
   * - B3
     - A 150 um spare grid at the top gives about 135 groups (about 21,000 um2, some 7% of its own
       cells), while 1% of the cell area gives about 19. Counted in the utilization, the grid adds
       about 1.4 points to a listed miss.
     - low
     - The slice has 25 groups on a 5 x 5 grid (about 150 um apart). The top has 25 groups, by count,
       in its bands of own logic. Utilization is reported with and without spares.
     - ``make check-final-slice`` and ``make check-final-top`` (run 42, release 1.2): 25 whole groups
       each, every row point of the slice within 158 um; at the top 592 um against 500 um, a listed
       miss; utilization with and without spares in ``make check-top`` (run 40, whose placement release
       1.2 keeps: 22.8% and 22.5%)


Review of release 1.3
---------------------

The plan for release 1.3 (a metal-only ECO on release 1.2 that answers writes to the read-only
registers with ERROR, raises ``ID`` to revision 0x02 and repairs the two nets of the strict antenna
check) had a review pass of its own, given the requirements, the plan, the release 1.2 records, the
register file's RTL, the testbench and the spare groups. It found the address-phase decode sound: ORed
into the illegal-transfer term, it gives the two-cycle ERROR back to back with legal transfers and in
the first cycle after the AHB reset, because the taken transfer already includes ``ahb_hready``, and
it needs no flop. It also found the jumper rule consistent with the strict deck, and the ECO's limits
file equal to the top's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The testbench's ``MAGIC`` is both the expected ``ID`` and the header of the locked configuration
       file. Set to 0x56464502, every run stops on the header check. Left alone, every ``ID`` read
       fails.
     - high
     - The patched testbench takes a constant of its own for the expected ``ID`` and keeps ``MAGIC`` as
       the header. The case files are unchanged.
     - every run of the patched testbench, in sign-off (``bench`` 16 of 16, ``gatesim`` 24 of 24) and
       in CI; on release 1.2's RTL every run fails on the ``ID`` read in the first cycle after the AHB
       reset
   * - E2
     - ``ID`` enters ``ahb_hrdata`` in the AND-OR after the read-select registers, in no register's
       input cone. Mapping only register cones leaves ``ID`` at 0x56464501, and ``equiv`` and ``rtl``
       fail on ``ahb_hrdata[1:0]``.
     - high
     - The difference is taken in the cones of the changed registers and of the changed outputs. Bit 0
       loses the ``ID`` term (a21oi ``_06429_`` input B1 tied low) and bit 1 gains it (spare
       multiplexer on input C of its NAND4).
     - ``make`` of ``build/eco1/vfe_top/reports/register_file_difference.txt``, and ``equiv`` and ``rtl``
       in the ECO's sign-off
   * - E3
     - The term added to ``ahb_hrdata[1]`` sits on the AHB port's tightest kind of path. A hop out to
       a single-strength gate and back adds about 0.7 to 1.2 ns at the aged corner.
     - high
     - Release 1.2's slack was read on each input before mapping: 1.97 ns at the port and 3.47 ns on
       input C of the last NAND4, where the term goes through the nearest group.
     - ``make eco-paths`` (input C 2.84 ns after the ECO) and ``slack`` in the ECO's sign-off
   * - E4
     - The group's buffer and inverters sit at the far end of the hops, so drivers sized for one flop
       drive the long wires. A ``nor2_1`` or ``a21oi_1`` reaches 1.2 ns of slew at about 85 fF.
     - medium
     - Group 23 is the nearest, with hops of 142 to 318 um. Bringing the NOR4's output to it gave
       1.203 ns of slew (run 46), so the decode enters the NOR4 at its input D instead, and every hop
       is driven by an inverter, a buffer, a NOR2 or an AOI21.
     - ``make eco-paths`` (largest slew 0.80 ns) and ``electrical`` in the ECO's sign-off
   * - E5
     - With the specification change only in a patch under ``build/``, the committed specification
       would promise OKAY where release 1.3 answers ERROR, and the ECO's targets would exist only in
       the build.
     - medium
     - The specification on main describes release 1.3's registers and responses, says what release
       1.2 did, and gives the ECO's targets. Only the RTL and testbench change is in ``eco/``.
     - the interface's register table and AHB-Lite section, and the plan's section on release 1.3,
       against the run record of the release
