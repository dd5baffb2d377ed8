release-1.2: the release run of release 1.2, from a clean checkout
==================================================================

Release 1.2 is commit 28627b8. It changes the deskew's start rule
(runs/deskew-1.rst) and lays out both levels again from ``rtl/``, which holds
release 1.1's sources with that change. The figures were written first:
``make record`` on a build of commit 1bcceec, whose sources and scripts
commit 28627b8 keeps unchanged, ran the slice's whole sign-off with
``--record`` (SIGNOFF PASS, 28 checks, ``lock`` among them), then the top's
record runs, and the figures were committed in ``runs/signoff.csv`` alone
(commit 28627b8).

A clean clone of commit 28627b8, made where sign-off's ``lock`` check finds
the locked limits, with an empty build folder and an empty ``HOME``, then ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` on 2026-12-23, with no step by
hand. It synthesized and laid out both levels, wrote the hand-off views and
the hold report, ran the sign-off command with ``--release`` on the slice and
then on the top with the configurations in ``signoff/``, and then every own
check. ``signoff/pending`` is empty. Sign-off was version 1.6d. A first
clone of the same commit, made in a folder where ``lock`` finds no locked
limits, said SIGNOFF PASS on the slice with ``lock`` not applicable, so it
was stopped during the top's run and the whole run was made again from the
second clone; its layouts had the same digests.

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
  PASS  equiv        6 of 6 items passed, 205 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  slack        36 of 36 items passed, 240 s
  PASS  bench        15 of 15 items passed, 485 s
  PASS  rtl          7 of 7 items passed, 512 s
          note: not a full proof: 43 of 37564 compare points rest on 20000 random cycles
          (u_decode_path.u_frame_parser.u_crc32.data_part_q[0], ... and 40 more)
  PASS  coverage     3 of 3 items passed, 838 s
  PASS  drc          3 of 3 items passed, 1015 s
          note: the deck ran on 51 of the die's 255 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 1088 s
  PASS  mutants      2 of 2 items passed, 1260 s
          note: survivor 8 (all): rtl/slice/pmon_event_router.sv:332: u_event_router.g_counter[15].pending[4] stuck at 0
          note: survivor 26 (all): rtl/slice/pmon_alignment.sv:295: '~flush' stuck at 1, in the logic of u_alignment.out_valid
          note: survivor 108 (control): rtl/slice/pmon_interval.sv:37: u_interval.interval[14] stuck at 0 in 'interval + 16'd1'
  PASS  ir           2 of 2 items passed, 1295 s
  PASS  record       16 of 16 items passed, 0 s

The mutant draw changed with the RTL; its survivors are the same three as
in release 1.1. It holds one mutant of the new start rule (the threshold
compare stuck at 1), which bench run ``registers`` caught. The bench's
twelve runs took 26.5 s of simulation.

Top
---

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 342 s
  PASS  coverage     3 of 3 items passed, 562 s
  PASS  slack        36 of 36 items passed, 604 s
  PASS  ir           2 of 2 items passed, 995 s
          drop/VDD 0.89229 % (at most 1), 6.25 mV at u_slice_rx0 (72.296, 133.65)
          drop/VSS 0.63129 % (at most 1), 4.42 mV at u_slice_tx0 (229.92, 133.704)
  PASS  mutants      2 of 2 items passed, 2254 s
          note: survivor 6, 16, 21, 22 (all) and 92 (control), as in release 1.1
          note: survivor 107 (control): rtl/slice/pmon_deskew.sv:311: u_slice_rx3.u_deskew.period_missed stuck at 0
  PASS  drc          3 of 3 items passed, 4004 s
          note: the deck ran on 478 of the die's 2387 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

The top's draw caught 26 of 30 and 18 of 20 in control. Its new survivor
107 disables the start rule in slice rx3: bench run ``deskew_period`` drew
its case on slice 0 alone, so no run could see it. The run was extended
after this release to draw the case on all eight slices (runs/deskew-1.rst).
The bench's twelve runs took 26.1 s of simulation.

Figures
-------

=================================== ==================== ====================
figure                              pmon_slice           pmon_top
=================================== ==================== ====================
setup at SS                         +13.9 ps             +53.7 ps
hold at FF                          +5.0 ps              +6.1 ps
static IR drop, VDD                 1.61% (11.3 mV)      0.89% (6.25 mV)
static IR drop, VSS                 1.61% (11.3 mV)      0.63% (4.42 mV)
power, workload at TT               81.0 mW              661.9 mW (slices at 80.95)
cells, synthesized                  49,841               9,413
utilization                         45.3%                83.6% with the slices
line and branch coverage            99.30%, 98.14%       99.38%, 98.41%
mutants, all and control            28 of 30, 19 of 20   26 of 30, 18 of 20
DRC windows                         51 of 255            478 of 2,387
whole run                           22 min               66 min
=================================== ==================== ====================

Flat timing
-----------

``make flat-timing`` on the release layouts, as part of ``make signoff``:

=========== ========== ========= ================================
mode        setup, SS  hold, FF  other
=========== ========== ========= ================================
func        +13.6 ps   +6.1 ps   top share 214.0 ps of 220, lower
                                 slice 113.0 of 140, channel 6.8
                                 of 10; no lane pin outside its
                                 slice's port budgets
scan_shift  +384.7 ps  +6.1 ps   both clocks at 100 MHz
=========== ========== ========= ================================

Rows 1 to 3 of the slices stand within 28.3 ps of the top's registers at
SS and FF. Row 4 stands 40.3 ps late at SS and 59.9 ps late at FF, over the
5% of the period that the plan aims at; the paths across a row 4 slice's
edges meet setup by 95.6 ps at SS and hold by 10.4 ps at FF.

Own checks
----------

All seventeen pass on the release layouts: ``check-equiv-final`` and
``equiv-slice-fault``, ``check-units`` (12 benches), ``check-latency`` and
its test, ``check-review`` (5 runs) and its test, ``flat-timing`` and its
test, ``check-scan`` (every chain of both levels) and its test,
``check-xprop`` and its test, ``check-floorplan-slice``,
``check-floorplan-top`` and the test of each.

Hold buffers (``make hold-report``): 49 in the slice, 48 of them on memory
inputs, and 2,191 in the top, 1,603 of them padding the tap inputs to the
edge registers and 336 the slices' ``tap_in`` pins. The top misses its aim
of 2,000 (run hold-1 gives the cause).

Layouts and hand-off views
--------------------------

The routed DEFs of both levels have the digests of the record build
(``07724cf7e6455d30aa6908c474ab5f3c`` slice, ``4a6bbfbf4965113c2c0e4a5194f86f6a``
top), and the hand-off views are those of the record build in content (the
GDS with dates zeroed, the SPEF without the date line, the rest byte for
byte). Against a rebuild of release 1.1.1 from its commit (whose views
other than the GDS and SPEF have the sums of that release's record), the
LEF of each level, the slice budgets and the bus plan are identical, and
every other view is new. The integration notes give the sums.

Wall time
---------

From the clean clone, synthesis, both layouts and the hand-off views took 6
minutes, the slice's sign-off run 22, the top's 66 and the own checks
7.

Not checked
-----------

Flat timing at TT, crosstalk, separate extractions per corner, DRC outside
the windows that sign-off drew, device-level LVS (the kit has no LVS deck),
the memories' layout (they are black boxes), dynamic IR drop, and scan
capture patterns.
