signoff-slice-1: first whole sign-off run of the slice
=======================================================

The routed slice of slice-route-3 and slice-eco-1 (commit 957fdf8) was run
through every check of the sign-off command, on 8 threads, in 40 minutes.
24 checks pass, 5 do not, and 5 do not apply::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  crossings    3 of 4 items passed
  ERROR power        0 of 1 items passed
  ERROR ir           0 of 1 items passed
  FAIL  gatesim      18 of 20 items passed
  ERROR record       0 of 1 items passed
  figures: setup_slack_ns=0.020137 hold_slack_ns=0.008084 synth_cells=49467
           die_area_um2=23679 cell_area_um2=9133.5 bench_slice_gbps=148.56

Causes and what followed:

- crossings: the entry that named ``rst_core_n`` in the ``scan_shift`` mode
  matched nothing, because that mode only shifts chains and is not searched.
  The entry is removed; the ``func`` entry for the reset passes.
- power and ir: the locked limits give a power for ``fakeregfile_64x64``,
  and the two-bank slice has none of those memories, so both checks stop
  before they compute anything. Listed in signoff/pending.
- gatesim: ``test=skew_tick`` fails from one random start on both netlists.
  The bench drives the TX copy of client 0 one cycle after the RX copy and
  expects both to switch halves at the same round; a tick that falls in that
  cycle cuts them one round apart (2960 against 2980 blocks). The design
  tags blocks by arrival as specified, so the bench's expectation is wrong.
  Listed in signoff/pending until the bench is fixed.
- record: no figures recorded yet. Listed in signoff/pending.

Not run here: flat timing with the top, which the top's layout needs first.
