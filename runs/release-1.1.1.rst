release-1.1.1: the release run of release 1.1.1, from a clean checkout
======================================================================

Release 1.1.1 is commit 1f911a3. It keeps release 1.1's layouts and
hand-off views and changes the netlist that the sign-off command proves the
ECO slice against: the slice's release configuration
(``signoff/eco-1/pmon_slice.toml``) names the ECO's netlist of record,
``build/eco-1/synth/pmon_slice/eco.v``, which ``flow/eco_netlist.py`` writes
from release 1.0's synthesized slice and the ECO's patch (plan, section
Release 1.1 as an ECO). Release 1.1 named a fresh synthesis of the patched
sources there.

Before any whole run, ``signoff run signoff/eco-1/pmon_slice.toml --only
equiv,rtl`` was run into a folder of its own on the build of release 1.1
(runs record-netlist-1 and record-netlist-2 in runs/runs.csv). The first
netlist of record took each net that a new gate reads by its random-pattern
signature, and ``equiv`` found the next states of ``alarm_out[0]`` to
``alarm_out[2]`` different from the final netlist: the patch's list of
copies for the inverted reset term holds a net of another function
(plan, section Netlist of record). With the nets that the layout connected,
``equiv`` passed in 33 s and ``rtl`` in 196 s.

The figures were then written: ``make record`` on a build of commit
f8c2050, whose sources and scripts commit 1f911a3 keeps unchanged, ran the
slice's whole sign-off with ``--record`` (SIGNOFF PASS, 29 checks), then
the top's record runs, and the figures were committed in
``runs/signoff.csv`` alone (commit 1f911a3). Against release 1.1 the slice's
``synth_cells`` went from 49,697 to 49,174 and the top's ``power_mw`` from
664.937 to 664.938, since the top now takes each slice's power unrounded
from the slice's run.

