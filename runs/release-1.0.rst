release-1.0: both levels signed off from a clean checkout
=========================================================

Release 1.0 is commit 3b2aa0d. A clean clone of commit 579857e, with an
empty build folder and an empty ``HOME``, ran
``make signoff SIGNOFF_FLAGS="--record --release"``. It synthesized and laid
out both levels, wrote the hand-off views (22 files), counted the hold
buffers and ran every own check, and all of that passed. Its two sign-off
runs stopped at once, because sign-off refuses ``--record`` and
``--release`` together ("CI and releases compare figures with the record;
write it in a run of your own"). On the same build folder:

1. ``signoff run signoff/pmon_top.toml --record --only size,placement,
   routing,power,slack,constrained,exceptions`` wrote the top's figures of
   the new layout (run record-top-1), and ``--only power --record`` wrote
   its power again once the slice's run below had passed, since the top
   counts each slice with its own run's power only then (14.19 mW without,
   664.94 mW with). Both went into ``runs/signoff.csv``, in commits ca2d860
   and 3b2aa0d.
2. ``signoff run signoff/pmon_slice.toml --release`` said SIGNOFF PASS. It
   started at commit 579857e, and the checkout moved to ca2d860 while it
   ran; the commits between them change only the top's recorded figures,
   the pictures, a run record and the images target, none of which the
   slice reads.
3. ``signoff run signoff/pmon_top.toml --release`` at commit 3b2aa0d said
   SIGNOFF PASS.

The layouts are those of commit 579857e; no later commit changes a layout
input. The slice came out identical to the one of signoff-slice-4 (same
DEF), and the top is new, with the grid of run ir-1 and a fresh synthesis.

Verdicts
--------

::

  SIGNOFF PASS pmon_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Some lines of the two reports::

  PASS  ir           2 of 2 items passed          (top)
        drop/VDD 0.89657 % (at most 1), 6.28 mV at u_slice_rx0 (72.296, 133.65)
        drop/VSS 0.63429 % (at most 1), 4.44 mV at u_slice_tx0 (229.92, 133.704)
  PASS  drc          3 of 3 items passed, 6449 s  (top)
        note: the deck ran on 478 of the die's 2387 windows; --seed draws others
        note: 280503 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed          (top)
        pmon_slice: build/signoff/pmon_slice/report.json says PASS
  PASS  record       16 of 16 items passed        (both)
  PASS  mutants      (top) 26 of 30 caught, control 19 of 20
  PASS  mutants      (slice) 27 of 30 caught, control 16 of 20

The DRC figure counts windows, not markers: sign-off draws a sample of
windows over the die, runs the kit's deck in each, and judges every marker
except those of the rules that the kit's own cells break everywhere. Both
levels had no judged marker in their windows.

Figures
-------

=================================== ==================== ====================
figure                              pmon_slice           pmon_top
=================================== ==================== ====================
setup at SS                         +10.0 ps             +83.8 ps
hold at FF                          +5.0 ps              +6.3 ps
static IR drop, VDD                 1.61% (11.3 mV)      0.90% (6.28 mV)
static IR drop, VSS                 1.61% (11.3 mV)      0.63% (4.44 mV)
power, workload at TT               81.3 mW              664.9 mW (slices at 81.34)
cells, synthesized                  49,171               9,408
utilization                         45.2%                83.6% with the slices
line and branch coverage            99.29%, 98.10%       99.38%, 98.38%
mutants, all and control            27 of 30, 16 of 20   26 of 30, 19 of 20
DRC windows                         51 of 255            478 of 2,387
whole run                           47 min               109 min
=================================== ==================== ====================

Flat timing (run flat-13)
-------------------------

``make flat-timing`` on the release layouts, as part of ``make signoff``:

=========== ========== ========= ================================
mode        setup, SS  hold, FF  other
=========== ========== ========= ================================
func        +29.5 ps   +6.1 ps   top share 215.0 ps of 220, lower
                                 slice 124.9 of 140, channel 8.8
                                 of 10; no lane pin outside its
                                 slice's port budgets
scan_shift  +405.2 ps  +6.1 ps   both clocks at 100 MHz
=========== ========== ========= ================================

The slices' registers stand within 29.7 ps of the top's at SS (row 3,
early) and 37.6 ps at FF (row 4, late), inside 5% of the period. The paths
across a row 4 slice's edges meet setup by 173.8 ps at SS and hold by
10.1 ps at FF.

Own checks
----------

All thirteen pass on the release layouts: ``check-units`` (12 benches),
``check-review`` (4 cases) and its test, ``flat-timing`` and its test
(8 bad inputs), ``check-scan`` (every chain of both levels) and its test,
``check-xprop`` and its test, ``check-floorplan-slice`` (39 items),
``check-floorplan-top`` (30 items) and the test of each.

Hold buffers (``make hold-report``): 173 in the slice, 163 of them on memory
inputs, and 2,226 in the top, 1,697 of them padding the tap inputs to the
edge registers and 302 the slices' ``tap_in`` pins. The top misses its aim
of 2,000 (run hold-1 gives the cause).

Hand-off views
--------------

``make handoff`` wrote 22 files to ``build/handoff``: for each level the
GDS (the top's with the slices merged), the LEF, Liberty at SS, TT and FF
(one corner a session, from constraints without drivers), the netlist,
SPEF at SS, TT and FF and the SDC; the slice's port budget constraints; the
bus plan. The integration notes list each with what it rests on.

Wall time
---------

``make signoff`` up to the own checks took 23 minutes from the clean clone.
The record runs took 21 and 7 minutes, the slice's release run 47 minutes
and the top's 109 minutes.

Not checked
-----------

Flat timing at TT, crosstalk, separate extractions per corner, DRC outside
the windows that sign-off drew, device-level LVS (the kit has no LVS deck),
the memories' layout (they are black boxes), dynamic IR drop, and scan
capture patterns.
