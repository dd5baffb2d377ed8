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
     - runs synth-1 (49,600 cells a slice) and slice-place-5 (outline
       derived again, 44.5% after placement)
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
     - runs flat-1 and flat-10: the row 4 hop meets setup at SS by 105.4
       and then 188.8 ps, with each lower slice taking at most 134 ps and
       then 128 ps of it
   * - R7
     - M6 is horizontal, so over the counter memories only M5 runs
       vertically, and it also carries their supply straps.
     - minor
     - Lanes run vertically on M5 (M3 away from the memories) and shift on
       M4 and M6; strap positions over each memory are reserved first.
     - run slice-place-4 puts the counter memories in north slot 3, under
       no lane; routing not run yet

Review of the specification
---------------------------

The specification and the plan as written for the RTL (new counting scheme,
deskew write queues, resets of one domain, live readout) were reviewed again in
the same way, by a reviewer given only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The round-half rule "any block of a half other than the previous
       round's" flips back to the old half one round after a tick whenever
       the skew is two blocks or more, because early lanes still hold
       old-half blocks.
     - serious
     - A round takes the newer half when it holds both; after a switch the
       stream cannot switch again until a round carries only the new half.
     - bench run ``test=skew_tick``; deskew unit bench
   * - S2
     - A reset of one domain can make a toggle handshake see a request edge:
       a core reset replays the last request (a ``CTRL`` write), and a fabric
       reset during a frozen read lets the old answer complete the first new
       read when the sequence bits match.
     - serious
     - The fabric reset level is synchronized into the core domain, and the
       readout master discards the answer of a request already on a chain and
       takes no new request until then. After its own reset the readout
       master takes a request only once it has seen the request level low,
       so a request left high by a short core reset is not replayed.
     - bench runs ``test=core_reset`` (read ``CTRL`` after the reset) and
       ``test=fabric_reset``
   * - S3
     - A lane restart (spacing violation, mode change, ``ENABLE`` low) is
       undone by block-lock write-backs still in the pipeline, so a lane can
       read locked again at once, or count lock losses that the specification
       says are not counted.
     - serious
     - A write-back whose lane restarted after its read is dropped.
     - bench run ``test=lock_loss``; block lock unit bench
   * - S4
     - The slice needs about 8,800 flops by its own storage, not 6,500, so
       114 x 122 um is over 46%; memory inputs need about two hold buffers
       each, not 400 in all.
     - serious
     - The outline is derived from the first synthesis and placement.
     - runs synth-1 and slice-place-5: 144.72 x 163.62 um at 44.5%
   * - S5
     - Sixteen entries a lane do not hold 180 ns of skew once chunk
       quantization (up to 14.2 cycles), slot arbitration and the read
       latency (about 14 cycles) are added: about 226 cycles arrive against
       about 216 tolerated.
     - serious
     - Eighteen entries a lane at 100G (90 of each memory's 128 words), 259
       cycles, and 36 at 40G.
     - deskew unit bench at 180 ns with quantized arrivals; bench run
       ``test=skew_tick``
   * - S6
     - With two counter banks a pending register can wait 256 cycles if
       readout took one cycle in two, and the drain then needs 526 cycles
       against the 512-cycle guard.
     - serious
     - Readout takes at most one cycle in ten (one request on a chain, a
       round trip of ten cycles or more), so a two-bank wait is at most 141
       cycles and the drain 411. Two banks are built.
     - pending-register sizing in the plan; event router unit bench
   * - S7
     - Register chain budgets of 300 ps in and out let both slices use 562 ps,
       1,134 ps in all against 862.
     - minor
     - 440 ps in and out, so that the two budgets cover the period and the
       channel.
     - sign-off port budgets; run flat-1 (every path between slices meets)
   * - S8
     - The memories' 218 ps clock-to-output is a typical figure, so memory
       paths at the slow corner are optimistic.
     - minor
     - Memory figures are marked as estimates, and the 10% derate on their
       typical view is applied in every corner.
     - sign-off timing notes
   * - S9
     - The alarms were planned on M6 down the centre channel, but M6 is
       horizontal.
     - minor
     - Alarms run on M7.
     - the top is routed (runs top-route-2 and signoff-top-2); which layers
       the alarm nets took was not inspected
   * - S10
     - Scan, reset, ``slice_id``, ``scan_en`` and ``scan_mode`` had no
       budget.
     - minor
     - Budgets or case analysis for each, with reasons.
     - early sign-off in CI

Cases from a later review of the plan
-------------------------------------

A second review of the plan raised four cases against the design as built.
Each was written as a directed test from the specification and run on the RTL
without changes, and each passes. ``make check-review`` runs them. ``make
check-review-test`` shows that each test fails on a planted fault: a readout
master that keeps the abandoned answer, an AHB data phase flag cleared by the
reset, a slice held in reset 30 cycles after the top, and a deskew of 16
entries a lane.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A frozen read, the first since a reset, waits in rx0 for the drain
       guard when a fabric reset of four cycles clears the fabric side. The
       slice still answers it later. The next read (another counter) carries
       the same sequence bit, so the late answer would complete it with the
       wrong value and OKAY. Two fabric resets in one guard, and two answers
       merged on one response chain, are variants.
     - serious
     - After a fabric reset the readout master keeps the abandoned request
       outstanding, drops its answer and starts no request until it has
       come. A core reset clears it.
     - bench run ``test=review_abandoned_read`` (``make check-review``)
   * - C2
     - A transfer in the first fabric cycle after ``rst_fab_n`` rises is
       taken while the slave's logic is still in reset and is lost, also
       when the address phase completes on another slave's ready while this
       slave's ``ahb_hreadyout`` is low.
     - serious
     - The address phase is captured outside the reset. A captured transfer
       holds ``ahb_hreadyout`` low until the reset has ended and is then
       carried out.
     - bench run ``test=review_first_fabric_cycle`` (``make check-review``)
   * - C3
     - Slices leave reset one or two cycles apart, so a tick in the first
       cycles after a core reset can reach some slices in reset and leave
       their interval numbers different for good.
     - serious
     - The top passes no tick until eight cycles after its own core reset
       has ended. The first tick passed is sampled nine cycles after the
       top's reset synchronizer releases, and a slice can leave reset up to
       14 cycles after the top and still take it.
     - bench run ``test=review_tick_release`` (``make check-review``)
   * - C4
     - With 180 ns of skew, a late lane whose blocks end one bit into a chunk
       and PCS lane 19 sending chunks four cycles apart, sixteen entries a
       lane overflow at 100G.
     - serious
     - Eighteen entries a lane at 100G and 36 at 40G. In the worst case the
       early lane's block that reuses an entry arrives 31 cycles or more
       after the late lane's block in that entry, and the deskew still holds
       with 18 cycles more skew.
     - deskew unit bench ``+case=worst`` (``make check-review``), which
       fails with 16 entries (``make check-review-test``)

Writing C2 showed a weakness of its fix. The data phase flag of the AHB
slave has no reset, so that it can take a transfer while the synchronized
reset is still asserted. If the flag powers up set and ``ahb_hready`` comes
only from this slave's ``ahb_hreadyout``, the slave holds ``ahb_hreadyout``
low through reset and then serves a transfer that no master issued. A bus
whose ready is high during reset, as an AHB-Lite interconnect drives it
with no slave selected, clears the flag in the first cycle. Four-state
simulation shows the same loop as an unknown that never resolves, so the
review runs start every register at 0. The design is not changed for it,
and the integration note in the specification states the bus's duty.

Review of the change for release 1.1
------------------------------------

The change request of release 1.1 (alarms of a disabled client read clear)
was reviewed before the RTL in two rounds. The first round (C1.1 to C1.5)
settled what the request left open. The second was made by a reviewer given
only the requirements and the changed sections of the specification (Alarms,
the ``CTRL`` register and mode, the register chain, the top's registers and
resets), who worked concrete cases through them (R11.1 to R11.8). Each
finding has its failing case, the fix that the specification or the flow
carries, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1.1
     - Lane 7 takes its 65th invalid header in cycle W, the cycle of the
       ``ENABLE`` = 0 write. ``alarm_out`` is 001 in W+1, since ``ENABLE``
       still read 1 in W, and 000 from W+2: one 0.89 ns pulse, which the
       2.5 ns fabric synchronizer catches on about one phase in three.
     - minor
     - The mask takes the enable register as it is, so it acts from W+2
       with no added stage and the alarm latency stays as it was. The
       specification states the pulse and that the fabric registers may or
       may not take it.
     - bench run ``test=alarm_disable`` (a condition rising in W, both
       outcomes accepted)
   * - C1.2
     - A healthy 100G client is enabled again. From W+2 the alarms read 011;
       loss of lock clears after about 200 blocks a lane, but alignment
       needs two markers and the deskew start, so ``ALARMS``,
       ``ALARM_STICKY`` and ``TOP_STATUS`` bit 2 show loss of alignment for
       up to 0.95 ms at 100G (specification, section Alarms).
     - serious
     - After ``ENABLE`` returns to 1 the alarms follow the live state, as
       after a reset; holding them clear would hide a client that never
       locks. The specification gives the bound in blocks and the
       integration notes give the period.
     - bench run ``test=alarm_disable`` (011 checked until the lanes lock
       and align)
   * - C1.3
     - Slice rx2 is disabled with a dark client and reads 000. A core reset
       returns every slice's ``CTRL`` to ``ENABLE`` = 1, so afterwards
       ``alarm_rx2`` reads 011 while every slice access ends with ERROR
       until ``TOP_STATUS`` bit 0 falls.
     - serious
     - The reset value stays (release 1.0 behaviour). The specification
       and the integration notes give software's sequence: wait for bit 0
       to fall, write the slice registers again with ``CTRL`` last and
       retry on ERROR, then clear ``ALARM_STICKY``.
     - bench run ``test=alarm_disable`` (core reset with a slice disabled,
       pins compared through and after it)
   * - C1.4
     - The planned test "disable a slice during a core reset" cannot
       happen, since that write ends with ERROR and never reaches the slice.
     - minor
     - The test writes ``CTRL`` during the core reset and checks that the
       write ends with ERROR and changes nothing.
     - bench run ``test=alarm_disable``
   * - C1.5
     - The top counts each slice's power from the slice's own whole run.
       On a fresh build without a passing slice run the top's record run
       writes its power without the slices (14.19 mW against 664.94 mW in
       1.0), and its release run then fails ``record``.
     - serious
     - ``make record`` runs the slice's whole sign-off with ``--record``
       into the folder that the top reads before the top's record runs;
       the figures are committed and ``make signoff`` runs on a clean
       checkout of that commit, the slice first. In release 1.1, whose
       slice run said OPEN, the top took each slice at the power typed in
       its configuration (``power.macro_mw``), which a check of the project
       held to the slice run's figure. From release 1.1.1 the slice's run
       passes and the top takes the power from it again, as in release 1.0.
     - the release procedure in the README and ``make record``, run for
       release 1.1 (runs/release-1.1.rst) and release 1.1.1
       (runs/release-1.1.1.rst)
   * - R11.1
     - The row 4 slice answers a ``CTRL`` write in W+3 while the masked
       alarm reaches the pin only in W+4 or W+5, so the stated order of
       write completion against the pin does not follow from the stated
       latencies, and a two-stage synchronizer could still hand a stale
       value to an ``ALARMS`` read issued as the next transfer.
     - serious
     - The claim was measured on the RTL before it was kept: over 25
       writes whose following transfer met the pins at 25 points of the
       core cycle, the pins had changed 5 to 8 core cycles before that
       transfer sampled them on row 4 slices, 7 on row 3 and 8 to 11 on
       row 1. In row 4 the pins change on the edge where the acknowledge
       rises, and the margin comes from the fabric side's answer stage.
     - bench run ``test=alarm_disable`` (``ALARMS`` read and
       ``ALARM_STICKY`` clear as the next transfers)
   * - R11.2
     - A condition that rises in W sets an ``ALARM_STICKY`` bit through the
       one-cycle pulse of C1.1, and the clear that software issues next can
       meet the pulse and be lost.
     - serious
     - Not changed in the design: the change request keeps the mask on the
       enable register with no added stage (C1.1). The specification states
       that a bit set so clears with the next write of one, since the
       disabled client's alarm then stays 0.
     - bench run ``test=alarm_disable`` (both outcomes accepted, a second
       clear checked)
   * - R11.3
     - A ``CTRL`` write cut by a short core reset could be carried out by
       the core side after the reset while the fabric side has ended it with
       ERROR, leaving a slice disabled that software believes enabled.
     - serious
     - Not possible in the design as built: after a core reset the readout
       master takes no request until the request level has been low once,
       so a request issued before or during the reset is never carried out
       after it (release 1.0 RTL). The bench checks it for ``CTRL``.
     - bench run ``test=alarm_disable`` (``CTRL`` write during the core
       reset ends with ERROR and ``CTRL`` reads its reset value)
   * - R11.4
     - If the alarm return flops reset to 0 the pins read 000 through a core
       reset.
     - serious
     - They reset to 1 (release 1.0 RTL). The specification now states it,
       with the bound on the pins.
     - bench run ``test=core_reset`` (pins at 111 in reset)
   * - R11.5
     - With only the minimum four core cycles of reset, the return path may
       not yet show 111.
     - minor
     - The return flops are reset by the top's own synchronizer, so the pins
       read 111 within four cycles; the specification states the bound.
     - bench run ``test=core_reset``
   * - R11.6
     - ``TOP_STATUS`` bit 2 could lag ``ALARMS`` by a fabric cycle.
     - minor
     - Bit 2 is the OR of the unmasked bits of the same sample as
       ``ALARMS`` (release 1.0 RTL); the specification now says so.
     - bench run ``test=alarm_disable``
   * - R11.7
     - A short core reset from outside leaves no sticky record, and software
       polling ``TOP_STATUS`` bit 0 may miss it.
     - minor
     - The specification states that a 1 in ``ALARMS`` or ``ALARM_STICKY``
       of a client that software disabled means that a core reset has
       enabled it again. No new register is added.
     - bench run ``test=alarm_disable`` (core reset with a slice disabled)
   * - R11.8
     - The time to align after re-enable was given as 0.5 ms, with no
       bound in blocks. Block lock, two marker periods of marker lock and
       two and a half marker periods of deskew bound it at 0.95 ms at 100G
       and 0.48 ms at 40G.
     - minor
     - The specification gives the bound in blocks.
     - bench run ``test=alarm_disable`` (short ``AM_SPACING``)

The reviewer also listed places where the text lacked a number or was
ambiguous. The specification now states the bit order of alarm values, that
``STATUS`` and the lock registers show the cleared lane state while a client
is disabled, that ``ALARMS`` can show a mix of old and new bits for one
fabric cycle, that a core reset returns every slice register to its reset
value, and that both resets must follow scan shifting.

Review of the deskew start rule
-------------------------------

The deskew could start lanes on markers of different marker periods and still
report alignment. With ``AM_SPACING`` = 16, one lane 4 blocks ahead of the
other 19 and that lane the last to gain marker lock, the 19 lanes started on
the marker of one period and the early lane on the next one, 15 blocks out of
step. Its buffer never overflowed, so the deskew stayed aligned with every
count after it wrong (1,106 ``FRAMING_ERRORS`` and no ``FRAMES_OK`` in an
interval of clean traffic). The start state now returns to wait once the first
lane to start has delivered ``AM_SPACING`` / 2 blocks while a lane has not
started (specification, section Deskew). The changed section was then given,
with the requirements, to a reviewer who had no part in it, who worked the
cases below through it. Each has the fix that the specification or the design
carries and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The case above: a split start at a short marker period aligns the
       lanes a period apart and stays aligned.
     - serious
     - The start rule above, in both modes and on every entry to start
       (reset, loss, enable, mode change), since each passes through wait.
     - bench run ``test=deskew_period`` (fails on the deskew without the
       rule); deskew unit bench ``+case=split`` at spacings 16 and 32, in
       both modes (fails without the rule)
   * - D2
     - The wait state ends when the last lane gains marker lock, so a split
       start is the normal case. At the default spacing the first lane's
       buffer overflows after 19 blocks, long before half a period, and the
       text counted ``ALIGNMENT_LOSSES`` for an overflow without saying
       whether that held in start. A lock loss in start was not covered.
     - serious
     - The design returns to wait from start on a lock loss, a buffer
       overflow or a queue overflow and counts nothing; a queue overflow
       sets ``STICKY.DESKEW_OVERFLOW`` in either state. The specification
       now says so and gives the 19 and 37 blocks.
     - deskew unit bench ``+case=split`` at spacing 256 and
       ``+case=start_loss``
   * - D3
     - The tolerated skew did not say where it is measured. A line skew of
       7.5 block periods at spacing 16, with one lane's blocks completing
       14.2 cycles late in their chunks, reaches the deskew as 8.5 block
       periods and can align the lanes a period apart.
     - serious
     - The specification measures the skew between the lanes' marker
       arrivals at the deskew, late completion and bunching included.
     - deskew unit bench ``+case=skew_limit`` (7 block periods at spacing
       16, on one period and split)
   * - D4
     - At the smallest spacings the text gave (32 at 100G, 60 at 40G) the
       margin to the bound was 0.3 block periods at 100G and under one 40G
       block, and a skew of exactly half a period is decided by the cycle
       in which the threshold and a marker meet.
     - minor
     - The specification gives 36 at 100G and 66 at 40G, each with more
       than a block period to spare, and leaves a skew of half a period or
       more outside what the deskew tolerates. Writing the unit bench's
       cases showed that bunched chunks bring the first lane's blocks up to
       10 cycles early, which the bound now subtracts: at spacing 34 a skew
       of 240 cycles (16.7 block periods) with the first lane bunched never
       aligned, and without bunching it aligned.
     - deskew unit bench ``+case=skew_limit``; the sweep around the bound that the review proposed was not
       run, and no case runs at the bound with bunched chunks
   * - D5
     - With ``AM_SPACING`` from 8 to 35 (100G) or 65 (40G), a skew inside
       180 ns can keep the deskew from aligning, and no counter or sticky
       bit records a return from start.
     - minor
     - The specification states that a smaller spacing covers less skew.
       Loss of alignment shows in ``STATUS`` and the alarms; no register is
       added.
     - analysis
   * - D6
     - A write of ``AM_SPACING`` while the lanes are locked was not
       defined.
     - minor
     - The specification asks for the write while the client is disabled.
     - not run
   * - D7
     - "Markers are never written" could mean blocks that match a marker, so
       that a marker with a bit error would be written as data.
     - minor
     - The specification names marker positions of the marker lock, which
       is what the design uses.
     - analysis of the design only: no bench run corrupts the marker
       bytes of a locked lane
   * - D8
     - The time to align was loose, and the 40G figure after ``ENABLE``
       returns to 1 was rounded down.
     - minor
     - The specification gives the bound of two and a half marker periods
       with its parts, and 0.48 ms at 40G.
     - deskew unit bench ``+case=split`` (time from ``lanes_ready`` to
       aligned checked against two and a half periods)

The reviewer also proposed another rule: leave wait only in a cycle in which
every lane is at least half a period past its last marker position, so that
every lane's next marker is of one period and no start needs to be undone. It
needs each lane's marker count from the alignment in the deskew, where the
chosen rule needs one counter, so it was not taken.
