Ortler-VFE specification
========================

Ortler-VFE estimates a two-dimensional flow velocity for every pixel of a tile. It takes
clutter-filtered IQ ensembles from the chip's corner-turn memory (64 pixels, 4 plane-wave angles,
16 firings, 12-bit I and Q), stores two tiles in sixteen banks, computes the lag-one autocorrelation
and the power of each pixel and angle in four correlator lanes, one in each slice, and turns the
four angles' phases into a lateral and an axial velocity in four solvers. Results leave in pixel
order on a 64-bit vector port, one vector every 16 core cycles when the fill port is kept full. The block is built on
IHP SG13G2 and signs off at end of life, with the slow library aged by 8%.

What is seen at the ports and registers is specified in the document Ortler-VFE interface. This
document describes how the block is built: its levels, clocks, pipeline, arithmetic, floorplan and
the derivation of its main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - slice
     - ``vfe_slice``
     - one correlator lane, an angle unit, a solver and a one-entry result buffer; placed four times
   * - top
     - ``vfe_top``
     - 16 banks, 2 reorder buffers, the four slices, fill writer, bank channels C1 and C2,
       scheduler, crossbar, collector, reorder control, vector output, AHB-Lite registers, core
       configuration, B-mode pass-through, reset synchronizer

The number of lanes in a slice is ``LANES_PER_SLICE`` in ``vfe_pkg``. The first plan had two, and
the block now has one, because trial synthesis put the two-lane slice at twice its stated size (see
Sizes and margins). It lives in the package because the top instantiates the slice without parameter
overrides. The scheduler, the crossbar and the slice are written for one lane.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk_core``
     - 8.68 ns (115.2 MHz)
     - 50 ns
     - fill, banks, lanes, solvers, reorder, vector and B-mode ports
   * - ``clk_ahb``
     - 10 ns
     - 50 ns
     - AHB-Lite slave and register file

The core clock is twice the front end's 57.6 MHz sample clock. No port is on the sample clock, and
the fill port delivers at most one beat per core cycle. The AHB clock is the 100 MHz fabric clock and
is asynchronous to the core clock.

``rst_core_n`` is asserted asynchronously and released through the two-stage synchronizer
``vfe_reset_sync``, which drives the reset of every core flop, the slices' included. In test mode the
synchronizer is bypassed so that the reset port controls every flop while shifting. ``rst_ahb_n`` is
used directly on the AHB flops. The bus releases it synchronously to ``clk_ahb``, and its release is
timed with the AHB port budget. A synchronizer on it would let the first transfer after release
reach a slave that is still in reset.

Every crossing between the two clocks is one of five four-phase handshakes, each with ``vfe_sync``
on the receiving side of its request and acknowledge:

.. list-table::
   :header-rows: 1

   * - handshake
     - request
     - data held while it is up
   * - configuration update
     - AHB to core
     - transfer register (configuration), from the AHB side
   * - status return
     - acknowledge of the update
     - snapshot of ``TILES`` and ``PARITY_COUNT``, from the core side
   * - core load request
     - core to AHB, a level from reset release to the load
     - none
   * - parity error events
     - core to AHB
     - none, the request itself is the event
   * - framing error events
     - core to AHB
     - none, the request itself is the event

The data of each handshake is written before its request rises and is not changed until the
acknowledge has returned, so it is sampled by the receiving clock only while stable. In the timing
constraints every path between the clocks is bounded by ``set_max_delay -ignore_clock_latency`` and
has no hold check.

Data flow
---------

Fill writer
~~~~~~~~~~~

The fill writer registers ``fill_data``, ``fill_valid`` and ``fill_last`` behind the pins, counts
beats and derives the bank addresses. For beat ``b`` the pixel offset is ``j = b[8:5]``, the firing
``f = b[4:1]`` and the angle pair ``h = b[0]``. Bank ``(a, g)`` is written by sample
``4(a mod 2) + g`` of the beats with ``h = a / 2``, at address ``{tile[0], j, f}``. Every beat writes
eight distinct banks, so every bank takes at most one write every other cycle on port A. Even parity
over the 24 sample bits is made in the fill register stage and stored in bit 24. Bits 31 to 25 are
written as zero.

The writer takes ``enable`` and ``parity_inject`` from the shadows at the first beat of each tile.
Framing faults are detected at the beat that shows them, and the tile is dropped as the interface
document describes.

Banks and the region FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteen banks hold two tiles and are managed as a FIFO of 16 regions. Region
``{tile[0], j[3:1]}`` is 32 words in each bank (two pixel offsets with all firings) and is filled by
64 consecutive beats. Two hazards decide the handshake between writer and reader, because the
two-port banks do no conflict handling:

* A tile counts as written only when its last word has been presented to the banks at the channel's
  write stage, not when its last beat is accepted at the port.
* A region counts as free only when the last read of its second slot has been presented to the
  banks.

The writer may enter a region only when it is free, and ``fill_ready`` falls one beat before the
writer would have to wait. A tile is read only when all its 512 beats are written. That costs one
tile of latency and no throughput, since the next tile's regions fill while this one is read. A
dropped tile's written regions are freed unread, and the writer starts again in the same half.

Slot grid and crossbar schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler reads one pixel offset of every group in a 64-cycle slot, so a region (two offsets)
takes two slots. Slots start on a free-running 64-cycle grid. The scheduler opens a tile at a slot
boundary when a complete unread tile exists, one of the four reorder places is free and no
configuration update is pending. An open tile takes 16 consecutive slots. A slot that cannot start a
tile is skipped whole, so the lanes keep their fixed offsets and never stall inside a pixel.

In slot ``n`` of a tile (``n`` = 0 to 15), the lane of slice ``s`` processes pixel offset ``j = n``
of group ``(s + n) mod 4``, reading angles 0, 1, 2 and 3 in turn, 16 cycles each, at bank address
``{tile[0], j, f}``. So at every cycle all four slices read the same angle row at the same address,
each in a different group, and no bank is read twice in a cycle. Rows 0 and 1 are on channel C1 and
rows 2 and 3 on C2, so C1 reads in the first half of a slot and C2 in the second.

.. list-table:: Groups read in the first slots of a tile
   :header-rows: 1

   * - slot
     - offset
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - 0
     - 0
     - group 0
     - group 1
     - group 2
     - group 3
   * - 1
     - 1
     - group 1
     - group 2
     - group 3
     - group 0
   * - 2
     - 2
     - group 2
     - group 3
     - group 0
     - group 1

The crossbar is therefore a row multiplexer in each bank column and a rotation of the four columns
over the four slices, 16 to 4. The rotation is kept so that every slice processes every group in
every tile. A bank or crossbar fault then shows in all four slices' results, and a slice fault in all
four groups.

Read path
~~~~~~~~~

The read path takes four cycles from the scheduler's address register to the lane register.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 1
     - row address registered in the bank channel
     - channel C1 (rows 0 and 1) or C2 (rows 2 and 3)
   * - 2
     - bank read
     - banks
   * - 3
     - DOUT captured in the bank read register beside the pins
     - channel
   * - 4
     - row multiplexer, channel and group multiplexer, slice boundary, lane register
     - channel, crossbar strip, slice

``lane_valid``, ``lane_start``, ``lane_tag`` and the crossbar selects are pipelined alongside, so
that they leave registers in the same cycle as the data. Parity is checked at the lane input, so it
covers the banks and the crossbar wires.

Lanes
~~~~~

Each lane accumulates, per angle, ``R1 = sum over f = 1..15 of x(f) conj(x(f-1))`` (two 29-bit
signed parts) and ``R0 = sum over f = 0..15 of |x(f)|^2`` (28 bits unsigned). It forms both from
six squares per firing, in carry-save accumulators, as the section Solver arithmetic shows. It flags
the pixel when any of its 64 samples fails the parity check.

Solver
~~~~~~

