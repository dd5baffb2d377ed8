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

Bit 4 of the half 0 pending register of counter 15 (``BIN_65_127``) stuck at
0 shows only if that register collects 16 frames of 65 to 127 octets between
two grants. Such frames take at least 10 blocks each, so 16 of them span at
least 75 cycles, and the bank's round robin over 16 words a group and up to
five busy groups would have to stay full for that long. Instrumented on the
real RTL over all ten runs, this register never held more than 2. No traffic
that reaches 16 was built, and no proof that it cannot was made, so it stays
a survivor without a test.

Survivor 107, interval bit 14
-----------------------------

A stuck bit 14 of the interval number shows only after 16,384 ticks, which
no run reaches.

Not checked: the full mutant draw of the top was not run for this work (its
survivors are listed in the README); CI runs it on every change.
