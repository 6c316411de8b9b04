Ortler-VFE interface
====================

Ortler-VFE takes clutter-filtered IQ ensembles from the corner-turn memory on the fill port, one
64-pixel tile at a time, and returns one 64-bit velocity vector per pixel on the vector port, in
pixel order. Software configures it over AHB-Lite. A 128-bit B-mode bus passes through it with two
cycles of delay. This document describes what is seen at the ports and registers of ``vfe_top``,
and at the result port of the slice, the hardened block that the top places four times. Every rule
that a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - used by
   * - ``clk_core``
     - ``clk_core``
     - 8.68 ns (115.2 MHz)
     - fill, vector and B-mode ports, the whole datapath
   * - ``clk_ahb``
     - ``clk_ahb``
     - 10 ns, asynchronous to ``clk_core``; no other period is supported
     - AHB-Lite port and register file

Both resets are active low and asserted asynchronously. ``rst_core_n`` is released inside the block
through a two-stage synchronizer on ``clk_core``. ``rst_ahb_n`` is the bus's HRESETn, which the bus
releases synchronously to ``clk_ahb``. It is used directly, so the slave answers from the first
``clk_ahb`` edge after its release.

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 50 ns and ``rst_core_n``
bypasses its synchronizer. In functional mode both test inputs must be 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fill_data``
     - in
     - 192
     - core
     - eight samples; sample ``k`` in bits ``24k+23:24k``, I in the upper 12 bits, Q in the lower 12, both two's complement
   * - ``fill_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``fill_last``
     - in
     - 1
     - core
     - the beat is the last (511th) of a tile
   * - ``fill_ready``
     - out
     - 1
     - core
     - the block accepts a beat
   * - ``vec_data``
     - out
     - 64
     - core
     - result word of one pixel
   * - ``vec_valid``
     - out
     - 1
     - core
     - a vector is offered
   * - ``vec_last``
     - out
     - 1
     - core
     - the vector is pixel 63 of its tile
   * - ``vec_ready``
     - in
     - 1
     - core
     - the sink accepts the vector
   * - ``bmode_in``
     - in
     - 128
     - core
     - B-mode word from the beamformer
   * - ``bmode_out``
     - out
     - 128
     - core
     - the same word two cycles later
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ahb
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ahb
     - AHB-Lite slave outputs
   * - ``clk_core``, ``rst_core_n``, ``clk_ahb``, ``rst_ahb_n``
     - in
     - 1
     -
     - clocks and resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan enable and test mode, static in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - scan chains (eight from the slices, three core chains, one AHB chain)

Fill port
---------

A beat is transferred at a ``clk_core`` edge where ``fill_valid`` and ``fill_ready`` are both 1.
``fill_last`` is read only with a transferred beat. The sender may hold ``fill_valid`` low for any
number of cycles between beats. ``fill_valid`` may also fall before its beat is taken. ``fill_ready``
does not depend on ``fill_valid``.

Beat order
~~~~~~~~~~

A tile is 512 beats. Beat ``b`` (0 to 511) carries pixel offset ``j = b[8:5]``, firing
``f = b[4:1]`` and angle pair ``h = b[0]``. Sample ``k`` of the beat (0 to 7) belongs to angle
``2h + k[2]`` and pixel group ``g = k[1:0]``, that is pixel ``16g + j``. The sender therefore
delivers one pixel offset at a time with its whole ensemble, eight pixels abreast. For example,
beat 33 (``j`` = 1, ``f`` = 0, ``h`` = 1) carries firing 0 of angles 2 and 3 for pixels 1, 17, 33
and 49, and sample 6 of it is angle 3, pixel 33.

Framing
~~~~~~~

The block counts beats from 0 after each reset and after each tile. ``fill_last`` must be 1 on beat
511 and only there. Two faults are handled:

* ``fill_last`` on beat ``b`` < 511. The tile is dropped, a framing error is raised, and the next
  beat is beat 0 of a new tile.
* Beat 511 without ``fill_last``. The tile is dropped, a framing error is raised, and every beat up
  to and including the next one with ``fill_last`` is discarded. The beat after that is beat 0.

A dropped tile produces no vectors and takes no place in the output order. ``fill_ready`` stays as it
would otherwise be while beats are discarded. A sender that restarts in mid-tile, for example after
a reset of this block alone, therefore loses one tile.

Flow control
~~~~~~~~~~~~