A clean clone of commit 1f911a3, with an empty build folder, then ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` on 2026-12-22,
with no step by hand. It built the release 1.0 layouts from ``rtl/``,
applied the release 1.1 ECO (``eco/``, change request
disabled-client-alarms) to a copy of the sources and to the routed slice,
wrote the slice's netlist of record, kept the routed top and timed it on the
new slice views, wrote the hand-off views and the hold report, ran the
sign-off command with ``--release`` on the slice and then on the top with
the configurations of ``signoff/eco-1``, and then every own check.
``signoff/pending`` is empty. Sign-off was version 1.6d.

Verdicts
--------

::

  SIGNOFF PASS pmon_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were ``--release`` runs, which refuse any open row, and each level's
``record`` check found its figures equal to those of ``runs/signoff.csv``.
The top's ``levels`` check passed on the slice's report of this run, which
says PASS. The top's ``frozen`` is not applicable: its configuration freezes
nothing, since the top's layout does not change; ``make check-top-kept``
passed (the final top DEF has release 1.0's digest).

Slice
-----

::

  PASS  size         2 of 2 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 154 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  frozen       7 of 7 items passed, 174 s
          note: placement: frozen.except allows 2 changes
  PASS  slack        36 of 36 items passed, 166 s
  PASS  bench        14 of 14 items passed, 703 s
  PASS  rtl          7 of 7 items passed, 886 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 44 of 37495 compare points rest on 20000 random cycles
          (u_decode_path.u_frame_parser.u_crc32.data_part_q[0],
          u_decode_path.u_frame_parser.u_crc32.data_part_q[10],
          u_decode_path.u_frame_parser.u_crc32.data_part_q[11] and 41 more)
  PASS  drc          3 of 3 items passed, 969 s
          note: the deck ran on 51 of the die's 255 windows; --seed draws others
  PASS  gatesim      22 of 22 items passed, 976 s
  PASS  mutants      2 of 2 items passed, 1150 s
          note: survivor 8 (all): rtl/slice/pmon_event_router.sv:332: ... pending[4] stuck at 0
          note: survivor 26 (all): rtl/slice/pmon_alignment.sv:295: '~flush' stuck at 1
          note: survivor 107 (control): rtl/slice/pmon_interval.sv:37: ... interval[14] stuck at 0
  PASS  ir           2 of 2 items passed, 1174 s
          drop/VDD 1.6117 % (at most 2), 11.3 mV; drop/VSS 1.6086 % (at most 2), 11.3 mV
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_slice_gbps=148.55 synth_cells=49174 die_area_um2=23679 core_area_um2=23523
    cell_area_um2=8844.4 wire_length_um=4.2802e+05 power_mw=81.343 period_ns=0.889
    setup_slack_ns=0.010027 hold_slack_ns=0.005001 timed_endpoints=50560

(The mutant notes name the files of the patched copy in the build folder.)

``equiv`` proved all 11,995 registers' next states, clocks and resets, the
634 outputs and the 876 memory inputs of the final netlist equal to the
netlist of record. ``rtl`` compares the final netlist with the patched RTL.
Its note says that it is not a full proof: 44 of its 37,495 compare points,
bits of the CRC-32 register ``u_crc32.data_part_q``, rest on 20,000 random
cycles. ``make check-equiv-final``, the flow's own equivalence proof of the
same final netlist against the same RTL, passed in this run and decides
every register, those bits among them, from reset with ``scan_en`` and
``scan_mode`` at 0. Neither check proves states that reset does not reach,
or the scan modes.

``size`` counted the netlist of record: 49,174 cells, 48,630 without
buffers and ties, against 49,697 for the synthesis of the patched sources
that release 1.1 counted. The netlist of record is release 1.0's 49,171
cells with the three AO21 gates, the two routed inverters that they read
(``rebuffer3014``, ``rebuffer7210``), and without the two gates that the
ECO removes. ``gatesim`` ran the bench's eleven runs on the netlist of
record and on the final netlist.

The change's own targets (plan, section Release 1.1 as an ECO), as the
``goals`` check read them, are those of release 1.1:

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

  PASS  equiv        6 of 6 items passed, 39 s
  PASS  rtl          6 of 6 items passed, 55 s
  PASS  bench        15 of 15 items passed, 256 s
  PASS  gatesim      22 of 22 items passed, 453 s
  PASS  power        4 of 4 items passed, 556 s
          note: each pmon_slice counts with the 81.34 mW of its own run
  PASS  slack        36 of 36 items passed, 590 s
  PASS  ir           2 of 2 items passed, 1059 s
          drop/VDD 0.89657 % (at most 1), 6.28 mV at u_slice_rx0
          drop/VSS 0.63429 % (at most 1), 4.44 mV at u_slice_tx0
  PASS  mutants      2 of 2 items passed, 2152 s
  PASS  drc          3 of 3 items passed, 3558 s
          note: the deck ran on 478 of the die's 2387 windows; --seed draws others
          note: 280495 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
          pmon_slice: build/signoff/eco-1/pmon_slice/report.json says PASS
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_slice_gbps=148.55 synth_cells=9408 die_area_um2=2.3024e+05 core_area_um2=2.3008e+05
    cell_area_um2=2572.5 wire_length_um=3.3374e+05 power_mw=664.94 period_ns=0.889
    setup_slack_ns=0.083793 hold_slack_ns=0.006263 timed_endpoints=22896

The top's ``rtl`` check gave no note of random runs: every compare point is
proved. Its power counts each slice with the slice run's 81.34 mW, which the
command took from the slice's passing report, as in release 1.0; release
1.1 typed the figure in the top's configuration. The top's DRC ran on the
GDS with the ECO slice merged in. The top's mutant draw left the same five
survivors as in release 1.1 (a pending update's wait flag, a BER window
count, the interval number's bit 15, a memory write clock inverted, a
counter's active flag under an inverted frame-parser reset).

Figures
-------

In the order of release 1.1's record:

=================================== ==================== ====================
figure                              pmon_slice           pmon_top
=================================== ==================== ====================
setup at SS                         +10.0 ps             +83.8 ps
hold at FF                          +5.0 ps              +6.3 ps
static IR drop, VDD                 1.61% (11.3 mV)      0.90% (6.28 mV)
static IR drop, VSS                 1.61% (11.3 mV)      0.63% (4.44 mV)
power, workload at TT               81.3 mW              664.9 mW (slices at 81.34,
                                                         from the slice's run)
cells, synthesized                  49,174 (netlist of   9,408
                                    record)
utilization                         45.2%                83.6% with the slices
line and branch coverage            99.29%, 98.10%       99.38%, 98.38%
mutants, all and control            28 of 30, 19 of 20   26 of 30, 19 of 20
bench simulation time               24.1 s               22.9 s
DRC windows                         51 of 255            478 of 2,387
whole run                           20 min               59 min
=================================== ==================== ====================

Against release 1.1 (runs/release-1.1.rst) only three entries differ: the
slice's synthesized cells (49,697 there, the synthesis of the patched
sources), the bench simulation times (23.2 and 25.3 s there), which vary
with the machine's load, and the run times. The top's recorded power is
664.938 mW against 664.937, as the slice's figure now enters unrounded.

Flat timing
-----------

``make flat-timing`` on the layouts of this build (both netlists with their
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
mean at SS, inside the check's 100 ps and inside 5% of the period (44 ps).
The row 4 tap hops meet setup by 200.1 ps (RX) and 224.2 ps (TX) at SS. The
figures are those of release 1.1, as the layouts are.

Own checks
----------

Every own check passed, on the routed layouts of this build::

  signoff: PASS check-top-kept          signoff: PASS check-eco-layouts
  signoff: PASS check-eco-layouts-test  signoff: PASS eco-netlist-test
  signoff: PASS check-equiv-final       signoff: PASS equiv-slice-fault
  signoff: PASS check-units             signoff: PASS check-latency
  signoff: PASS check-latency-test      signoff: PASS check-review
  signoff: PASS check-review-test       signoff: PASS flat-timing
  signoff: PASS flat-timing-test        signoff: PASS check-scan
  signoff: PASS check-scan-test         signoff: PASS check-xprop
  signoff: PASS check-xprop-test        signoff: PASS check-floorplan-slice
  signoff: PASS check-floorplan-top

and, on the release 1.0 layouts that the ECO starts from::

  signoff: PASS check-base              signoff: PASS check-base-test
  signoff: PASS check-floorplan-test    signoff: PASS check-floorplan-top-test

Against release 1.1, ``check-slice-power`` and its test are gone, since no
power is typed any more, and ``eco-netlist-test`` is new: the netlist of
record's script refused an ECO stage log in which one removed cell was
renamed. Some of what the checks read:

- ``check-eco-layouts``: the ECO slice's DEF and both GDS files (dates set
  to zero), and the top's DEF, have release 1.1's digests
  (flow/release/release-1.1.md5): release 1.1.1 changes no layout.
- ``check-base``: the release 1.0 layouts rebuilt from ``rtl/`` have the
  release's DEF digests (flow/release/release-1.0.md5).
- ``check-equiv-final``: the flow's equivalence checker proved the final
  slice netlist equal to the patched RTL, from reset, with ``scan_en`` and
  ``scan_mode`` at 0 (exit 0).
- ``check-latency``: on the patched RTL, every slice's input arrives three
  cycles after the south edge and every alarm reaches its edge register
  within three cycles (71,672 comparisons, no failure).

Hold buffers (``make hold-report``): 173 in the slice, 163 of them on
memory inputs, and 2,226 in the top, 1,697 of them padding the tap inputs to
the edge registers and 302 the slices' ``tap_in`` pins, as in release 1.1.
The top misses its aim of 2,000 (run hold-1 gives the cause).

Hand-off views
--------------

``make handoff`` wrote the same 22 files as release 1.1's release build to
``build/eco-1/handoff``. Compared by content with those of release 1.1's
release build (the GDS files with their dates set to zero, the SPEF files
without their date line, the others byte for byte), all 22 are identical;
the raw checksums differ only for the two GDS and six SPEF files, which carry
the date of writing. The integration notes, section Changes in release
1.1.1, list the ``SUMS`` of this build.

Releases 1.0 and 1.1 from their commits
---------------------------------------

After the release run, on the same day, a clean clone of commit 3b2aa0d
(release 1.0), with an empty build folder, ran its own ``make synth-slice
synth-top`` and ``make gds-slice gds-top``: both routed DEF files came out
with release 1.0's digests (0dbc25bc... for the slice, c165d703... for the
top). A clean clone of commit 33d65a4 (release 1.1) ran ``make
check-eco-layouts ECO=eco-1``, which built the release 1.0 layouts and the
ECO on them and passed: the ECO slice's DEF and GDS and the top's DEF and
GDS have release 1.1's digests. In the release run above, the head's
``check-base`` and ``check-eco-layouts`` passed as well.

Wall time
---------

``make signoff`` took 92 minutes from the clean clone on 15 cores: 7 for
both releases' layouts, the netlist of record and the hand-off views, 20 for
the slice's whole run, 59 for the top's and 7 for the own checks. ``make
record`` before it took 28 minutes on a build of the same sources.

Not checked
-----------

Flat timing at TT, crosstalk, separate extractions per corner, DRC outside
the windows that sign-off drew, device-level LVS (the kit has no LVS deck),
the memories' layout (they are black boxes), dynamic IR drop, and scan
capture patterns, as in releases 1.0 and 1.1. The equivalence checks prove
nothing of states that reset does not reach or of the scan modes.
