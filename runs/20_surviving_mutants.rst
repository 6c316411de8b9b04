Surviving mutants
=================

``signoff run ... --only lock,design,bench,coverage,mutants`` passed at both levels at f15dc9c and
again at d907970, with nine survivors between them. Each was examined against the specification.
One got a new test, and the other eight were run side by side with the unchanged design on the same
stimulus, comparing every output port (``fill_ready``, ``vec_*``, ``bmode_out``, ``scan_out``,
``ahb_*``) at every clock edge over all eleven bench runs, with slice mutants applied to all four
slices. None of the eight changed a port in any cycle; the one that got a test changed 226
port-cycles in the same harness, which shows that the harness sees a difference. The harness is a
development aid and is not in the repository.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
     - Reason
   * - top 8, ``vfe_mult`` low carry of MY stuck at 0 (slice 1)
     - caught by ``test=registers`` at d907970
     - The low carry is 1 only when operand a is 0, so the mutant turns a zero product into -2^18.
       Configuration G makes the normal matrix's off-diagonal exactly 0 and tile 20 keeps A00 small,
       so the error reaches ``vx``.
   * - top 4, fill writer frees one region too many after a dropped tile
     - no port change
     - The extra region belongs to an older tile that the reader has always released before the
       restarted writer reaches it. A development run dropped tiles at 14 beat positions with the
       writer behind the reader.
   * - top 13, crossbar slot tag one cycle early (slice 3)
     - no port change
     - The tag changes on the last sample of a pixel, and the lane takes it on sample 0 only.
   * - top 93, channel C2 reads row 3 while its lane is idle
     - no port change
     - No lane takes the data while ``lane_valid`` is 0.
   * - top 97, gain clock gate always enabled (slice 2)
     - power only
     - In idle the extra loads write 0 over 0.
   * - slice 103, tag clock gate enabled on samples 1 to 63
     - power only
     - The tag is constant through a pixel, so it is loaded with the same value.
   * - slice 7, result buffer spare entry loaded without a waiting head
     - not reachable from the top
     - Pushes of one slice are 32 cycles apart and the collector serves every slice within about
       5 cycles, so the spare entry is never used in the top. Coverage lists that path as never reached.
       A slice-level bench that holds ``res_ready`` low would show it.
   * - slice 90, rotator 0 busy condition inverted
     - no port change
     - The extra results come only while the rotator is idle and are overwritten before the solver
       takes the pixel. The lane's own assertion fires on it, but mutants are simulated without
       assertions.
   * - slice 91, rotator 1 width reloaded every step
     - not reachable from the top
     - It shows only if the two lanes hand over off their 16-cycle grid, which the top never does.

The three "not reachable" and "no port change" cases of the slice are a weakness of testing the slice
only where it stands. A slice-level bench with its own stimulus on the result handshake and the lane
hand-over is the test that would reach them.