When the vector sink keeps ``vec_ready`` at 1 and the configuration has ``enable`` set, the block
takes one tile every 1,024 cycles in steady state. A tile of 512 beats can arrive at one beat a cycle,
but its pixels are read and solved over 1,024 cycles, so ``fill_ready`` is 0 about half the time in a
sustained workload. It falls when the tile being written would overrun a region that has not been
read yet, or when ``enable`` is 0 at a tile boundary. With ``enable`` = 0 the block finishes the tile it is writing (including a
discard after a missing ``fill_last``) and then holds ``fill_ready`` at 0 until a configuration with
``enable`` = 1 is loaded. While it finishes a tile with ``enable`` = 0, it takes at most one beat
every other cycle. ``fill_ready`` is a register, so the block cannot see whether the beat in flight
carries ``fill_last`` and must not offer a cycle that would start a new tile.

Vector port
-----------

A vector is transferred at a ``clk_core`` edge where ``vec_valid`` and ``vec_ready`` are both 1.
Once ``vec_valid`` is 1, it stays 1 and ``vec_data`` and ``vec_last`` stay stable until the
transfer. ``vec_ready`` may change in any cycle, and no vector is lost or repeated whatever its
pattern. ``vec_valid`` does not depend on ``vec_ready``.

Vectors leave in tile order (the order in which complete tiles were written) and within a tile in
pixel order 0 to 63. ``vec_last`` is 1 on pixel 63. With ``vec_ready`` held at 1 and the fill port
kept busy, the block delivers one vector every 16 cycles on average.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - ``vx``, lateral velocity
     - signed, phase units (below), saturating
   * - 31:16
     - ``vz``, axial velocity
     - signed, phase units, saturating
   * - 47:32
     - power
     - ``min(65535, (R0_0 + R0_1 + R0_2 + R0_3) >> 13)``
   * - 59:48
     - coherence, mean of the four angles
     - unsigned, 1 integer and 11 fraction bits, saturating
   * - 61:60
     - alias hypothesis
     - ``00`` none, ``01`` +1, ``11`` -1
   * - 62
     - parity error in one of the pixel's 64 samples
     -
   * - 63
     - coherence below the threshold; both velocities are forced to 0
     -

Phase is in units of pi / 2^15, and a velocity LSB times a geometry coefficient of 1.0 gives one LSB
of phase. The arithmetic that produces each field is given in the specification, section Solver
arithmetic. The reference model implements it bit for bit.

B-mode pass-through
-------------------

``bmode_out`` in cycle ``n`` equals ``bmode_in`` in cycle ``n - 2``, every cycle. The two stages have
no reset, so neither reset interrupts the stream. After power-up the first two words out are
unknown.

AHB-Lite slave
--------------

The slave decodes a 4 KB window (``ahb_haddr[11:0]``). It takes a transfer in the address phase
when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1 (NONSEQ or SEQ). IDLE and BUSY get a
zero-wait OKAY response. A transfer with ``ahb_hsize`` other than 3'b010 (word) or with
``ahb_haddr[1:0]`` not zero gets the two-cycle ERROR response: ``ahb_hreadyout`` = 0 with
``ahb_hresp`` = 1 in the first data-phase cycle, then ``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1.
So does a write to one of the read-only registers ``ID``, ``TILES`` and ``PARITY_COUNT``. Such a
write changes nothing. Every other transfer completes with no wait state and OKAY.

A write takes effect at the end of its data phase, so a read of the same register in the next
transfer returns the new value. Word offsets that are not listed below read 0 and ignore writes with
OKAY. Reserved bits read 0.

The read-only write is decoded in the address phase with the size and alignment checks, so its
response has the same timing as theirs, back to back with legal transfers and in the first cycle
after ``rst_ahb_n`` rises. Release 1.2 answered such a write with OKAY and ignored it, and its ``ID``
read 0x56464501.

While ``rst_ahb_n`` is 0, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and transfers are ignored. A
transfer whose address phase is in the first ``clk_ahb`` cycle after ``rst_ahb_n`` rises is served
normally.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x56464502
     - identifier, [7:0] the design's revision, raised by every metal revision (0x01 in release 1.2)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``, [1] ``alias_en``, [2] ``parity_inject``, [3] ``update`` (write 1 to request, reads 1 until the update has completed), [4] ``queued`` (RO)
   * - 0x008
     - ``THRESH``
     - RW
     - 0
     - [9:0] ``coh_min``, coherence threshold
   * - 0x010, 0x014, 0x018, 0x01C
     - ``GEOM0`` to ``GEOM3``
     - RW
     - 0
     - angle ``a``: [15:0] lateral coefficient ``cx_a``, [31:16] axial coefficient ``cz_a``, both signed with 14 fraction bits
   * - 0x020
     - ``ERROR``
     - RW1C
     - 0
     - sticky errors: [0] parity, [1] framing
   * - 0x024
     - ``TILES``
     - RO
     - 0
     - snapshot of the number of tiles whose pixel 63 has been transferred on the vector port since the core reset, modulo 2^32
   * - 0x028
     - ``PARITY_COUNT``
     - RO
     - 0
     - snapshot of the number of transferred vectors with bit 62 set since the core reset, modulo 2^32

