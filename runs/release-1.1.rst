release-1.1: the release run of release 1.1, from a clean checkout
==================================================================

Release 1.1 is commit 33d65a4. Its figures were written first: ``make
record`` on a build of commit 645e551, whose sources and scripts commit
33d65a4 keeps unchanged, ran the slice's whole sign-off with
``--record``, checked that the slice power typed in the top's release 1.1
configuration is that run's (81.343 mW), ran the top's record runs, and the
figures were committed in ``runs/signoff.csv`` alone (commit 33d65a4).

A clean clone of commit 33d65a4, with an empty build folder, then ran
``make signoff SIGNOFF_THREADS=8`` on 2026-12-21, with no step by hand. It
built the release 1.0 layouts from ``rtl/``, applied the release 1.1 ECO
(``eco/``, change request disabled-client-alarms) to a copy of the sources
and to the routed slice, kept the routed top and timed it on the new slice
views, wrote the hand-off views and the hold report, ran the sign-off
command on the slice and then on the top with the configurations of
``signoff/eco-1``, and then every own check. The run was made without
``--release``, which refuses open rows. Sign-off was version 1.6d.

Verdicts
--------

::

  SIGNOFF OPEN pmon_slice (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN pmon_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Nothing is open but the two rows of ``signoff/pending``:

- the slice's ``equiv``, a tool row: the command's prover leaves the next
  state of 26 CRC-32 registers undecided between the final netlist, which is
  release 1.0's synthesis with the ECO's three gates, and the synthesis of
  the ECO's sources, which rebuilt those parity trees differently::

    OPEN  equiv        5 of 6 items passed, 331 s
          error registers: 26 of 11995 registers' next states are undecided:
          u_decode_path.u_frame_parser.u_crc32.data_part_q[0], ... and 21 more

  ``make check-equiv-final ECO=eco-1`` stands in for it, and passed in this
  run: the flow's equivalence checker proved the final slice netlist equal
  to the patched RTL, with ``scan_en`` and ``scan_mode`` at 0 (exit 0).
  Sign-off's ``rtl`` check, which compares the same netlist with the RTL,
  passed. The row was run again here, in the slice's whole ``--record`` run
  before the release commit and in this run, and gave the same 26 registers
  both times.
- the top's ``levels``, which follows from it::

    OPEN  levels       0 of 1 items passed, 0 s
          fail pmon_slice: build/signoff/eco-1/pmon_slice/report.json says OPEN

The top's ``frozen`` is not applicable: its release 1.1 configuration
freezes nothing, since the top's layout does not change. ``make
check-top-kept`` passed: the final top DEF has release 1.0's digest.

Slice
-----

::

  PASS  frozen       7 of 7 items passed, 171 s
          note: placement: frozen.except allows 2 changes
  PASS  slack        36 of 36 items passed, 157 s
  PASS  rtl          7 of 7 items passed, 356 s
  PASS  bench        14 of 14 items passed, 215 s
  PASS  gatesim      22 of 22 items passed, 1030 s
  PASS  drc          3 of 3 items passed, 1046 s
          note: the deck ran on 51 of the die's 255 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1222 s
          note: survivor 8 (all): rtl/slice/pmon_event_router.sv:332: ... pending[4] stuck at 0
          note: survivor 26 (all): rtl/slice/pmon_alignment.sv:295: '~flush' stuck at 1
          note: survivor 107 (control): rtl/slice/pmon_interval.sv:37: ... interval[14] stuck at 0
  PASS  ir           2 of 2 items passed, 1350 s
          drop/VDD 1.6117 % (at most 2), 11.3 mV; drop/VSS 1.6086 % (at most 2), 11.3 mV
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_slice_gbps=148.55 synth_cells=49697 die_area_um2=23679 core_area_um2=23523
    cell_area_um2=8844.4 wire_length_um=4.2802e+05 power_mw=81.343 period_ns=0.889
    setup_slack_ns=0.010027 hold_slack_ns=0.005001 timed_endpoints=50560

(The mutant notes name the files of the patched copy in the build folder.)

The change's own targets (plan, section Release 1.1 as an ECO), as the
``goals`` check read them:

=================== ================ ==========
Figure              Bound            Measured
=================== ================ ==========
``cells_moved``     at most 0        0
``cells_resized``   at most 0        0
``cells_added``     at most 3        3
``cells_removed``   at most 3        2
``nets_rerouted``   at most 21       16
``setup_slack_ns``  at least 0.00995 0.010027
``hold_slack_ns``   at least 0.00495 0.005001
``ir_drop_pct``     at most 1.615    1.6117
=================== ================ ==========

The goals check also passed the level's own two, die area (23,679 of
23,680 um2) and slice throughput (148.55 of at least 148 Gb/s).

