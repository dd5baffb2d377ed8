signoff-top-2: whole sign-off run of the top from make signoff
===============================================================

``make signoff SIGNOFF_LEVELS=pmon_top SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14`` was run in the clean clone of signoff-slice-2, brought
to commit 1f46b96. It laid out the top again (the slice's stages gave the
same files), wrote the views of both levels and ran the sign-off command on
the top, on 14 threads, in 92 minutes, most of them in drc. The top's final
DEF is byte for byte the one that a separate work tree had built from the
same commit's files.

28 checks pass, 1 fails, and 5 do not apply::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    6 of 6 items passed
  PASS  structure    7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  levels       0 of 1 items passed
        fail pmon_slice: build/signoff/pmon_slice/report.json says FAIL
  figures: synth_cells=9406 die_area_um2=2.3024e+05 cell_area_um2=3075.5 power_mw=16.128
           period_ns=0.889 setup_slack_ns=0.038328 hold_slack_ns=0.0109

The other passes are lock, size, equiv, design, rtl, bench, placement,
parasitics, grid, corners, macros, exceptions, constrained, sdc and goals.
The record check wrote the top's figures to ``runs/signoff.csv``.

The levels check needs the slice's own whole run to say PASS. That run,
signoff-slice-2, said FAIL on its record row alone, which has since left
the pending list; with the slice's power and IR open on the locked memory
power, the slice's run can say OPEN at best, which leaves the top open.
The item stands in ``signoff/pending``.

========================================= ====================
figure                                    signoff-top-2
========================================= ====================
setup at SS                               38.3 ps
hold at FF                                10.9 ps
scan shift setup at SS, hold at FF        330 ps, 10.9 ps
static IR drop, VDD and VSS               0.52%, 0.55% (3.9 mV)
power at TT, workload run                 16.1 mW
line and branch coverage                  99.38%, 98.38%
mutants, all and control                  26 of 30, 19 of 20
DRC markers of stock rules                279,360 (478 of 2,387 windows)
clock latency and skew at SS              571 ps, 31.9 ps
utilization                               83.8%
placed cells, registers                   24,011, 4,548
========================================= ====================

The worst setup path is the ``pm_tick`` input (38.3 ps), and the worst
hold path a scan hop at FF (10.9 ps). The IR drop is worst at a clock
buffer of the south region (VSS, 3.85 mV at ``clkbuf_7_24__f_clk_core``),
no longer at the die edge (signoff-top-1). The power and IR figures count a
slice only by what its Liberty view states, so they are estimates.

Own checks
----------

``make signoff`` then ran the project's own checks on the same routed
layouts (at commit 4a1eb09, which changed only those checks), and each
passed::

  signoff: PASS check-units
  signoff: PASS check-review
  signoff: PASS check-review-test
  signoff: PASS flat-timing
  signoff: PASS flat-timing-test
  signoff: PASS check-scan
  signoff: PASS check-scan-test
  signoff: PASS check-xprop
  signoff: PASS check-xprop-test
  signoff: PASS check-floorplan-slice
  signoff: PASS check-floorplan-test
  signoff: PASS check-floorplan-top
  signoff: PASS check-floorplan-top-test

The flat timing figures are those of flat-10. The scan shift passes all 4
chains of the slice and all 36 of the top, and the floorplan checks pass
39 items on the routed slice and 30 on the routed top. ``make signoff``
itself exits 1, since the top's verdict is FAIL on its levels check. The
call took 107 minutes in all.
