Escanaba-PMON design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
worked through a concrete failing case, and the plan carries its fix. Each
serious finding is covered by a named testbench run or flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An error burst makes both blocks of every cycle errored, so one bank
       would get two updates of one counter a cycle, and a stream of
       two-block runts ends 0.69 frames a cycle with several counters each.
       The tap cannot stall, so counts are lost.
     - serious
     - Every update carries an addend. Each counter has a pending-update
       register per half that merges all events of a cycle, sized from the
       worst case; each bank serves them round robin. An overflow sets a
       sticky bit.
     - bench run ``test=error_burst``
   * - R2
     - A frame tagged with the old half lands about 220 cycles after the tick,
       after a readout of that half has started. A readout and an update of
       one word in one cycle read an undefined word, and a 64-bit value read
       as two words can tear across a carry.
     - serious
     - A 512-cycle drain guard before the frozen half is read; readout goes
       through the update forwarding compare, half included; the low-word
       access reads all 64 bits and latches the high word; every response
       carries the interval number; a tick inside the guard is ignored and
       counted.
     - bench run ``test=tick_drain``
   * - R3
     - The core is held in reset during a counter read, so the AHB slave
       waits for ever (case A). A fabric reset during a readout clears the
       fabric side, and a late acknowledge completes the next read with the
       previous counter's data (case B).
     - serious
     - The fabric side synchronizes the core reset level and answers ERROR
       while the core is in reset and until the handshake is idle. Each
       request carries a sequence bit; after a fabric reset the readout
       master takes and discards the answer of a request already on a chain.
     - bench runs ``test=core_reset`` and ``test=fabric_reset``
   * - R4
     - 4,100 um2 of cells and 2,060 um2 of memory in 110 x 122 um is 45.9%
       before feedthrough repeaters, hold buffers and the clock tree, which
       take it to 47.3%.
     - serious
     - Slices of about 114 x 122 um, flush with the long edges, a 12 um
       centre channel, and those cells as their own lines in the area table.
     - first synthesis and placement of the slice, recorded in runs/
   * - R5
     - With 180 ns of skew a tick splits rounds, so frames of one half
       interleave with the other's and the two directions of a client split
       at different frames.
     - minor
     - Each deskew entry keeps its half, and a round takes the half of its
       latest-arriving block.
     - bench run ``test=skew_tick``
   * - R6
     - The row 4 tap hop is 485 to 510 um, not 400, so a feedthrough budget
       from 400 um is too kind.
     - minor
     - The bus plan uses 500 um and about 150 um (100 to 120 ps) a slice.
     - flat timing of the row 4 hop at both corners (not run yet)
   * - R7
     - M6 is horizontal, so over the counter memories only M5 runs
       vertically, and it also carries their supply straps.
     - minor
     - Lanes run vertically on M5 (M3 away from the memories) and shift on
       M4 and M6; strap positions over each memory are reserved first.
     - slice placement run, recorded in runs/
