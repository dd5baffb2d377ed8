throughput-1: the workload run's throughput figure, taken from the slices
=========================================================================

A slice must carry 148 Gb/s, and the workload run of the top-level testbench
(``+test=workload``) gives the figure ``bench_slice_gbps`` that both levels'
sign-off judges against that goal.

Cause
-----

Up to release 1.2 the run computed the rate from the chunks that the
testbench itself put on each tap: 66 bits times the slots sent with their
valid bit set, idle blocks and the drain tail included, over a window from
the first paused tick to the end of the drain. Nothing that a slice decoded,
counted or dropped entered it, so the figure was the same for every slice and
for any RTL. It also read above the tap's ceiling of two 66-bit chunks a
cycle, because the window counted one tap word from outside it. A probe line
in a copy of the old bench (commit f3ef535) printed, for every slice::

  OLDWINDOW slice 0 chunks 4040 cycles 2019 rate 148.555
  FIGURE slice_gbps 148.55

The same old bench on a copy of the RTL whose decoder drops blocks (review
case ``drop_blocks`` below) printed the same 148.55 Gb/s.

Fix
---

The workload run now closes a throughput interval with two ticks in running
traffic, with frames on every slice, exactly 2,560 core cycles apart. That is
eight marker periods at ``AM_SPACING`` 32, since at 100G each of the 20 PCS
lanes gets one block every 10 cycles. A slice that carries every chunk of the
interval then carries 5,120 chunks, of which the deskew takes out 160 markers
that no counter counts, and decodes exactly 4,960 blocks. The bench reads
``BLOCKS`` of the frozen half on every slice, fails on any other count,
checks marker lock and alignment after the interval, and reports
66 x (``BLOCKS`` + markers) over the interval's time. The figure is the
slowest slice's, against a ceiling of 148.48 Gb/s at the bench's 0.889 ns
clock (148.50 Gb/s at 1.125 GHz exactly). Simulator runs of
``+test=workload`` at commit 46a2bdf::

  tick 1 at cycle 6511 in traffic
  tick 2 at cycle 9071 in traffic
  slice 0: BLOCKS 4960 + 160 markers in 2560 cycles, 148.48 Gb/s
  ... slices 1 to 7 the same
  tap ceiling 148.48 Gb/s: two 66-bit chunks a cycle of 0.889 ns
  FIGURE slice_gbps 148.48

With the decoder of the copy losing the block of slot 1 in one cycle of
every 64::

  slice 0: BLOCKS 4928 + 160 markers in 2560 cycles, 147.55 Gb/s
  MISMATCH: slice 0 decoded 4928 blocks in 2560 cycles, expected 4960
  FIGURE slice_gbps 147.55
  MISMATCH: slowest slice carried 147.55 Gb/s, below 148

``make check-review-test`` runs that case and passes only when the run fails
on the last line; ``make check-review`` runs the workload on the real RTL as
its control.

============================ ============== ==================== ===========
bench                        real RTL       decoder drops blocks verdict on
                                                                 the drop
============================ ============== ==================== ===========
release 1.2 (chunks sent)    148.55 Gb/s    148.55 Gb/s          figure met
from ``BLOCKS``              148.48 Gb/s    147.55 Gb/s          fails
============================ ============== ==================== ===========

The first tick was also moved by 1 to 319 cycles in trial runs, and every
slice decoded exactly 4,960 blocks each time.

Limits
------

- The figure cannot exceed what the tap offers, two chunks a cycle, so it
  shows that a slice keeps up with a full tap and no more. With the count
  exact, the figure equals the ceiling, and one dropped block already fails
  the exact check.
- No counter counts alignment markers, so the 160 markers are added from the
  marker spacing. Only marker lock and alignment, read after the interval,
  show that they were taken.
- The ceiling falls below 148 Gb/s for a clock period above 0.892 ns.
- The throughput interval adds about 5,000 cycles to the workload run, and
  the frames pushed for it change the activity that the power figures use.