Top
---

::

  PASS  equiv        6 of 6 items passed, 35 s
  PASS  bench        15 of 15 items passed, 254 s
  PASS  gatesim      22 of 22 items passed, 443 s
  PASS  slack        36 of 36 items passed, 527 s
  PASS  power        4 of 4 items passed, 592 s
          note: the power of pmon_slice is only what Liberty and power.macro_mw state, if anything,
          so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 1060 s
          drop/VDD 0.89657 % (at most 1), 6.28 mV at u_slice_rx0
          drop/VSS 0.63429 % (at most 1), 4.44 mV at u_slice_tx0
  PASS  mutants      2 of 2 items passed, 2200 s
  PASS  drc          3 of 3 items passed, 3710 s
          note: the deck ran on 478 of the die's 2387 windows; --seed draws others
          note: 280495 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_slice_gbps=148.55 synth_cells=9408 die_area_um2=2.3024e+05 core_area_um2=2.3008e+05
    cell_area_um2=2572.5 wire_length_um=3.3374e+05 power_mw=664.94 period_ns=0.889
    setup_slack_ns=0.083793 hold_slack_ns=0.006263 timed_endpoints=22896

The top's DRC ran on the GDS with the ECO slice merged in. Its power counts
each slice at 81.343 mW, the figure of the slice's run typed in the top's
configuration as ``power.macro_mw``; ``make check-slice-power`` passed,
which requires that figure to be the one of the slice's whole run of the
same build. The top's mutant draw left the same five survivors that the
README lists (a pending update's wait flag, a BER window count, the interval
number's bit 15, a memory write clock inverted, a counter's active flag
under an inverted frame-parser reset).

Figures
-------

=================================== ==================== ====================
figure                              pmon_slice           pmon_top
=================================== ==================== ====================
setup at SS                         +10.0 ps             +83.8 ps
hold at FF                          +5.0 ps              +6.3 ps
static IR drop, VDD                 1.61% (11.3 mV)      0.90% (6.28 mV)
static IR drop, VSS                 1.61% (11.3 mV)      0.63% (4.44 mV)
power, workload at TT               81.3 mW              664.9 mW (slices at 81.343)
cells, synthesized                  49,697               9,408
utilization                         45.2%                83.6% with the slices
line and branch coverage            99.29%, 98.10%       99.38%, 98.38%
mutants, all and control            28 of 30, 19 of 20   26 of 30, 19 of 20
bench simulation time               23.2 s               25.3 s
DRC windows                         51 of 255            478 of 2,387
whole run                           22 min               62 min
=================================== ==================== ====================

The slice's synthesized cell count is that of the ECO's sources, which
equivalence compares with; the layout keeps release 1.0's netlist with three
gates more and two fewer. Each figure of the table but the times equals
that of the candidate build (runs/signoff-1.1.rst). Against release 1.0
(runs/release-1.0.rst) the slice's synthesized cells (49,171 there) and its
mutant draw (27 of 30 and 16 of 20 there, before the survivor tests) differ;
the other figures are the same.

Flat timing
-----------

``make flat-timing`` on the release 1.1 layouts (both netlists with their
SPEF), as part of ``make signoff``:

=========== ========== ========= ================================
mode        setup, SS  hold, FF  other
=========== ========== ========= ================================
func        +29.5 ps   +6.1 ps   top share 215.0 ps of 220, lower
                                 slice 124.9 of 140, channel 8.8
                                 of 10; no lane pin outside its
                                 slice's port budgets
