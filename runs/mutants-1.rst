mutants-1: tests for the slice's mutant survivors of release 1.0
================================================================

Sign-off's mutant check of the slice left five survivors on the release 1.1
RTL before this work (``--only mutants``, 27 of 30 caught, 18 of 20 in
control): survivors 2, 8 and 26 of the whole draw, and 95 and 107 of the
control draw. Each was planted by hand in a scratch copy of the RTL and run
against the bench. The design and the draw are unchanged.

=================================== ============================ ===============================
Survivor                            Now                          By
=================================== ============================ ===============================
2: ``pmon_block_lock.sv:123``,      caught                       ``test=lock_loss``
flush sets ``s1_accept[0]``
95: ``pmon_router_arbiter.sv:138``, caught                       ``test=back_to_back``
group 1's local pointer stuck
26: ``pmon_alignment.sv:295``,      equivalent at every port     argument below, lemmas proved
``~flush`` stuck at 1
8: ``pmon_event_router.sv:332``,    survives                     no test
``pending[4]`` of counter 15
107: ``pmon_interval.sv:37``,       survives                     beyond any simulation's reach
interval bit 14
=================================== ============================ ===============================

After the new checks the draw catches 28 of 30 and 19 of 20 in control
(``--only mutants``, -j 4).

Survivor 2, block lock flush
----------------------------

On a flush the mutant sets ``s1_accept[0]`` instead of clearing it, so after a
one-cycle restart a stale slot 0 operation writes the lane state that was
read before the flush back into its lane, and that lane reads locked again at
once. A held restart (``ENABLE`` = 0) or a reset only reads cleared state, and
the bench's earlier mode changes were undone before ``BLOCK_LOCK`` was read.
``lock_loss`` now reads ``BLOCK_LOCK`` of slice 5 right after its write to the
40G mode. The specification clears every lane's lock on a mode change, and no
lane can lock again within one register read. Slice 5 is locked on all 20
lanes with both slots full, so the check does not rest on timing::

  slice 5 register 0x09: read 0x1 (1), expected 0x0 (0)     (mutant planted)

The same read in ``workload`` also caught it, but it moved that run's later
timing, and mutant 27 (``pmon_block_lock.sv:75``), which ``workload`` catches,
then survived. The read stays in ``lock_loss`` only. Mutant 27 is caught in
``workload`` by the timing of a spacing fault, so that catch is fragile.

Survivor 95, group pick of the bank arbiter
-------------------------------------------

The mutant keeps the local round-robin pointer of group 1 of bank 1 from
moving, so the group always serves its lowest request. Group 1 holds half 0
of counters 33 to 63 (the odd FEC histogram bins, ``FEC_LANE_SYMBOLS_1`` and
``_3`` and the odd ``BIP_ERRORS``). The earlier check ran in half 1. The end
of ``back_to_back`` now runs in interval 2 (half 0 active) with an FEC report
every cycle and BIP errors on slice 0, waits three marker rounds and reads
``BIP_ERRORS_1``, 3, .. 11 live. Each must hold every error reported 100
cycles or more before the read, by the round robin over pending updates that
the specification gives::

  live BIP_ERRORS_1 of slice 0 under FEC load gave 69, expected 77 to 80     (mutant planted)

Survivor 26, alignment flush: equivalent at every port
------------------------------------------------------

The mutant drops ``~flush`` from ``out_valid``. The flush is the OR of the
synchronized reset and ``restart``, which also reach the deskew.

#. The two designs differ only in cycle F+1 after the first cycle F of a
   flush, since ``a1_live`` is 0 in every later flush cycle.
#. ``out_valid`` feeds only the deskew's ``in_valid``, which loads
   ``arrival_valid`` and clocks the arrival data flops. Those are read only
   through ``arrival_valid``, so the difference can only be
   ``arrival_valid`` in F+2.
#. The flush puts the deskew in WAIT at F+1. At F+2 it is WAIT, which drops
   the extra valid, or START if ``arrival_ready`` was 1 in F+1. In that case
   ``arrival_ready`` is 0 in F+2, because the alignment clears
   ``lanes_ready`` on a flush too (``pmon_alignment.sv:323``), so the deskew
   leaves START and is in WAIT again at F+3 in both designs, with the same
   ``restart_pending``, alignment loss and overflow.