``coh_min`` is compared with bits 11:2 of the coherence field: a pixel is flagged when
``coherence[11:2] < coh_min``. With the reset geometry (all zero) the least-squares system is
singular and every velocity is 0.

Configuration update
--------------------

The datapath works from shadow copies of ``enable``, ``alias_en``, ``parity_inject``, ``coh_min``
and the four geometry words. Software changes them in three steps: it writes the registers, writes
``CTRL`` with ``update`` = 1, and polls ``CTRL`` until ``update`` reads 0. The value of ``CTRL``
written together with ``update`` is part of the new configuration.

On the request the register file copies the configuration into a transfer register and raises a
request to the core. The core then opens no new tile, lets the tile it is reading finish, lets the
lanes and solvers empty, loads its shadows from the transfer register and acknowledges. With the
core idle, ``update`` reads 0 within 250 ns of the write that requests it. In traffic the drain takes at most the rest of the open tile (up to 16
slots of 64 cycles), the read path (4 cycles), the slices' latency to their result (236 cycles), the
result's eight bytes on the slice port (8 cycles) and the collector's turn (3 cycles), 1,276
``clk_core`` cycles in all. With the handshake's two synchronizer round trips on top, an update
requested in sustained traffic completes within 11.3 us. A queued update completes within 11.3 us after
the update before it. Every pixel is therefore solved with exactly one configuration, and a
tile is solved with the configuration that was loaded when the core started reading it. The fill
writer takes ``enable`` and ``parity_inject`` at the first beat of each tile, so both apply to whole
tiles. ``update`` reads 1 from the write that requests the update until the handshake has fully
completed, including the return of the acknowledge to 0, and while a request is queued. ``update``
also reads 1 while the load that follows a core reset is in progress, and a request made then is
queued behind it.

A request made while ``update`` still reads 1 is queued, and ``queued`` reads 1. When the running
handshake completes, the register file copies the registers as they are then and starts the queued
update, so the last requested configuration always takes effect. Further requests while one is
queued merge with it. Software should not change the configuration registers while ``queued`` is 1
if it needs to know which values the queued update takes.

Status snapshots
~~~~~~~~~~~~~~~~

``TILES`` and ``PARITY_COUNT`` are copied from the core at each configuration load, including the
load that follows a core reset. After ``update`` returns to 0 they show the counts as of that load.
Between loads they keep their values, so software refreshes them by requesting an update.

Errors
~~~~~~

A parity error is raised for every transferred vector with bit 62 set, and a framing error for every
dropped tile. Each sets its sticky bit in ``ERROR`` within 16 ``clk_ahb`` cycles. Writing 1 to a
bit clears it. When an error arrives in the same cycle as the write that clears its bit, the bit
stays set. Errors that arrive while the AHB side is in reset set their bits after the reset ends.

Parity injection
~~~~~~~~~~~~~~~~

While ``parity_inject`` is set in the configuration taken at a tile's first beat, sample 0 of every
beat of that tile is stored with its parity bit inverted. Pixels 0 to 15 of that tile then carry the
parity flag (bit 62), and their velocities are computed as usual. Other pixels are unaffected.