The solver takes one pixel every 64 cycles. For each angle it finds the phase and magnitude of
``R1`` and the coherence ``|R1| / R0`` scaled by 16/15. It then tests the alias hypotheses, fits the
2 x 2 weighted least-squares system with the coherence as weight and the geometry coefficients from
``cfg_geom``, and keeps the hypothesis with the least weighted residual. The normal matrix does not
depend on the hypothesis, so it is inverted once per pixel. The section Solver arithmetic gives
every width and rounding.

The alias hypotheses are not a common wrap count. Adding 2 pi to all four phases only moves ``vz``
by 2 pi / ``cz`` and leaves the residual unchanged, so such hypotheses can never be told apart, and
a pixel whose phases are partly wrapped is never corrected. Hypothesis +1 therefore adds 2 pi to the
negative phases only, and hypothesis -1 subtracts 2 pi from the positive phases only. A hypothesis
that would move all four phases, or none, is skipped. Hypothesis 0 is kept on a tie.

For example, with equal weights, axial coefficients of 1, lateral coefficients -0.3, -0.1, 0.1 and
0.3, and true ``vz`` = 3.2 and ``vx`` = 1 (in radians per firing), the true phases 2.9, 3.1, 3.3 and
3.5 are measured as 2.9, 3.1, -2.98 and -2.78. Hypothesis +1 restores the last two, fits exactly and
wins.

Collector, reorder buffers and vector output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-entry result buffer in each slice holds a result until the collector takes it. A slice
hands a result over a byte at a time (see Result buffer), and the collector keeps one assembly
register for each slice that shifts in the eight bytes of an offer. Once a slice's register is full,
the collector takes the result in that slice's turn, one cycle in four, from a free-running turn
register, and writes both reorder buffers at address ``{tile[1:0], pixel}`` (buffer 0 holds bits
31:0 of the result, buffer 1 bits 63:32). The reorder buffers therefore take at most one result a
cycle. A 256-bit present map marks written entries. The output sequencer reads pixel after pixel in
order, when present, into a small skid buffer in front of the vector output register, and clears the
mark.
``vec_ready`` drives the load enable of the vector output register. At most four tiles are in the
reorder buffers. The scheduler opens a tile only when one of the four places is free, so the
collector never waits for space. The turn, ``res_ready`` and the assembly flags come from flops
alone, so a slice's ``res_valid`` never steers the 64-bit select, which is what missed setup by
0.37 ns in the first routed top with a round-robin grant. All four slices finish a pixel in the same
cycle, once every 64 cycles, so a result is offered for at most eleven cycles (eight bytes and three
cycles for the turn), well within the 64 cycles that the slice allows.

The assembly registers cost the top 272 flops (64 data bits, a three-bit beat count and a full flag
for each slice), and in return 56 result wires of each slice no longer cross the south strip.

Solver arithmetic
-----------------

A slice contains one correlator lane, one angle unit and one solver. The lane accumulates square
sums of one angle at a time and hands 2 R1 and R0 of that angle to the angle unit, which returns the
phase and the coherence of the angle into the lane's pixel register. When all four angles of a pixel
are done, the solver fits the velocities by weighted least squares, searches the alias hypotheses
and writes the result word into the result buffer. Every operation below is exact integer
arithmetic. The reference model carries out the same operations in the same
order, and the RTL must agree with it bit for bit.

Notation: ``x >> s`` is an arithmetic shift right (rounding towards minus infinity) and a negative
``s`` shifts left. ``msb(x)`` is the index of the highest set bit of a positive ``x``. ``lead(x)``
is the index of the highest bit that differs from the sign bit, and -1 for 0 and -1.
``sat_n(x)`` clamps to the n-bit two's complement range. Phases use pi = 2^15 (16 bits) at the
ports and pi = 2^17 (18 bits) inside the CORDIC.

Lanes
~~~~~

A lane input word carries the stored parity in bit 24, I in bits 23:12 and Q in bits 11:0, both
signed 12 bits. The word has even parity when the XOR of all 25 bits is 0. A sample with odd parity
is a parity error, and the pixel's parity flag is the OR over its 64 samples. Samples are used as
they are, whatever their parity.

R1 and R0 are formed from squares only. With x = I + jQ the firing f of an angle and x' the
previous firing of the same angle, taken as 0 before firing 0, a lane accumulates three square sums
over f = 0..15 and keeps the running R0 after firing 14:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
     - width
   * - ``P``
     - sum of (I + I')^2 + (Q + Q')^2
     - 29 bits unsigned
   * - ``Q``
     - sum of (I + Q')^2 + (Q - I')^2
     - 29 bits unsigned
   * - ``R0``
     - sum of I^2 + Q^2
     - 28 bits unsigned
   * - ``H``
     - R0 up to firing 14
     - 28 bits unsigned

With S = R0 + H, the doubled correlation is 2 Re R1 = P - S and 2 Im R1 = S - Q (30 bits signed),
because the zero before firing 0 adds ``|x_0|^2`` to P and Q and S counts every
``E_f = |x_f|^2`` twice except the last. Each operand v enters the squares as its one's complement
magnitude m and sign s, with v^2 = m^2 + s (2m + 1), so the sums are exact for every 12-bit input.
The largest values (all samples at -2048) are R0 = 2^27 and 2 Re R1 = 15 * 2^24.

The pixel power is ``min(65535, (R0_0 + R0_1 + R0_2 + R0_3) >> 13)`` from a 30-bit sum.

Angle unit
~~~~~~~~~~

Normalization
   ``lead = max(lead(Re R1), lead(Im R1))`` and ``shift = 14 - lead`` (-13 to 15). Both parts are
   shifted by ``shift`` to 16-bit values ``x0``, ``y0``. All-zero R1 gives ``shift`` = 15 and zero
   parts. The hardware finds the lead of 2 R1 in one cycle and shifts 2 R1 by ``shift - 1`` in the
   next.

Pre-rotation
   If ``x0`` < 0 and ``y0`` >= 0, (x, y, z) = (y0, -x0, 2^16). If both are negative,
   (x, y, z) = (-y0, x0, -2^16). Otherwise (x, y, z) = (x0, y0, 0). x, y and z are 18 bits.

CORDIC
   Sixteen vectoring steps i = 0..15. With y >= 0: x += y >> i, y -= x >> i, z += T_i, otherwise
   the opposite signs. Each step wraps x, y and z to 18 bits. T_i = round(atan(2^-i) / pi * 2^17)
   is 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1. The bound
   ``|x0|, |y0| <= 2^15`` keeps the magnitude below 2^15 * sqrt(2) * K < 2^17, with K = 1.6467602.

Phase
   ``phi = ((z + 2) >> 2)`` wrapped to 16 bits, so the phase is rounded to the nearest LSB and
   wraps at +-pi.

