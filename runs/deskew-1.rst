deskew-1: lanes started on markers of different marker periods
================================================================

The deskew leaves wait when the last lane gains marker lock, and in start
each lane starts writing at its next marker. When the wait state ended
between the markers of one period on different lanes, the lanes that had
passed theirs started a whole period after the others. Nothing checked it.
Only a buffer overflow returned the deskew to wait, and at a marker period
shorter than about the buffer depth plus the skew no buffer overflowed, so
the deskew went to aligned with one lane a period out of step and stayed
there, while ``STATUS`` and the alarms read healthy.

The failing case
----------------

Bench run ``deskew_period`` (commit 4905072) draws it on slice 0: 100G,
``AM_SPACING`` = 16, a random lane map, bit offsets 1 to 6, one receive lane
4 blocks ahead of the other 19 with an invalid sync header every 30 of its
first 400 blocks, so that it gains marker lock last. The run checks that the
other lanes locked two marker periods earlier, waits for alignment, and
compares a whole interval of 24 good frames with the model. On the deskew
of release 1.1 (four-state simulator, seed 1)::

  MISMATCH: slice 0 interval 1 counter 1: read 0x96 (150), expected 0x0 (0)      ERRORED_BLOCKS
  MISMATCH: slice 0 interval 1 counter 3: read 0x0 (0), expected 0x18 (24)       FRAMES_OK
  MISMATCH: slice 0 interval 1 counter 6: read 0x10 (16), expected 0x0 (0)       FCS_ERRORS
  MISMATCH: slice 0 interval 1 counter 24: read 0x18f (399), expected 0x0 (0)    FRAMING_ERRORS
  ... slice 0 interval 1: 34 counters compared, 13 mismatches
  BENCH FAIL

Six copies of the run with other seeds (other lead lane and lane map) failed
on that deskew with 13 to 16 mismatches. The other eleven bench runs pass on
it, so no earlier run drew the case.

The fix
-------

In start the deskew now records the first lane to start and counts that
lane's blocks. Once it has delivered ``AM_SPACING`` / 2 of them while a lane
of the mode has not started, the lanes cannot be on markers of one period,
and the deskew returns to wait without a count and starts again (commit
1bcceec; specification, section Deskew, which also gives the skew that this
tolerates and the time to align). It takes 23 registers: a 16-bit count, the
lane's number, and two flags.

With the rule, ``deskew_period`` aligns 1.88 marker periods after the lead
lane's lock and counts the interval exactly::

  5231.6 ns [deskew_period] slice 0 aligned by cycle 5885, 301 cycles (1.88 marker periods) after lane 10 was last seen unlocked
  8769.1 ns [deskew_period] slice 0 interval 1: 34 counters compared, 0 mismatches (frames 24, blocks 3880)
  BENCH PASS

The six other seeds pass too. The deskew unit bench gained three cases, each
of which checks every round read out against the generated blocks:

============================= ============= ============== ===================
Case                          Aligned after Limit (2.5 P)  Returned to wait
============================= ============= ============== ===================
100G split start, P = 16      264 cycles    576            once, after 8 blocks
40G split start, P = 16       135 cycles    288            once, after 8 blocks
40G split start, P = 32       250 cycles    576            once, after 16 blocks
100G split start, P = 256     3720 cycles   9216           once, buffer full
                                                           after 19 blocks
7 block periods, one period   213 cycles    576            never
7 block periods, split        304 cycles    576            once, after 8 blocks
lane lost in start            aligned       not judged     twice, no count
============================= ============= ============== ===================

On the deskew of release 1.1 the split cases at P = 16 and 32, the split
case at 7 block periods and the lane loss in start end with lanes a period
apart (661 errors, for example ``slot 1 carries lane 5 block 30, expected
lane 5 block 15``); the case at P = 256 passes there, since its buffer fills
first. The unit bench's existing 40G case with 240 cycles (33 block periods)
of skew now runs at P = 128, because half of 64 no longer covers it, and the
bench's ``mode_40g`` runs its 40G slices at ``AM_SPACING`` = 72 for its 32
blocks of skew.

Writing the unit cases showed that bunched chunks bring the first lane's
blocks up to about 10 cycles early: at P = 34 a skew of 240 cycles (16.7
block periods) with the first lane bunched returned to wait four times and
never aligned, and without bunching it aligned. The specification's bound
subtracts those 10 cycles. The design review (section Review of the deskew
start rule) gives the eight findings on the changed section.

Layout
------

New registers need scan, the clock tree and placement, so both levels were
laid out again from ``rtl/``, which now holds release 1.1's sources with this
change (commit 567d878 folds them in). The first layout of those sources
stopped in the clock tree stage, because placement repair had put an
inverter pair on the path to ``scan_out[0]`` and the scan restitch followed
buffers only; it now follows inverter pairs too.

===================================== ============ ============
Figure                                release 1.1  this build
===================================== ============ ============
slice synthesized cells               49,174       49,841
slice flops                           11,995       12,018
slice setup at SS, sign-off (ps)      +10.0        +13.9
slice hold at FF, sign-off (ps)       +5.0         +5.0
top setup at SS, sign-off (ps)        +83.8        +53.7
top hold at FF, sign-off (ps)         +6.3         +6.1
flat setup at SS, hold at FF (ps)     +29.5, +6.1  +13.6, +6.1
slice hold buffers                    173          49
top hold buffers                      2,226        2,191
===================================== ============ ============

The sign-off figures come from ``--only slack,electrical`` runs on the
routed layouts (slice 153 s, top 180 s); the release run records the whole
runs. The flow's own final report read -19.8 ps on the slice's feedthrough
lanes, where its timer counts the reference register's latency late at the
launch and early at the capture with no reconvergence credit (about 39 ps
here, run slice-cts-2), and sign-off read +13.9 ps. Flat timing passed in
both modes at SS and FF, with the top's share of the tap hop at 214.0 ps of
220 and a lower slice's at 113.0 ps of 140. Its clock report puts row 4's
registers 40.3 ps after the top's at SS and 59.9 ps at FF, beyond the 5% of
the period that the plan aims at (section Clocking accepts it); the paths
across a row 4 slice's edges met setup by 95.6 ps at SS and hold by 10.4 ps
at FF. ``make check-latency`` gave three cycles at every tap and two for
the alarms.

The top's mutant draw in the release run (runs/release-1.2.rst) left a
control mutant that disables the start rule in slice rx3 alone, since
``deskew_period`` drew its case on slice 0 only. The run now draws it on all
eight slices at once, each with its own stream, lead lane and lane map, and
compares each slice's interval of 12 good frames with the model (18.6 us of
simulation). With the rule disabled in rx3 alone, in a copy of the RTL, it
fails on slice 3 alone (14 of 34 counters wrong); with the rule disabled in
every slice, or on the deskew of release 1.1, every slice fails (13 to 15
counters each). The top's mutant draw, run again alone on the
extended bench (``--only mutants``, run mutants-top-2), then caught
mutant 107: 26 of 30 and 19 of 20 in control, the five other survivors as
in release 1.1.

Not run: a sweep of the skew around the bound with bunched chunks, a case at
odd ``AM_SPACING``, a marker whose bytes are corrupted on a locked lane, and
the deskew on the gate-level netlist outside sign-off's own runs.