Resets of one domain
--------------------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` clears the fill writer, the region and tile state, the lanes, the solvers, the result
buffers, the reorder state and the status counters. ``fill_ready`` and ``vec_valid`` are 0 while it
is asserted and until the first configuration load after its release. Tiles in flight are lost, and
vectors resume with the first complete tile written after the release. The shadows are cleared, and
after release the core requests a configuration load by itself. The register file answers with the
configuration of the last update requested by software since the last AHB reset, or with the
register reset values if there has been none. A configuration half-written by software is never
loaded. The core's request is a level from the first ``clk_core`` cycle after the release until the
load, so the register file starts no handshake while the core is held in reset. An update that
software requests during the reset starts at once, and the load after the release takes its
configuration. ``fill_ready`` rises at most 40 ``clk_core`` cycles after ``rst_core_n`` rises,
provided that ``rst_ahb_n`` has been high for at least 16 ``clk_ahb`` cycles, no update is in
progress, and the configuration loaded has ``enable`` = 1. The AHB side stays accessible
throughout, and ``TILES`` and ``PARITY_COUNT`` read the last snapshot until that load replaces it
with zeros. An error event may be lost if ``rst_core_n`` falls within 16 ``clk_ahb`` cycles after it.
For an event that arrives while ``rst_ahb_n`` is 0, that window lasts until 16 ``clk_ahb`` cycles
after ``rst_ahb_n`` rises.

AHB reset alone
~~~~~~~~~~~~~~~

``rst_ahb_n`` restores the register reset values, clears ``ERROR`` and the snapshots, and cancels
a queued update. The core keeps its shadows and keeps running. An update that the core has already
seen completes with the contents of the transfer register, which the reset does not change. An
update that the core has not yet seen is cancelled. After the release the register file waits until
any update in progress has completed before it starts a new one. A request written in that time is
queued, so ``update`` reads 1 until it has completed.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - events
     - outcome
   * - a bank written and read in one cycle
     - never at one address: a region is written only after its last read and read only after its tile is complete
   * - several slices offering a result in one cycle
     - the collector gives each slice a turn one cycle in four; the order is free and does not affect the vector order
   * - update request while a tile is being read
     - the tile finishes with the old configuration; the next tile opened uses the new one
   * - register write while an update is in progress
     - the transfer register is unchanged; the value takes effect with the next update
   * - update request while an update is in progress
     - queued, one deep; the registers are copied when the running update completes
   * - ``parity_inject`` changed while a tile is being written
     - takes effect from the first beat of the next tile
   * - error event and its write-one-to-clear in one cycle
     - the bit stays set
   * - core load request and software request at once
     - one update serves both
   * - ``fill_last`` on a beat other than 511, or beat 511 without it
     - framing error, tile dropped, as in Framing
   * - ``vec_ready`` falling while ``vec_valid`` is 1
     - the vector is held and transferred when ``vec_ready`` returns

Slice result port
-----------------

Each ``vfe_slice`` hands its results to the top's collector on the port below, on its south edge.
All four signals are on ``clk_core``, and the slice drives its three outputs straight from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``res_data``
     - out
     - 8
     - one byte of the result word offered
   * - ``res_tag``
     - out
     - 8
     - reorder address of that result, as it came with ``lane_tag``
   * - ``res_valid``
     - out
     - 1
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - the collector takes the result at this edge

A result is offered from the cycle in which ``res_valid`` rises, or from the cycle after a transfer
when the next result arrived at the edge of that transfer. We number the cycles of an offer from
k = 0. In cycle k, ``res_data`` carries byte k mod 8 of the result word, that is bits
``8(k mod 8) + 7`` to ``8(k mod 8)``, so the word arrives least significant byte first and its
bytes then repeat until the transfer. Once ``res_valid`` is 1, it stays 1 and ``res_tag`` stays
stable until the transfer.

The result is transferred at a ``clk_core`` edge where ``res_valid`` and ``res_ready`` are both 1. The
collector drives ``res_ready`` from a register and raises it no earlier than cycle k = 8 of an offer,
after it has captured all eight bytes. It takes every slice's result in that slice's turn, one cycle
in four, so a transfer ends at one of cycles 8 to 11 of the offer.

A slice holds one result. Its solver delivers results on a fixed cycle of the 64-cycle pixel grid
and cannot wait, so the next result can arrive at the edge that ends cycle k = 63 of an offer. The
top must therefore take every result by the end of cycle k = 63, with ``res_ready`` at 1 in one of
cycles 8 to 63. A transfer at the end of cycle 63 is legal, and the next result then starts its
offer in the following cycle. A result still offered when the next one arrives is overwritten, and
the slice flags this in simulation. The collector's longest offer of 11 cycles leaves 53 cycles of
the bound unused.

For example, a result ``0x8123456789ABCDEF`` with tag ``0x25`` is offered from cycle 236 after its
``lane_start``, and the slice's turn comes at cycle 245:

.. list-table::
   :header-rows: 1

   * - cycle
     - 236
     - 237
     - 238
     - 239
     - 240
     - 241
     - 242
     - 243
     - 244
     - 245
   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``res_data``
     - EF
     - CD
     - AB
     - 89
     - 67
     - 45
     - 23
     - 81
     - EF
     - CD
   * - ``res_ready``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1

``res_valid`` is 1 and ``res_tag`` is ``0x25`` in all ten cycles. The result is transferred at the end
of cycle 245, and ``res_valid`` falls in cycle 246. The slice's next result, if its pixel follows on
the grid, is offered from cycle 300.