#. In START at F+2 no lane has started (the start flags were cleared in F
   and F+1), so nothing is written to the memories or tags. A lane start
   recorded at F+3 is not read in WAIT and is cleared at that edge. From F+4
   the two deskews hold the same state.

Steps 3 and 4 were proved by k-induction (sby with Yosys and ABC) on the
deskew with the alignment's ``lanes_ready`` flop in front and every other
input free, from any start state: in F+2 no start flag is set, no slot
writes, the state is not ALIGNED and a START state leaves; in F+3 the state
is WAIT. A control run that asserts no lane start in F+2 fails at step 3, so
that case is reached. A proof of the whole two-copy miter of the deskew was
tried and stayed undecided after 27 minutes (a control with the
``lanes_ready`` clear removed fails it in 5 steps). The argument above, with
the lemmas, is what stands; the proof files are not kept in the repository.

Survivor 8, bit 4 of a pending update
-------------------------------------

The mutant holds bit 4 of counter 15's pending register (``BIN_65_127``, a
one-bit addend) at 0, so it shows only if that register collects 16 frames of
65 to 127 octets between two grants. Counter 15 is word 7 (half 0) or word 71
(half 1) of bank 1; word 7 lies in arbiter group 0, word 71 in group 4. What
follows is a bound on the wait, written from the RTL, not a proof that 16
cannot be reached. The steps name word 7; word 71 is the same with the
halves exchanged.

#. Frames. The frame parser counts octets only in data and terminate blocks
   after the start block, at most 8 a block, so a frame of 65 octets or more
   takes its start block and at least 9 more. The stream carries two blocks a
   cycle, so two ends of such frames are at least 5 cycles apart, and 16 of
   them span at least 75 cycles: the word must wait 75 cycles or more for its
   grant.
#. Groups. The group pointer is a round robin, so between two grants of
   group 0 every other group is granted at most once. Counters 92 to 127 are
   reserved and never request, which leaves groups 3 and 7 of bank 1 empty;
   group 0 is therefore granted at least once in every six grants. A grant
   issues in every cycle in which the readout does not claim the bank.
#. Words. Within the group the local pointer is a round robin too, so while
   word 7 requests, each of the other 15 words is granted at most once before
   it. With n of them granted during the wait and c readout claims of the
   bank in it, the wait is at most 6 (n + 1) + c cycles.
#. Hence 16 needs 6 (n + 1) + c of 75 or more: n of 12 with no register
   reads, and still 11 at one read in ten cycles, the rate that the event
   router's sizing takes for the register chain. Besides, all five other
   groups would have to request at every turn of group 0; three of them are
   the other half, which gets no new events after a swap and only drains what
   it held.
#. Which words can wait. Of group 0's other words, six can be fed without
   blocks of their own: frames OK, octets OK, unicast and broadcast from the
   16 frames (alternating unicast and broadcast), and FEC codewords and FEC
   corrected symbols from the tap's FEC reports. The other nine each need
   blocks of their own: an errored block; a fragment (under 64 octets); a
   jabber, which can be one of the 16 frames with ``MAX_LEN`` between 65 and
   126 octets but is then longer than the shortest; a frame of 256 octets or
   more (33 blocks or more) for each of bins 3, 5, 7 and 9; a block with a
   bad sync header for a high BER event; or a lane's loss of lock, which
   takes many such blocks on one lane. The 15 frames after the first fill
   150 blocks, all that 75 cycles carry, so a wait of W cycles leaves
   2 (W - 75) blocks for them. Words 8 to 13 of the group, which come first
   after word 7, may carry events from before the wait.

So 16 needs at least five words fed from outside the 16 frames, within a few
blocks of spare stream time or from the sweep before, while five other groups
stay busy. No such stimulus was built, and the steps above do not show that
none exists, so the mutant stays a survivor without a test.

Measured on a scratch copy of the RTL with a monitor in the event router
(not committed), over all eleven bench runs with the simulator at
``--x-initial 0`` and seed 1, on all eight slices: word 7 waited at most 4
cycles (``lock_loss``, 3 other grants of group 0 in that wait) and word 71 at
most 14 (``back_to_back``); the longest wait of any word was 34 cycles (bank 1
word 88, ``back_to_back``); counter 15's pending register held at most 2.

Survivor 107, interval bit 14
-----------------------------

A stuck bit 14 of the interval number shows only after 16,384 ticks, which
no run reaches.

Not checked: the full mutant draw of the top was not run for this work (its
survivors are listed in the README); CI runs it on every change.
