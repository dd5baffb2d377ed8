signoff-1.1: whole sign-off of the release 1.1 candidate
========================================================

A clean clone of commit f0ad165, with an empty build folder, ran
``make signoff SIGNOFF_THREADS=10``. It took the change request back from a
copy of the sources, laid out release 1.0 again, applied the slice's ECO,
timed the kept top on the new slice views, wrote the hand-off views and the
hold report, ran the sign-off command on the slice and then on the top, and
ran every own check. No step was run by hand. The run was not a release run
(no ``--release``), because two checks stand open as tool limits (below),
which ``--release`` refuses; the recorded figures of ``runs/signoff.csv``
were not written again, and the ``record`` check compares with them.

Verdicts
--------

::

  SIGNOFF OPEN pmon_slice (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN pmon_top (not signed off): 29 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults

The slice's only open check is ``equiv``::

  OPEN  equiv        5 of 6 items passed, 434 s
        error registers: 26 of 11995 registers' next states are undecided:
        u_decode_path.u_frame_parser.u_crc32.data_part_q[0], ... and 21 more

The ECO keeps release 1.0's synthesis in the layout, and the synthesis of
the new RTL rebuilt the CRC-32's parity trees differently, which the check's
prover does not settle within its fixed limits (runs/eco-1.rst). Its own
check stands in: the flow's equivalence checker proves the final slice
netlist equal to the RTL (``make check-equiv-final``). Sign-off's ``rtl``
check, which compares the same netlist with the RTL, passes.

The top's open checks are ``frozen`` and ``levels``::

  OPEN  frozen       0 of 1 items passed, 29 s
          error run: frozen.start is the final layout itself
  OPEN  levels       0 of 1 items passed, 0 s
          fail pmon_slice: build/signoff/pmon_slice/report.json says OPEN

Release 1.1 keeps the routed release 1.0 top byte for byte, so its final DEF
is the start that ``[frozen]`` names, and the check refuses to compare a
layout with itself. Its own check stands in: ``make check-top-kept`` checks
the final top DEF against the release's digest. ``levels`` follows from the
slice's open ``equiv``.

Slice
-----

::

  PASS  frozen       7 of 7 items passed, 239 s
          note: placement: frozen.except allows 2 changes
  PASS  slack        36 of 36 items passed, 211 s
  PASS  rtl          7 of 7 items passed, 708 s
  PASS  gatesim      22 of 22 items passed, 1063 s
  PASS  drc          3 of 3 items passed, 1075 s
          note: the deck ran on 51 of the die's 255 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1222 s
          note: survivor 8 (all): rtl/slice/pmon_event_router.sv:332: ... pending[4] stuck at 0
          note: survivor 26 (all): rtl/slice/pmon_alignment.sv:295: '~flush' stuck at 1
          note: survivor 107 (control): rtl/slice/pmon_interval.sv:37: ... interval[14] stuck at 0
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_slice_gbps=148.55 synth_cells=49697 die_area_um2=23679 core_area_um2=23523
    cell_area_um2=8844.4 wire_length_um=4.2802e+05 power_mw=81.343 period_ns=0.889
    setup_slack_ns=0.010027 hold_slack_ns=0.005001 timed_endpoints=50560

Top
---

::

  PASS  equiv        6 of 6 items passed, 55 s
  PASS  gatesim      22 of 22 items passed, 307 s
  PASS  power        4 of 4 items passed, 785 s
          note: the power of pmon_slice is only what Liberty and power.macro_mw state, if anything,
          so power and IR drop are estimates
  PASS  slack        36 of 36 items passed, 716 s
  PASS  ir           2 of 2 items passed, 1422 s
          drop/VDD 0.89657 % (at most 1), 6.28 mV at u_slice_rx0
          drop/VSS 0.63429 % (at most 1), 4.44 mV at u_slice_tx0
  PASS  mutants      2 of 2 items passed, 1806 s
  PASS  drc          3 of 3 items passed, 4300 s
          note: the deck ran on 478 of the die's 2387 windows; --seed draws others
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_slice_gbps=148.55 synth_cells=9408 die_area_um2=2.3024e+05 core_area_um2=2.3008e+05
    cell_area_um2=2572.5 wire_length_um=3.3374e+05 power_mw=664.94 period_ns=0.889
    setup_slack_ns=0.083793 hold_slack_ns=0.006263 timed_endpoints=22896

The top's DRC ran on the GDS with the new slice merged in. Its power counts
each slice at the slice's own run's figure (81.343 mW), written in the top's
configuration as ``power.macro_mw``, because the slice's run says OPEN and
the top then takes no power from it.

Figures
-------

=================================== ================ ================
Figure                              release 1.0      1.1 candidate
=================================== ================ ================
slice setup at SS, hold at FF (ps)  +10.0, +5.0      +10.0, +5.0
slice drop                          1.61% (11.3 mV)  1.61% (11.3 mV)
slice power (mW)                    81.34            81.34
slice coverage, lines / branches    99.29 / 98.10    99.29 / 98.10
slice mutants, all / control        27/30, 16/20     28/30, 19/20
slice synthesized cells             49,171           49,697
top setup at SS, hold at FF (ps)    +83.8, +6.3      +83.8, +6.3
top drop, VDD / VSS                 0.90% / 0.63%    0.90% / 0.63%
top power (mW)                      664.94           664.94
top coverage, lines / branches      99.38 / 98.38    99.38 / 98.38
top mutants, all / control          26/30, 19/20     26/30, 19/20
flat setup SS, hold FF (ps)         +29.5, +6.1      +29.5, +6.1
top share of the tap hop (ps)       215.0 of 220     215.0 of 220
hold buffers, slice / top           173 / 2,226      173 / 2,226
=================================== ================ ================

The slice's synthesized cell count is that of the new RTL's synthesis, which
equivalence compares with; the layout keeps release 1.0's netlist with three
gates more and two fewer. The recorded figures of release 1.0 passed the
``record`` check on both levels, so ``runs/signoff.csv`` was not written
again. The whole ``make signoff`` took 112 minutes on 15 cores.

Tool rows run again
-------------------

On 2026-12-21, on the build of this run (commit f0ad165; the later commits
change only documents and records), each open tool row was run again with
sign-off 1.6d, each with its own output folder::

  signoff run signoff/pmon_slice.toml --only equiv --out <scratch>/equiv
  OPEN  equiv        5 of 6 items passed, 286 s
        error registers: 26 of 11995 registers' next states are undecided:
        u_decode_path.u_frame_parser.u_crc32.data_part_q[0], ... and 21 more

  signoff run signoff/pmon_top.toml --only frozen --out <scratch>/frozen
  OPEN  frozen       0 of 1 items passed, 25 s
        error run: frozen.start is the final layout itself

Both gave what the whole run gave, on the same 26 registers, so both rows
stay in ``signoff/pending`` and release 1.1 is still not made.

Own checks
----------

Every own check passed, on the routed layouts of this build::

  signoff: PASS check-base          signoff: PASS check-base-test
  signoff: PASS check-top-kept      signoff: PASS check-equiv-final
  signoff: PASS equiv-slice-fault   signoff: PASS check-units
  signoff: PASS check-review        signoff: PASS check-review-test
  signoff: PASS flat-timing         signoff: PASS flat-timing-test
  signoff: PASS check-scan          signoff: PASS check-scan-test
  signoff: PASS check-xprop         signoff: PASS check-xprop-test
  signoff: PASS check-floorplan-slice  signoff: PASS check-floorplan-test
  signoff: PASS check-floorplan-top    signoff: PASS check-floorplan-top-test

Flat timing (both netlists with their SPEF) passes in both modes at SS and
FF: setup +29.5 ps at SS, hold +6.1 ps at FF, the top's share of the tap hop
215.0 ps of 220, and no lane pin outside its slice's budgets. The scan check
shifts through all 4 slice chains and 36 top chains. The hand-off views are
in ``build/handoff`` with their ``SUMS``; the integration notes, section
Changes in release 1.1, say which changed.

Not checked
-----------

TT flat timing, crosstalk, per-corner extraction, dynamic drop, DRC outside
the windows that sign-off draws, device-level LVS (the kit has no deck) and
scan capture, as in release 1.0.