scan_shift  +405.2 ps  +6.1 ps   both clocks at 100 MHz
=========== ========== ========= ================================

Setup at FF reads +245.2 ps (func) and +574.2 ps (scan_shift), hold at SS
+19.5 ps in both. The slices' registers stand within 29.7 ps of the top's
mean at SS (early) and 37.6 ps at FF (row 4, late), inside the check's
100 ps and inside 5% of the period (44 ps). The paths across a row 4
slice's edges meet setup by 173.7 ps at SS and hold by 10.1 ps at FF, and
the row 4 tap hops meet setup by 200.1 ps (RX) and 224.2 ps (TX) at SS.

Own checks
----------

Every own check passed, on the routed layouts of this build::

  signoff: PASS check-top-kept          signoff: PASS check-eco-layouts
  signoff: PASS check-eco-layouts-test  signoff: PASS check-slice-power
  signoff: PASS check-slice-power-test  signoff: PASS check-equiv-final
  signoff: PASS equiv-slice-fault       signoff: PASS check-units
  signoff: PASS check-latency           signoff: PASS check-latency-test
  signoff: PASS check-review            signoff: PASS check-review-test
  signoff: PASS flat-timing             signoff: PASS flat-timing-test
  signoff: PASS check-scan              signoff: PASS check-scan-test
  signoff: PASS check-xprop             signoff: PASS check-xprop-test
  signoff: PASS check-floorplan-slice   signoff: PASS check-floorplan-top

and, on the release 1.0 layouts that the ECO starts from::

  signoff: PASS check-base              signoff: PASS check-base-test
  signoff: PASS check-floorplan-test    signoff: PASS check-floorplan-top-test

Some of what they read:

- ``check-eco-layouts``: the ECO slice's DEF and both GDS files (dates set
  to zero) have the digests of the candidate build of runs/signoff-1.1.rst
  (flow/release/release-1.1.md5), and so does the top's DEF: the rework into
  the ECO form changed no layout.
- ``check-base``: the release 1.0 layouts rebuilt from ``rtl/`` have the
  release's DEF digests (flow/release/release-1.0.md5).
- ``check-latency``: on the patched RTL, every slice's input arrives three
  cycles after the south edge and every alarm reaches its edge register
  within three cycles (71,672 comparisons, no failure); its test fails a
  station one stage short.
- ``check-units``: 12 unit benches pass; ``check-review``: the 5 review
  runs pass (abandoned read, first fabric cycle, tick release, disabled-client
  alarms, worst deskew), and its test sees each planted fault fail; ``check-scan``: 4 slice chains and 36 top chains shift.

Hold buffers (``make hold-report``): 173 in the slice, 163 of them on
memory inputs, and 2,226 in the top, 1,697 of them padding the tap inputs to
the edge registers and 302 the slices' ``tap_in`` pins. The top misses its
aim of 2,000, as in release 1.0 (run hold-1 gives the cause).

Hand-off views
--------------

``make handoff`` wrote 22 files to ``build/eco-1/handoff``; the integration
notes, section Changes in release 1.1, list them with this build's ``SUMS``
and say which differ in content from release 1.0's.

Release 1.0 from its commit
---------------------------

On the same day, a clean clone of commit 3b2aa0d (release 1.0), with an
empty build folder, ran its own ``make synth-slice synth-top`` and ``make
gds-slice gds-top``. The routed DEF files came out with release 1.0's
digests (0dbc25bc... for the slice, c165d703... for the top). Its
``make signoff`` was not run again.

Wall time
---------

``make signoff`` took 98 minutes from the clean clone on 15 cores: 7 for
both releases' layouts and the hand-off views, 22 for the slice's whole
run, 62 for the top's and 7 for the own checks. ``make record`` before it
took 43 minutes on a build of the same sources.

Not checked
-----------

Flat timing at TT, crosstalk, separate extractions per corner, DRC outside
the windows that sign-off drew, device-level LVS (the kit has no LVS deck),
the memories' layout (they are black boxes), dynamic IR drop, and scan
capture patterns, as in release 1.0.
