release-1.2.1: the release run of release 1.2.1, from a clean checkout
======================================================================

Release 1.2.1 is commit 793519a. It changes only the testbench: the
workload run takes the slice throughput from each slice's ``BLOCKS`` count
over an exactly counted interval, where up to release 1.2 it counted the
chunks that the testbench sent (runs/throughput-1.rst). The figures were
written first: ``make record`` on a build of commit 46a2bdf, whose sources
and scripts commit 793519a keeps unchanged, kept the layouts of the release
1.2 build (no stage's inputs had changed), ran the slice's whole sign-off
with ``--record`` (SIGNOFF PASS, 28 checks, ``lock`` among them), then the
top's record runs, and the figures were committed in ``runs/signoff.csv``
alone (commit 793519a). Against release 1.2 only ``bench_slice_gbps``
(148.55 to 148.48 Gb/s on both levels) and ``power_mw`` (80.95 to
81.81 mW for the slice, 661.86 to 668.98 mW for the top) changed.

A clean clone of commit 793519a, made where sign-off's ``lock`` check finds
the locked limits, with an empty build folder and an empty ``HOME``, then
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` on
2026-12-23, with no step by hand. It synthesized and laid out both levels,
wrote the hand-off views and the hold report, ran the sign-off command with
``--release`` on the slice and then on the top with the configurations in
``signoff/``, and then every own check. ``signoff/pending`` is empty.
Sign-off was version 1.6d.

Verdicts
--------

::

  SIGNOFF PASS pmon_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were ``--release`` runs, which refuse any open row, and each level's
``record`` check found its figures equal to those of ``runs/signoff.csv``.
The top's ``levels`` check passed on the slice's report of this run, which
says PASS.

Slice
-----

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 159 s
  PASS  rtl          7 of 7 items passed, 492 s
          note: not a full proof: 43 of 37564 compare points rest on 20000 random cycles
          (u_decode_path.u_frame_parser.u_crc32.data_part_q[0], ... and 40 more)
  PASS  bench        15 of 15 items passed, 515 s
  PASS  coverage     3 of 3 items passed, 525 s
  PASS  drc          3 of 3 items passed, 1169 s
          note: the deck ran on 51 of the die's 255 windows; --seed draws others
  PASS  power        3 of 3 items passed, 1210 s
  PASS  gatesim      24 of 24 items passed, 1243 s
  PASS  ir           2 of 2 items passed, 1352 s
  PASS  mutants      2 of 2 items passed, 1438 s
          note: survivor 8 (all): rtl/slice/pmon_event_router.sv:332: u_event_router.g_counter[15].pending[4] stuck at 0
          note: survivor 26 (all): rtl/slice/pmon_alignment.sv:295: '~flush' stuck at 1, in the logic of u_alignment.out_valid
          note: survivor 108 (control): rtl/slice/pmon_interval.sv:37: u_interval.interval[14] stuck at 0 in 'interval + 16'd1'
  PASS  record       16 of 16 items passed, 0 s

The mutant draw and its three survivors are those of release 1.2. The
bench's twelve runs took 32.2 s of simulation, against 26.5 s in release
1.2: the throughput interval lengthens the workload run by about 5,000
cycles.

Top
---

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 402 s
  PASS  coverage     3 of 3 items passed, 563 s
  PASS  power        4 of 4 items passed, 836 s
          note: each pmon_slice counts with the 81.81 mW of its own run
  PASS  ir           2 of 2 items passed, 1163 s
          drop/VDD 0.90171 % (at most 1), 6.31 mV at u_slice_rx0 (72.296, 133.65)
          drop/VSS 0.63786 % (at most 1), 4.46 mV at u_slice_tx0 (229.92, 133.704)
  PASS  mutants      2 of 2 items passed, 2173 s
          note: survivor 6, 16, 21, 22 (all) and 92 (control), as in release 1.2
  PASS  drc          3 of 3 items passed, 3826 s
          note: the deck ran on 478 of the die's 2387 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

The top's draw caught 26 of 30 and 19 of 20 in control. Control mutant 107
(the start rule disabled in slice rx3), which survived release 1.2's run,
is caught by bench run ``deskew_period``, which now draws its case on all
eight slices. The bench's twelve runs took 30.8 s of simulation.

Figures
-------

=================================== ==================== ====================
figure                              pmon_slice           pmon_top
=================================== ==================== ====================
setup at SS                         +13.9 ps             +53.7 ps
hold at FF                          +5.0 ps              +6.1 ps
slice throughput, workload          148.48 Gb/s          148.48 Gb/s
static IR drop, VDD                 1.61% (11.3 mV)      0.90% (6.31 mV)
static IR drop, VSS                 1.61% (11.3 mV)      0.64% (4.46 mV)
power, workload at TT               81.8 mW              669.0 mW (slices at 81.81)
cells, synthesized                  49,841               9,413
line and branch coverage            99.30%, 98.14%       99.38%, 98.41%
mutants, all and control            28 of 30, 19 of 20   26 of 30, 19 of 20
DRC windows                         51 of 255            478 of 2,387
whole run                           24 min               64 min
=================================== ==================== ====================

Every slice decoded exactly 4,960 blocks in the 2,560-cycle throughput
interval, 148.48 Gb/s with the 160 markers that the deskew takes out, which
is the tap's ceiling at the testbench's 0.889 ns clock (148.50 Gb/s at
1.125 GHz). The power rose by 1.1% because the workload now carries 80
more frames on every slice.

Flat timing
-----------

``make flat-timing`` on the release layouts, as part of ``make signoff``,
read the figures of release 1.2, as the layouts are the same:

=========== ========== ========= ================================
mode        setup, SS  hold, FF  other
=========== ========== ========= ================================
func        +13.6 ps   +6.1 ps   top share 214.0 ps of 220, lower
                                 slice 113.0 of 140, channel 6.8
                                 of 10; no lane pin outside its
                                 slice's port budgets
scan_shift  +384.7 ps  +6.1 ps   both clocks at 100 MHz
=========== ========== ========= ================================

Row 4 of the slices stands 40.3 ps after the top's registers at SS and
59.9 ps after them at FF, over the plan's aim of 44 ps, as in release 1.2.

Own checks
----------

All seventeen pass on the release layouts: ``check-equiv-final`` and
``equiv-slice-fault``, ``check-units`` (12 benches), ``check-latency`` and
its test, ``check-review`` (6 runs, the workload's control among them) and
its test, whose new case ``drop_blocks`` failed as it must::

  bench: workload.drop_blocks running, log in build/review/cases/drop_blocks.log
  9201.6 ns [workload] MISMATCH: slowest slice carried 147.55 Gb/s, below 148
  bench: workload.drop_blocks fails as expected in 3 s

and ``flat-timing`` and its test, ``check-scan`` (every chain of both
levels) and its test, ``check-xprop`` and its test,
``check-floorplan-slice``, ``check-floorplan-top`` and the test of each.

Hold buffers (``make hold-report``): 49 in the slice and 2,191 in the top,
as in release 1.2.

Layouts and hand-off views
--------------------------

Both levels' final DEFs have the digests of the release 1.2 build and of
the record build (``07724cf7...`` for the slice and ``4a6bbfbf...`` for the
top, taken without the DEF's date line). The hand-off views have the
checksums of release 1.2 but for the dated GDS and SPEF files, whose SPEF
without the date line and whose GDS compared shape by shape are the same
(integration notes, section Hand-off views). The README's pictures, made
from the release 1.2 layouts, therefore stand for this release.

Not run or not checked
----------------------

- The DRC deck ran on a drawn sample of windows, as above.
- Flat timing covers both modes at SS and FF; the TT corner is not run.
- The throughput interval adds the alignment markers from the marker
  spacing, since no counter counts them (runs/throughput-1.rst).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 793519a, with ``PATH`` alone in the
environment and an empty ``HOME``, passed in 17.6 minutes. Its bench
checks read 30.0 s (slice) and 30.7 s (top) of simulation and
``bench_slice_gbps`` 148.48 on both levels.