Coherence
   The CORDIC gain is compensated on the power side. ``D = (R0 * 25294) >> 14``, where
   25294 = round(15/16 * K * 2^14), and the divisor is ``Dn = D << shift`` with the
   normalization shift of R1. With the final magnitude M = x after step 15,
   ``c = min(4095, (M << 11) // Dn)`` and c = 0 when ``Dn`` = 0. This equals
   ``|R1| / R0 * 16/15`` in U1.11. The hardware flags ``Dn`` >= 2^28 as quotient 0, because
   M << 11 < 2^28.

A noise-free ensemble of constant amplitude gives c = 2048 exactly. A constant phase step under a
sine window gives c = cos(pi/17) * 16/15 = 1.049, and noise can push c a little higher.

Solver
~~~~~~

Geometry scaling
   Each geometry column is shifted left so that its largest coefficient reaches full scale,
   ``kx = max(0, 14 - max_a lead(cx_a))`` and likewise ``kz``. The solver works with
   ``gx_a = cx_a << kx`` and ``gz_a = cz_a << kz`` and undoes the scaling on the velocities.

Normal equations
   With weights ``w_a = c_a``:

   .. list-table::
      :header-rows: 1

      * - term
        - definition
        - width
      * - ``WX_a``, ``WZ_a``
        - (w_a * gx_a) >> 10, (w_a * gz_a) >> 10
        - 18 bits signed
      * - ``U_a``
        - (w_a * phi_a) >> 10
        - 18 bits signed
      * - ``A00``, ``A01``, ``A11``
        - sum WX * gx, sum WX * gz, sum WZ * gz
        - 36 bits signed, exact
      * - ``BX``, ``BZ``
        - sum WX * phi, sum WZ * phi
        - 36 bits signed, exact

Alias hypotheses
   Hypothesis +1 moves the angles with phi < 0 and hypothesis -1 those with phi > 0. A hypothesis
   is valid when alias search is enabled and it moves one to three angles. For the moved set S and
   sign m (+1 or -1) the solver forms ``DX = m * sum_S WX`` and ``DZ = m * sum_S WZ`` (20 bits),
   the right-hand side ``(BX + DX * 2^16, BZ + DZ * 2^16)`` and the change of the weighted phase
   power ``dS = sum_S ((m * U_a) << 16) + (w_a << 21)`` (38 bits).

Block-float form of A
   ``e0 = max(0, (msb(A00) - 15) >> 1)``, ``a00 = A00 >> 2 e0``, likewise ``e1`` and ``a11``, so
   both lie below 2^17. The off-diagonal is kept twice: ``a01g = A01 >> (e0 + e1)`` clamped to
   +-(2^17 - 1) for the determinant, and the mantissa ``a01 = A01 >> s01`` with
   ``s01 = max(0, lead(A01) - 16)`` for the products. ``g01 = s01 - e0 - e1``.

Determinant and reciprocal
   ``det = a00 * a11 - a01g^2``. If det <= 0 the pixel is singular: both velocities are 0 and
   hypothesis 0 is reported. Otherwise ``dexp = msb(det) - 16``, ``dm = det >> dexp`` in
   [2^16, 2^17) and ``r = min(2^17 - 1, 2^33 // dm)``.

Right-hand sides
   ``lx`` is the largest of ``lead(BX)`` and ``lead(DX * 2^16)`` over the valid hypotheses,
   ``sbx = max(0, lx - 15)``, likewise ``sbz``. Every hypothesis uses
   ``bbx = (BX + DX * 2^16) >> sbx`` and ``bbz`` in the same way (18 bits).

Adjugate products
   Per hypothesis ``Nx = a11 * bbx - a01 * bbz`` and ``Nz = a00 * bbz - a01 * bbx``. The terms
   carry the exponents ``tx1 = sbx - e0``, ``tx2 = g01 + sbz - e1``, ``tz1 = sbz - e1`` and
   ``tz2 = g01 + sbx - e0``. Each sum is formed at the reference
   ``tr = max(min(t1, t2), max(t1, t2) - 12)``: every product is shifted by ``tr - t`` before it
   is added or subtracted, so a left shift never exceeds 12 bits. The result is stored as a mantissa,
   ``(n, sN) = (N >> s, s)`` with ``s = max(0, lead(N) - 16)``, and the exponents
   ``ex = sN + trx - e0`` and ``ez = sN + trz - e1``.

Residual change
   For a valid hypothesis h the weighted residual differs from that of hypothesis 0 by
   ``dS - d^T A^-1 (b_h + b_0)``. Scaled by det it is formed from five products:
   ``(dSm * dm)`` at exponent ``sdS + dexp`` minus ``(dlx * nx_h)``, ``(dlx * nx_0)``,
   ``(dlz * nz_h)`` and ``(dlz * nz_0)`` at exponents ``sbx + ex_h``, ``sbx + ex_0``,
   ``sbz + ez_h`` and ``sbz + ez_0``. Here ``(dSm, sdS) = (dS >> s, s)`` with
   ``s = max(0, lead(dS) - 16)``, and ``dlx = (bbx_h - bbx_0) >> 1``. All terms of the valid
   hypotheses use one reference, the largest of their exponents minus 12, and each product is shifted
   to it before it is added or subtracted.

Choice
   Hypothesis 0 is kept unless a valid hypothesis has a residual change below that of the current
   choice by more than the tie margin 2^32, tested first for +1 and then for -1. The margin is
   2^-13 of the largest term, about ten times the arithmetic error, so hypotheses that are equal in
   exact arithmetic are treated as a tie. In the worked check (equal weights, cz = 1.0 on all angles,
   cx = -0.3, -0.1, 0.1, 0.3, measured phases 2.9, 3.1, -2.98, -2.78 rad) hypotheses +1 and -1
   differ by a shift of all phases by 2 pi and fit equally well, and +1 is chosen by this rule.

Velocities
   For the kept hypothesis ``vf = sat_18((n * r) >> (18 - (ex + kx - dexp)))`` gives 2 vx with one
   fraction bit, and ``vx = sat_16((vf + 1) >> 1)`` rounds half up. vz is formed in the same way
   from ``nz``, ``ez`` and ``kz``. In the worked check the fitted vx is 10,496 LSB (1.0064 rad,
   the fit of the rounded phases) and vz saturates at 32,767, because 3.2 rad is beyond the 16-bit
   range of +-pi.

Result fields
   Pixel coherence is ``(c_0 + c_1 + c_2 + c_3) >> 2``. The low-coherence flag is set when
   ``coherence[11:2] < cfg_coh_min`` and forces both velocities to 0. The hypothesis field is still
   the chosen one. The word is packed as vx [15:0], vz [31:16], power [47:32], coherence [59:48],
   hypothesis [61:60] (00 for 0, 01 for +1, 11 for -1), parity error [62] and low coherence [63].

Schedule
~~~~~~~~

Cycle 0 below is the cycle in which ``lane_start`` is at the slice port.

.. list-table::
   :header-rows: 1

   * - cycle
     - lane and angle unit (angle a of the pixel, c = 16a + 20)
   * - n + 1
     - sample n (0 to 63) in the lane input register
   * - n + 2
     - square operands of sample n registered, its squares added to the sums by n + 3
   * - 16a + 18
     - sums of angle a complete and held, since resolving their carries takes most of a cycle
   * - 16a + 19
     - 2 R1 formed from the held sums into the lane's hand-over register, while R0 stays in its
       held register
   * - s
     - angle a enters the angle unit: s = c for odd angles and s = c + 1 for even ones; lead of
       2 R1 found
   * - s + 1
     - 2 R1 shifted to x0 and y0; R0 * 25294 starts, two multiplier bits per cycle
   * - s + 2
     - quadrant pre-rotation, rotator loaded
   * - s + 15
     - divisor ``Dn`` aligned from the finished product and stored
   * - s + 3 + 2i, s + 4 + 2i
     - CORDIC step i (0 to 15): shifted operands and the add of z, then the adds of x and y
   * - s + 35 + 2j, s + 36 + 2j
     - divider step j (0 to 12): low half, then high half of the remainder; step 0 forms M - 2 Dn,
       whose sign gives saturation
   * - s + 61
     - phase and coherence of angle a written into the lane's pixel register
   * - 130
     - pixel complete (results of angles 0 to 3 at cycles 82, 97, 114 and 129), the lane pulses
       ``pixel_ready``

The rotator and the coherence divider are two-stage loops, so that each of their adds has a cycle
of its own at the aged slow corner. The rotator is then busy in both stages all the time: each angle
takes 32 cycles for its 16 steps, and two angles are in it at once, one in each stage. Odd angles
enter at once and even angles one cycle later, which keeps the two angles of a loop in opposite
stages, and a new angle is loaded on the edge that takes the last step of the angle before it in
that stage. An assertion flags an angle that arrives while its stage is still busy. Each angle's
divisor is needed for 46 cycles, so the divider keeps three divisors and uses them in turn. The last
CORDIC step adds 2 to z, so z[17:2] is already the rounded phase.

The solver runs a fixed schedule from t = 0, the cycle after ``pixel_ready``, and pushes the result
word into the result buffer at t = 104, 105 cycles after ``pixel_ready``. Pixels start on the
64-cycle grid, and every step of the schedule, product, normalization and divider step alike, has
its own value of t mod 64, so two pixels overlap without conflicts. An assertion flags a pixel that
starts off the grid. One multiplier forms all 58 products of a pixel, and one accumulator, one
normalizer and one divider serve all sums, so the solver holds about a third fewer cells than the
two-multiplier solver of the 32-cycle grid. The configuration inputs must stay stable until the push.

Each cycle's control comes from a table over the 128 values of t. The selects that steer a datapath
(multiplier operands, alignment amounts, exponent sums, normalizer modes) are registered from the
next slot's entry as one-hot bits, so that no decode lies ahead of their muxes. Clock gate enables
and single steps are decoded from the present slot, because their gates and enables have most of
the cycle to spare.

The lane keeps each field of a pixel until the next pixel's value replaces it, and the solver reads
most fields in the lane's registers rather than keeping copies. Only the phase and weight of angle 0
are copied at the intake, together with the hypothesis members and the weight sum, because the lane
replaces angle 0 long before its last use. The power, tag and parity flag go straight from the lane
into the result fields at t = 44.

.. list-table::
   :header-rows: 1

   * - field in the lane
     - last read by the solver
     - replaced by the next pixel
   * - phase and coherence of angle 0
     - at the intake
     - t = 16
   * - phase and coherence of angle 1
     - t = 30
     - t = 31
   * - phase and coherence of angle 2
     - t = 32
     - t = 48
   * - phase and coherence of angle 3
     - t = 33
     - t = 63
   * - power, tag and parity flag
     - t = 44
     - t = 48

V takes angle 1 first, at t = 30, the last cycle before the lane replaces it, and then angles 0, 2
and 3. The slice's unit test checks each of these holds in the lane, and the solver's unit test
drives each field for exactly that long.

A product issued at t is resolved at t + 2, aligned to its reference at t + 3 and accumulated at
t + 4. WX, WZ and V are taken from the alignment stage at t + 3. All sums of the normal equations are
exact.

.. list-table::
   :header-rows: 1

   * - t
     - product
     - result
   * - 0-3, 4-7
     - w_a * gx_a, then w_a * gz_a
     - WX_a, WZ_a
   * - 8-11, 12-15, 16-19
     - WX_a * gx_a, WZ_a * gz_a, WX_a * gz_a
     - A00, A11, A01
   * - 20-23, 24-27
     - WX_a * phi_a, WZ_a * phi_a
     - BX, BZ
   * - 28, 29
     - a01g^2 (straight from the normalizer), a00 * a11
     - det
   * - 30-33
     - w_a * (phi_a XOR 2^15), angles 1, 0, 2, 3
     - V_a
   * - 34, 35
     - velocity products of the pixel before (its t = 98, 99)
     -
   * - 36-47
     - adjugate products of hypotheses 0, +1 and -1: a11 * bbx, a01 * bbz, a00 * bbz, a01 * bbx
     - nx, nz of each hypothesis
   * - 53-57, 59-63
     - residual terms of +1, then of -1: dSm * dm, dlx * nx_h, dlx * nx_0, dlz * nz_h, dlz * nz_0
     - residual changes
   * - 98, 99
     - r * nx, r * nz of the chosen hypothesis
     - vx, vz

``V_a = (w_a * (phi_a XOR 2^15)) >> 10`` equals U_a + 32 w_a for a negative phase and U_a - 32 w_a
for a positive one. dS of hypothesis +1 is therefore the sum of ``V_a << 16`` over its moved angles,
and dS of -1 is minus that sum over its own. Slots 48 to 52 and 58 are free. Slot 58 is kept free so
that the choice of +1, made at t = 62, is registered before the first term of -1 reaches the
accumulator at t = 63.

The normalizer has four stages. N1 finds the lead of its input and holds the value, N2 adds DX or DZ
at bit 16 when the hypothesis asks for it and turns the lead into a shift and an exponent, N3 shifts
and N4 writes the mantissa register. For BX and BZ the lead search also covers DX * 2^16 and
DZ * 2^16 of the valid hypotheses, so one lead gives sbx and sbz.

.. list-table::
   :header-rows: 1

   * - value
     - N1
     - N4
   * - A00, A11
     - 16, 20
     - 19, 23
   * - A01
     - 24
     - 27 (a01), 28 (a01g, into the multiplier)
   * - BX, BZ
     - 28, 32
     - 31 to 33, 35 to 37 (bbx, bbz of hypotheses 0, +1 and -1)
   * - det
     - 36
     - 39 (dm, dexp)
   * - dS of +1 and of -1
     - 38, 40
     - 41, 43
   * - nx, nz of hypotheses 0, +1 and -1
     - 42 to 52, even
     - 45 to 55, odd

Seven mantissa registers hold these values in turn. An n takes the register of a mantissa of A as
soon as that has been read for the last time. After the final choice the chosen nx and nz are
copied at t = 69 into the registers of dm and of nz of +1, because the velocity products at t = 98
and 99 come after the next pixel has written its own mantissas of A.

.. list-table::
   :header-rows: 1

   * - register
     - values, with the t of the write and of the last read
   * - 0
     - a11 (23, 44), then nx of hypothesis 0 (45, 69)
   * - 1
     - a00 (19, 46), then nz of hypothesis 0 (47, 69)
   * - 2
     - a01 (27, 47), then nx of +1 (49, 69)
   * - 3
     - dm (39, 59), then the chosen nx (69, 98)
   * - 4
     - nz of +1 (51, 69), then the chosen nz (69, 99)
   * - 5
     - nx of -1 (53, 69)
   * - 6
     - nz of -1 (55, 69)

The reciprocal divider is loaded at t = 39 and takes 18 non-restoring steps at t = 40 to 57. The
exponent sums (the offsets of the adjugate pairs, the column offsets and the velocity bounds) share
one adder at t = 34 to 37, 60 and 61. The choice of +1 against hypothesis 0 is made at t = 62 and the
final choice at t = 68. The accumulator adds the terms of hypothesis -1 to the kept residual change
of +1 (or to zero) with the opposite sign, so the final choice only tests the sign of the difference
against the tie margin. The accumulator is busy in 44 of 64 slots.

From ``lane_start`` at the slice port, the lane pulses ``pixel_ready`` at cycle 130 and the solver
pushes its result 105 cycles later, so ``res_valid`` rises at cycle 236 when the result buffer is
empty. The eighth byte is on ``res_data`` at cycle 243, and the collector takes the result in the
slice's turn, at one of cycles 244 to 247. The byte port thus costs every pixel eight cycles of
latency and costs no throughput.

Result buffer
~~~~~~~~~~~~~

The head register drives ``res_data`` (its low byte), ``res_tag`` and ``res_valid`` directly, and a
result moves on when ``res_valid`` and ``res_ready`` are both high. While the head is offered it
rotates right by one byte every cycle, so the port shows bytes 0 to 7 in turn and then repeats them.
The top counts the cycles of the offer and asserts ``res_ready`` only once it has all eight bytes,
so the slice keeps no beat count and the head is its own shift register. A push loads the head
whether or not the top takes the result at the same edge, so a take in the cycle of the next push
hands over without a gap. Results leave in the order of their ``lane_start``. The document
Ortler-VFE interface gives the port's rules, section Slice result port.

The head is the only entry. The solver pushes at t = 104, which is slot 40 of the 64-cycle grid, and
it cannot stall, so pushes are a whole number of grid periods apart and at least 64 cycles. A result
whose ``res_valid`` rose in the cycle after one push must therefore leave by the edge of the next,
at the end of cycle 63 of its offer. The collector takes it by cycle 11, so one entry is enough.
An assertion flags a push onto a result that is not taken at that edge. A second assertion flags a
take before the eighth byte, and the collector checks in simulation that an offer keeps its tag and
that its bytes repeat as it assembled them.

We kept eight beats of 8 bits rather than four of 16. Both need the same 64 assembly flops in the
top and none in the slice. The four-beat port would save four cycles of latency, which no bound
needs, since the update drain of 1,276 cycles stays within its 11.3 us. The byte port has 18 wires a
slice against 26.

Accuracy
~~~~~~~~

With the four cx spread evenly over +-0.30 to +-0.35, cz between 1.0 and 1.99 and SNR 5 to 40 dB,
the velocities lie within 8 LSB of a floating-point fit to the same samples, with a mean error near
1.1 LSB for vx and 0.3 LSB for vz, and the solver alone lies within 4 LSB of a floating-point fit to
the same phases and weights. These figures come from the model on ten such geometries of 4,000
plane-wave pixels each. Narrower spreads of cx magnify the phase rounding (a mean vx error of 2.5 LSB
at +-0.1), and a nearly singular geometry can put a velocity far off. Velocities beyond +-pi are
saturated.

Model functions
~~~~~~~~~~~~~~~

The model exposes each step as a plain function, so a testbench can check intermediate values.

.. list-table::
   :header-rows: 1

   * - step
     - function
   * - lane word with even parity
     - ``pack_sample(i, q, parity=None)``
   * - square sums P, Q, R0 and H of one angle
     - ``lane_squares(samples)``
   * - R1 and R0 of one angle
     - ``lane_sums(samples)``
   * - normalization shift and parts
     - ``normalize(r1_re, r1_im)``
   * - pre-rotation and CORDIC
     - ``cordic(x, y)``, ``phase(z)``
   * - gain-compensated divisor and coherence
     - ``gain_scaled_power(r0)``, ``coherence(magnitude, shift, r0)``
   * - whole angle unit
     - ``angle_unit(r1_re, r1_im, r0)``
   * - geometry scaling
     - ``normalize_geometry(geom)``
   * - normal equations and hypothesis terms
     - ``normal_equations(...)``, ``hypothesis_terms(...)``
   * - solver
     - ``solve(phases, weights, geom, alias_en)``
   * - pixel result
     - ``solve_pixel(samples, cfg)``, ``unpack_result(word)``

Configuration
-------------

The datapath works from shadow registers in ``vfe_cfg_core``. A configuration update is a four-phase
handshake. The AHB side copies the registers into the transfer register, which has no reset, and
raises its request. The core detects it, raises its busy level and stops the scheduler from opening
tiles. Once the tile in progress is read and the lanes and solvers are empty (pixels issued equal
results collected), it loads the shadows, copies its status counters into the snapshot register and
raises its acknowledge. The AHB side then drops the request, and the core drops the acknowledge and
its busy level. An idle core therefore loads at once, and no pixel is ever solved with a mix of two
configurations.

A detected request is always completed, even if the request falls because of an AHB reset, since
the transfer register keeps its contents. After an AHB reset the AHB side waits eight ``clk_ahb``
cycles, which cover the synchronizers' round trip, and then until the busy level is low before it
raises any request. Software requests made meanwhile, or during a running update, are queued one
deep and copy the registers when they start.

After a core reset the core raises a load request. The AHB side answers with the transfer register
as last committed by software. If there has been no software update since the last AHB reset, it
first loads the register reset values into the transfer register. A half-written configuration is
therefore never loaded.

Error events arise on the core clock and are held in a pending register there until their own
handshake has delivered them to the sticky bits on the AHB side. Each error kind has a handshake of
its own, so that a parity error never waits for a framing error's delivery and each reaches its
sticky bit within 16 ``clk_ahb`` cycles. A one-cycle event therefore cannot
fall between two AHB edges, and a cleared bit never returns without a new event.

Pass-through
------------

``bmode_in`` is registered beside the west pins (``u_bmode_west``) and again beside the east pins
(``u_bmode_east``), and ``bmode_out`` comes from the second register. Exactly these two stages
exist. They have no reset, so a reset of this block alone does not interrupt the B-mode stream. The
wires between them cross the bank field on Metal5, with repeaters only in the gaps between bank
columns.

Global placement weighs a stage the same anywhere on the line from its west pin to its east pin, and
in run 38 it left most second-stage registers and their output buffers in the west half, 3.2 mm
from their pins, where 55 outputs broke the transition limit. The top's placement edits
(``flow/vfe_top/placement_edits.tcl``) therefore move each stage register, its port buffer and its
reset tie to the pin's height in its end strip after global placement, and detailed placement
legalizes them.

Test
----

Every flip-flop is a scan flip-flop. The slice has two chains and the top three core chains and one
AHB chain, and the top brings the eight slice chains to its own ports, twelve in all:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[2s]``, ``scan_in[2s+1]`` and the same ``scan_out``
     - slice ``s``, chains 0 and 1
     - ``clk_core``
     - about 1,390 each
   * - ``scan_in[8]`` to ``scan_in[10]``
     - top core chains
     - ``clk_core``
     - about 750 each
   * - ``scan_in[11]``
     - top AHB chain
     - ``clk_ahb``
     - about 390

No chain mixes clocks or ends on a synchronizer's first stage. The memory wrappers hold the SRAM
enables low while ``scan_en`` is 1, and every clock gate is opened by ``scan_en``.

The chains are stitched by location right after global placement (``flow/stages/scan.tcl``). The flops
of one clock are cut into as many stripes of equal count as that clock has chains, from west to east.
A chain climbs the west half of its stripe and comes down the east half in bands of 30.24 um, so both
of its ends lie near the scan pins on the south edge. A synchronizer's first stage always travels with
its second stage and never ends a chain. Each scan port gets a buffer of its own, and the chain
report (``reports/scan_chains.txt``) gives each chain's length and ends. The scan shift simulation
(``make scan-sim-slice``, ``make scan-sim-top``) shifts a random sequence through every chain of the
routed netlist at once and measures each chain's delay against that report.

Floorplan
---------

Top
~~~

The top stacks the data flow from north to south, so that every bus runs one way.

.. code-block:: text

   north   fill pins over the four bank columns (sample k above column k mod 4)
           fill strip       fill registers and parity
           row 0  angle 0   four banks, R0, pins south
           channel C1       write, address and read registers, row multiplexers
           row 1  angle 1   four banks, MX, pins north
           row 2  angle 2   four banks, R0, pins south
           channel C2
           row 3  angle 3   four banks, MX, pins north
           crossbar strip   scheduler, lane multiplexers, clock spine
           slice 0  slice 1  slice 2  slice 3
           south strip      collector, reorder control, vector output, AHB registers
           order RAM 0, order RAM 1
   south   vector, AHB and scan pins

Bank column ``g`` holds group ``g``, so each sample lane's write data runs straight south from its
pins. Rows 0 and 2 are placed R0 with their pins south and rows 1 and 3 MX with their pins north,
so that each channel faces the pins of both its rows. Rows 1 and 2 turn their backs to each other
and share only their halos. The column gaps hold the clock trunks on Metal4, power and repeaters, and
are widened until the bank field is as wide as the row of slices. The B-mode stages sit in narrow
strips at the west and east ends of the bank field. Over the banks only Metal5 (east-west) and
TopMetal1 (north-south) are free. The read data of C1 and C2 runs south on TopMetal1, the
pass-through east on Metal5 over rows 1 and 2, and the crossbar's east-west wires on Metal5 over
row 3.

The slices stand in one row with channels of at most 40 um between them, which are blocked for
cells because they carry the clock branches and the supply joins. Every macro keeps a 10 um halo for
pin access and straps. Fill pins are on the north edge, vector, AHB and scan pins on the south edge,
``bmode_in`` on the west edge and ``bmode_out`` on the east edge. The core clock and reset enter on
the west edge at the crossbar strip.

The south strip is sized by its wires rather than its cells. The configuration bus to all four slices
(139 wires), the four result buses and the order RAMs' read data run east-west in it, and over the
order RAMs only Metal5 is free for them. With the 64-bit result port (74 wires a slice) 120.96 um
still overflowed below the slices' pins, so release 1.1 kept 166.32 um. The byte-wide port has 18 wires
a slice, and the busiest cut of release 1.1's routed strip carried 449 nets, of which 136 were
configuration and 311 mostly order RAM read data on their way to the vector output (run 35). Those
need about 125 um of strip, so release 1.2 cuts it to 124.74 um (33 rows), and its global route has no
overflow (run 37). Taking more out would need a configuration copy beside each slice and the vector
output beside the order RAMs, which change the core-reset and drain bounds of the interface.

The floorplan script (``flow/vfe_top/floorplan.tcl``) finds the banks by their master and their
``gen_row[a].gen_col[g]`` names, the slices and order RAMs by master and index, and sizes every
band from the macros' LEF sizes.

Slice
~~~~~

The slice's outline follows the RTL frozen at the merge of the area recovery (493790b). Its scan
netlist placed 322,274 um2 of cells with repair buffers and the 25 spare groups (4,309 um2), so at
58% the core is 745.44 x 744.66 um and the die 765.60 x 767.34 um, near square. Release 1.1's slice
was 804.00 x 805.14 um. The lane's pins sit on the north edge,
facing the crossbar strip, with ``lane_data`` in the west half, the clock and reset at the centre,
and ``lane_tag``, ``lane_valid`` and ``lane_start`` in the east half. Result, scan and configuration
pins sit on the south edge. Placement puts the lane's correlator along the north edge (north-west),
the angle unit beside it (north-east) and the solver in the south half without region guides.
Signals use Metal1 to Metal5.

Power
~~~~~

The slice's grid is Metal1 rails strapped to TopMetal1, and its TopMetal1 straps are its supply pins.
The top's grid has TopMetal2 straps east-west over the whole die, 12 um wide at a pitch of
45.36 um, TopMetal1 straps north-south over the logic and the banks, Metal5 straps crossing the
SRAMs' Metal4 supply pins, and Metal1 rails. The slices' TopMetal1 grids are joined from TopMetal2.
The block is fed at both ends of every TopMetal2 strap, on its west and east edges, and those points
are the power sources in sign-off. The static drop budget is 2.5% at the top and 0.5% in the slice,
3% together, since the two levels' drops add. The two-lane top of 4,110 um dropped 3.92% on VDD with
straps of 5 um and still 3.80% with 12 um, at the root buffers of the clock tree in the crossbar
strip. The one-lane top is 3,430 um wide, so every strap is 17% shorter and carries the current of
smaller slices, and its estimate after the tree is 1.83% on VDD and 2.10% on VSS (run 24). The
estimate reads high: on the routed two-lane top it gave 5.53% where sign-off gave 3.80%.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare cells and decap, so that a later metal-only change finds gates in reach and
the grid keeps its local charge. ``flow/stages/spares.tcl`` places the spare groups in the place stage,
after global placement and after the scan chains are stitched. A group is nine cells and four tie cells,
172 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - inputs tied
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, ``sg13g2_buf_2``,
       ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - low, by ``sg13g2_tielo`` (eight inputs each at most)
   * - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high by ``sg13g2_tiehi``

Outputs stay open. The gates, the tie cells and their nets are marked dont_touch, so that repair
neither sizes nor removes them. The flop is clocked from ``clk_core`` and is left free, so that the
tree builder hangs it on the leaf nearest to it. It is on no scan chain, and with its data and scan
enable tied it starts no timing path. The slice has 25 groups, one at the free point nearest the
centre of each cell of a 5 x 5 grid over its core, so they stand about 150 um apart. The top has 25
groups in its bands of own logic: they start at the points farthest apart, move to the middle of the
rows that they serve, and then the group nearest the farthest row point steps towards it while that
shortens the farthest reach. The candidate points lie on every fourth row segment, and macros cut a row
of the top into several segments, so the west end of the south strip has none and lies 593 um from
its nearest group, against the check's 500 um. This miss is listed (run 37). The floorplan check (``make check-slice``, ``make check-top``, and on the
routed database ``make check-final-slice`` and ``make check-final-top``) counts the whole groups
(20 to 30), checks their ties and holds, and gives the largest Manhattan distance from any row point
to the nearest group, at most 160 um in the slice and 500 um at the top. Utilization is reported with
and without the spare cells. Tie and decap cells do not count.

Decap goes in at the end of the global route stage, before any detailed route, where Metal1 stays
clean beside it. ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first take every stretch of four free sites
or more, and then each row gives up the decap in every other window of 20 um (odd rows shifted by
10 um). About half the free sites thus stay plain fill, in stretches of up to 41 sites, where the
buffers of an ECO fit (``sg13g2_buf_16`` is 25 sites wide). The kit's LEF makes the decap cells spacers,
which ``filler_placement`` fills over and ``remove_fillers`` deletes, so the flow turns them into plain
core cells in the database. Every later fill round (antenna repair and the routed ECO) removes only the
kit's ``sg13g2_fill_*`` cells, and a metal-only ECO must do the same. Each level reports its decap count
and area at insertion (``reports/decap_5_1_grt_inserted.txt``) and in the final database
(``reports/decap_6_final.txt``).

Clock tree
~~~~~~~~~~

The core clock enters on the west edge at the crossbar strip. The tree builder lays an H-tree over
the registers and a second tree over the slices' clock pins, with buffers 300 um apart along the
trunks, and it delays the register tree so that the slices' flops, 1.29 to 1.69 ns behind their
clock pin by the routed slice's view at the aged slow corner, meet the top's registers. Clock nets above the leaf buffers run on Metal4 and
Metal5 at double width and spacing in both levels, by a non-default rule that
``scripts/longlife_setup.py`` derives from the kit's technology LEF.

The slice's own tree starts at one root buffer beside its clock pin and spreads over the die in an
H-tree of four levels. Below it hang the 77 clock gates (``sg13g2_slgcp_1``), each with two levels
of buffers under it, and a separate ungated tree for the plain registers. All 868 buffers are
``sg13g2_buf_16`` and no net drives more than 8 loads, the kit's fanout limit. The tree builder adds
up to five buffers to the shorter branches so that they meet the deepest gated one. On run 24's
global route the deepest branch took about 0.3 ns at the root, 0.4 ns in the H-tree, 0.6 ns in
balancing buffers, 0.25 ns in the gate and 0.3 ns below it. That view gave 2.53 ns. The routed view
gives 1.69 ns at most (run 27). We keep the tree as it is. A shallower tree needs fewer gates, which
the RTL fixes, and the 5% derate on the part of a crossing's clock paths that the top and the slice
do not share costs about 0.08 ns.

The tree builder places its buffers as if the macros were not there, and its wire repair judges
clock nets against the 1.2 ns data limit. A branch from the channel north of the slice row to leaf
buffers in the south strip was therefore routed 3.5 mm around the slices at 0.83 ns of transition
(run 48, global route). Every clock net whose loads lie on the far side of the slice row from its
driver, the taps' trunks included, is given two repeaters in the slice gap nearest those loads, one at
each end of the gap.

The tree builder's own tree over the four slice clock pins kept its arrival but not its shape: two
16x buffers each drove a net across the slice row, up to 2 mm, and the slices' clock pins saw 0.79
and 0.93 ns of transition (run 28). ``flow/vfe_top/clock.tcl`` therefore drives the slice pins by a
spine of its own in the channel north of the slice row. A root buffer between the two middle slices
drives one buffer between each pair, and each of those drives one buffer beside each slice pin, so
every branch has the same length and the pins see about 0.06 ns. The spine's root is tapped from the
tree at the arrival the tree builder gave the slices, less the spine's own delay.

Further sinks are then placed on the tree by ``flow/vfe_top/clock.tcl``, because the tree builder
handles them badly. It balances the SRAMs with the slices' internal latency and clocked the banks
up to 1.3 ns after their channel registers, so their clock pins are left out of the tree. Each is
then given a buffer fed from the ungated tree at an arrival 0.8 ns ahead of the median register
within 400 um. This adds to the read path's margin and to the hold margin at the bank inputs, while
the bank addresses and write data have several ns to spare. The tree builder also hangs the clock
gates on the slices' tree, which put the channels' write-data registers 2.8 ns ahead of the other
channel registers. Each gate is therefore tapped from the ungated tree where its own subtree ends at
the median of the registers around it. The crossbar's select registers, which launch the longest
one-cycle paths into the slices, are tapped 0.4 ns ahead of their leaf in the same way. Every tap
buffer stands beside its sink, so that a far tap's long wire feeds a buffer and runs as a trunk on
Metal4 and Metal5. A tap is sought by the delay that its buffer and wire add, 0.17 ns plus 0.3 ns per
mm at the aged slow corner (run 28). The chosen taps and the arrivals reached are listed in
``reports/4_cts_taps.txt``.

A tap's source is chosen by its arrival, and the source with the right arrival can be far from the
sink. On one global route the trunk to bank row 0 column 0's ``B_CLK`` ran 3.1 mm from a root in
the channel at x 2,712 um, at 0.649 ns of transition at the aged slow corner. Every stretch of a
tap's chain longer than 1.5 mm, from its root through any slice-row pair to the tap buffer, is
therefore cut into equal parts by 16x repeaters. They stand on the L-shaped path between the stretch's
ends that crosses fewer macros, and one that falls on a macro is moved just outside its nearest edge.
The taps' later passes time each trunk with its repeaters in place.

Leaves must meet 150 ps of transition at the typical corner, which a leaf wire of a few hundred um
already misses. A leaf whose registers and buffer spread over more than 150 um is cut into groups of
neighbouring registers. The group nearest the buffer keeps it, and the buffer moves among those
registers, and every other group gets a copy of the buffer, fed from the same net.

The trunks are routed in both levels before the signals, in a session of their own, from Metal4 to
Metal5, with every other net set aside and the pins of the slices and SRAMs covered. They are then
held as special wires while the signals are routed around them. Over a bank only Metal5 and
TopMetal1 are free, and the global route's clock layer range is not a hard limit, so it can still send
a trunk branch north or south over a bank on TopMetal1 (run 31). Such a trunk is routed globally once
more before its detailed route, alone and with Metal5 as the highest layer, so that it leaves the bank
field through a column gap or a channel on Metal4.

Release 1.3: metal-only ECO
---------------------------

Release 1.3 changes the register file on release 1.2's routed top with wires and vias alone. Every
cell of release 1.2 stays where it is, spares, fill and decap included, and the slice is release 1.2's.
A word write to ``ID``, ``TILES`` or ``PARITY_COUNT`` now gets the two-cycle ERROR response, and ``ID``
reads revision 0x02 (see the interface's register table). The same change repairs the two nets that
the strict antenna check lists on release 1.2.

At c8026c2, release 1.2's RTL, testbench and scripts stay as they are, so ``make`` rebuilds its
databases and builds the ECO on top of them. Later commits carry release 1.3's function in the RTL
and leave the ECO's rules out of the build, so the ECO is built at c8026c2:

- ``eco/release_1_3.patch`` changes ``vfe_ahb_regs.sv`` and the testbench. Make applies it to a copy
  in ``build/eco1/src``, and the ECO's design, ``designs/vfe_top_eco1.json``, names that copy.
- ``eco/release_1_2.sha256`` holds the checksums of both GDS files of the rebuilt base. The ECO stage
  starts only when the rebuilt files match them.
- The patched RTL is synthesized as release 1.2 was (``build/eco1/vfe_top/1_synth.v``), and this netlist
  is what the ECO's equivalence check compares with. ``scripts/eco_difference.tcl`` compares the two
  versions of the register file point by point. Only the illegal-transfer term and read data bits 1
  and 0 differ, so the mapping must cover the input cones of ``access_valid``, the two ERROR response
  registers and ``ahb_hrdata[1:0]``.
- ``flow/stages/metal_eco.tcl`` reads release 1.2's final database and makes the connections that
  ``flow/vfe_top/eco1_mapping.tcl`` lists, pin by pin. It then holds every other routed net as special
  wires, the way the clock trunks are held in the detailed route, routes the changed nets, and writes
  ``5_3_eco.odb``. The top's own final stage extracts it and writes its DEF, netlist and GDS. The stage
  stops if a cell was added, moved, resized or removed, or if the router leaves a violation.

Mapping
~~~~~~~

All gates come from spare group 23 at (2563, 121) um, the group nearest the register file. The
address decode sits 160 to 180 um from it, and the size and alignment logic and the ``ahb_hwrite``
buffer at the south edge about 300 um away. The next group (group 3) is 340 um from the decode.

.. list-table::
   :header-rows: 1

   * - spare instance
     - function
     - inputs
     - output
   * - ``spare_23_nor2``
     - no match of TILES or PARITY_COUNT
     - ``_00014_`` and ``_00015_``, the D inputs of ``read_select[8]`` and ``[9]``
     - ``eco_tiles_or_parity_n``
   * - ``spare_23_inv_b``
     - TILES or PARITY_COUNT
     - ``eco_tiles_or_parity_n``
     - ``eco_tiles_or_parity``
   * - ``spare_23_xor2``
     - read-only word (the three compares are exclusive, so XOR is their OR)
     - ``_00006_`` (D of ``read_select[0]``), ``eco_tiles_or_parity``
     - ``eco_read_only_word``
   * - ``spare_23_nand2``
     - not a read-only write
     - ``net6852`` (``ahb_hwrite`` after its input buffer), ``eco_read_only_word``
     - ``eco_read_only_write_n``
   * - ``spare_23_inv_a``
     - word size
     - ``_00924_``, formerly input D of the size and alignment NOR4 ``_05334_``
     - ``eco_word_size``
   * - ``spare_23_aoi21``
     - not word size, or a read-only write (B1 stays on its tie-low net)
     - ``eco_word_size``, ``eco_read_only_write_n``
     - ``eco_illegal_size_or_write``, to ``_05334_`` input D
   * - ``spare_23_mux2``
     - ``ID`` bit 1 into ``ahb_hrdata[1]`` (A1 stays on its tie-low net)
     - A0 ``_04084_``, S ``read_select[0]``
     - ``eco_id_bit_1``, to input C of NAND4 ``_09133_``
   * - (none)
     - ``ID`` bit 0 out of ``ahb_hrdata[0]``
     - input B1 of a21oi ``_06429_`` moves from ``net10179`` to ``spare_23_tie_low_2_net``
     -

``spare_23_buf`` and ``spare_23_flop`` stay unused. The decode enters the existing NOR4 through its
input D rather than by bringing its output to the group, because that output drives the 290 um hop
from a weak NOR4: at 1.203 ns of slew against 1.2 ns (run 46). The ``ID`` term goes on input C of the
NAND4 in front of ``ahb_hrdata[1]``, which had 3.47 ns of setup slack in release 1.2 against 1.97 ns
on input A. The port itself had 1.97 ns, far more than the earlier layouts, so the ID change needed no
base-layer build.

The router could reach the output pin of ``spare_23_xor2`` only after ``net9827`` (a vector output
data bit) gave up its Metal2 wire over that pin, so that net is the one held net that is routed again.

Antenna jumpers
~~~~~~~~~~~~~~~

``net12329`` and ``net12429`` are routed again from their repair buffers, on guides that the ECO stage
draws by hand: a via stack at the driver up to Metal5, a Metal5 run along the driver's row to the
column of each SRAM pin, and a TopMetal1 run down that column to a via stack on the pin. A pin thus
meets the long wire only at TopMetal1, where the driver has already joined it, so each step of the
kit's cumulative ratio sees the driver's diffusion on the long wire.

ECO targets
~~~~~~~~~~~

The ECO's own targets are measured by the project's scripts, and its sign-off is
``signoff/vfe_top_eco1.toml``, which includes the top's locked limits under the ECO's name and a
``[frozen]`` table on release 1.2's final database that keeps base layers, placement, pins, pin order,
outline and ports.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - check
   * - cells added, removed, moved, resized
     - 0
     - ``frozen`` in sign-off, ``make eco-targets``, and the ECO stage itself
   * - spare cells used
     - named spares of one group, each hop under about 300 um
     - ``make eco-targets``
   * - nets rerouted and wire added
     - the mapped nets, the jumper nets and any cleared neighbour, listed by name
     - ``make eco-targets``, ``reports/5_3_eco_nets.txt``
   * - setup, hold and slew of every load on a rerouted net
     - setup at the aged slow corner and hold at the fast corner not negative, slew at most 1.2 ns
     - ``make eco-paths``, and ``slack`` and ``electrical`` in sign-off
   * - strict antenna ratios of every net of the ECO's top
     - no gate over the kit's cumulative ratio of 200
     - ``make eco-checks`` (``antenna-strict-top`` on the ECO's GDS)
   * - flat timing with the four slices, the drop of both levels, scan shift and four-state simulation
       on the ECO netlist, the hand-off views and their checks
     - as for release 1.2
     - ``make eco-checks``
   * - sign-off
     - OPEN on the die-area goal alone, with ``frozen``, ``equiv``, ``rtl`` and the patched testbench
       passing
     - ``signoff run signoff/vfe_top_eco1.toml``

The measured figures are in the README and in the run record of the release.

Sizes and margins
-----------------

Throughput
   Four lanes each take one pixel per 64-cycle slot, so the block solves a pixel every 16 cycles and a
   tile in 1,024 cycles. The fill port can bring a tile in 512 beats, so in steady state the reader
   sets the pace and ``fill_ready`` is low about half the time. The figure is taken between the ends
   of whole steady-state tiles, so that a one-cycle wait of the collector at either end of a short
   window cannot show as 16.001, and with no register write in the window, since an update drains
   the pipeline.

Banks
   Two tiles hold 2 x 64 pixels x 4 angles x 16 firings = 8,192 samples, which is 16 banks of 512
   words. A beat writes eight banks, so each bank is written at most every other cycle, and a slot
   reads every bank at most once a cycle.

Reorder buffers
   Four tiles of 64 results of 64 bits are 256 words of 64 bits, two 256 x 32 memories side by side.
   Four places let the collector write the next tiles while the sink stalls, and the scheduler opens
   no tile without a free place.

Accumulators
   A product of two 12-bit samples is at most 2^22 in magnitude and a lag-one term adds two of them,
   so fifteen terms need 28 bits and a sign, 29 bits for each part of ``R1``. ``R0`` sums sixteen
   squared magnitudes of at most 2^23 and needs 28 bits unsigned.

Coherence
   The 16/15 scale normalizes ``R1``, which has fifteen terms, against ``R0``, which has sixteen.
   Noise and amplitude changes can take the ratio above 1 (1.049 for a windowed constant-phase
   ensemble), so the field has one integer bit and saturates.

Bank read margin
   The aged slow SRAM view gives 7.52 ns from ``B_CLK`` to ``B_DOUT`` at the placed load. With the
   read register's 0.35 ns setup and the 0.26 ns uncertainty, 0.59 ns of the 8.68 ns period remain
   at placement, before the early clock taps of the tree add to it. This is why nothing stands
   between ``B_DOUT`` and the read register.

Crossbar
   The crossbar path runs from a bank column's row-select register through the row multiplexer, the
   channel and group multiplexer and up to about 2.6 mm of wire into a slice's lane register. It
   left 0.08 ns at placement. Each bank column and each slice has its own select register, so that
   no single flop drives the whole field.

Fill ready after a core reset
   The core reset synchronizer releases in two or three cycles, the request flop raises the load
   request in the next cycle, the request crosses two AHB stages, the AHB side raises its request a
   cycle later, the core sees it after two or three core cycles, raises busy in the next, loads and
   acknowledges in the one after, and ``fill_ready`` rises a cycle later. Without metastable cycles
   ``fill_ready`` rises at the 10th or 11th ``clk_core`` edge after ``rst_core_n`` rises, as the two
   clocks' phase falls; with a metastable extra cycle at every synchronizer, at the 14th at most,
   against the specified bound of 40. The testbench counts to the first edge that samples
   ``fill_ready`` high, one later, and reports 11 and 12.

Lanes per slice
   The first plan had two lanes per slice and a vector every 8 cycles. Its first synthesis put the
   slice at 30,775 cells (3,614 flops) with the flow's delay-oriented mapping, against about 16,000,
   and the block at about 130,000 cells against about 74,000. At 58% that slice was 971 um square, so
   the row of four slices set the top at 4,110 x 2,366 um (1.74:1) with its own logic at 16% of the
   free rows. An area-mapped synthesis of the slice's units at that RTL split it as follows.

   .. list-table::
      :header-rows: 1

      * - unit
        - cells
        - flops
      * - each lane
        - 5,324
        - 677
      * - angle unit, two rotators
        - 4,153
        - 444
      * - solver
        - 11,793
        - 1,682
      * - result buffer
        - 227
        -

   The requirements allow one lane per slice, at one vector every 16 cycles, if trial synthesis needs
   it, and the slice's size comes nearer the stated 16,000 cells with one. Dropping a lane and a
   rotator removes about 7,100 cells, and the solver, which then receives a pixel every 64 cycles
   rather than every 32, serves its steps from one multiplier, one accumulator and one normalizer
   shared in time. The two-lane slice had also missed setup by 0.41 ns in one-cycle arithmetic of the
   solver, which the longer interval lets us split over more cycles.

Slice
   The one-lane RTL of c6e376f synthesizes to 19,107 logic cells (2,773 flops, 77 clock gates) with
   the flow's delay-oriented mapping, 19% above the stated 16,000. Area-mapped, its units come to
   15,821 cells, close to the stated size.

   .. list-table::
      :header-rows: 1

      * - unit (area-mapped)
        - cells
        - flops
      * - lane
        - 5,295
        - 696
      * - angle unit, one two-stage rotator
        - 2,735
        - 561
      * - solver, one multiplier
        - 7,564
        - 1,370
      * - result buffer
        - 227
        - 146

   The delay mapping adds about a fifth, mostly in the adders and multiplexers that it speeds up. The
   scan netlist placed 356,277 um2 of cells with its repair buffers, so at 58% the core is 783.84 x
   782.46 um and the die 804.00 x 805.14 um, near square.

   Sharing storage over the 64-cycle schedule (the lane's held totals as the angle unit's input, the
   solver reading most pixel fields in the lane, slot-decoded gate enables, seven mantissa registers)
   brings the slice to 2,507 flops and 74 clock gates. It then places at 338,787 um2 in the same
   outline, with the worst setup slack at placement at +0.316 ns against +0.299 ns before.

   With shared tie cells the slice places at 325,509 um2 (+0.209 ns) in an outline of 769.44 x
   774.90 um. A result buffer of one entry (see Result buffer) then removes 73 flops and a clock
   gate, leaving 2,434 flops and 73 clock gates. The buffer's placed area falls from 12,560 um2 to
   6,658 um2, and the slice places at 318,560 um2 with a worst setup slack of +0.335 ns. That fills
   56.5% of the same outline, still within two points of 58%.

Top outline
   In release 1.2 the slice row is 4 x 765.60 um of slices plus three channels of 39.84 um, 3,182 um,
   still wider than the bank field with its minimum column gaps (2,926 um), so the column gaps widen
   to 146.4 um. With the south strip cut to 124.74 um the die is 3,278.40 x 2,116.80 um, 6.94 mm2 at
   1.55:1 (run 37), against 3,429.60 x 2,196.18 um (7.53 mm2) in release 1.1. The height is the four
   bank rows with their channels, the crossbar strip, the slice row and the south strip with the
   order RAMs, each cut to its content. The top's own cells, with shared tie cells and 25 spare
   groups, take 0.30 mm2 at placement and fill 22.2% of the 1.35 mm2 of rows between the macros, the
   slices, their halos and the channels (21.8% without the spares). At 50% they would need about
   0.6 mm2 of rows, but the slice row fixes the width, and the south strip, the space beside the order
   RAMs and the column gaps hold rows that no band can give back. A 3:2 outline at 50% therefore
   cannot hold the slice row, and this outline is the best that the data flow allows.