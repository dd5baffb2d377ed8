signoff-top-1: first whole sign-off run of the top
==================================================

The routed top of top-route-2, on the slice of slice-route-3 (commit
3eddb38), was run through every check of the sign-off command on 8 threads.
The run was stopped after 68 minutes, in the drc check, once 173 of its 478
windows had been drawn, because the layouts it judged were being replaced by
those of budget-1. Of the 26 checks that ended with a verdict, 22 passed,
and three did not apply (frozen, rebuilt, antenna)::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  structure    5 of 6 items passed
  FAIL  crossings    4 of 5 items passed
  FAIL  ir           1 of 2 items passed
  ERROR mutants      0 of 1 items passed

The other passes were lock, size, equiv, design, rtl, bench, placement,
parasitics, corners, exceptions, constrained, grid, sdc and macros.

Causes and what followed
------------------------

- structure: ``8 unread inputs not listed under [[allow]] what =
  "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2],
  ahb_hprot[0], ahb_hprot[1] and 3 more``. The specification ignores the
  burst type and protection and serves SEQ as NONSEQ, so ``ahb_htrans[0]``
  is unread too. All eight are listed with that reason.
- crossings: ``rst_core_n reaches u_slice_rx0.rst_core_n, which is no
  flip-flop``. Each slice synchronizes its reset itself, which the slice's
  crossings check judges. An entry of scheme ``other`` for the slices'
  reset pins comes first. A run of structure and crossings then passed 7 of
  7 and 6 of 6.
- ir: ``drop/VSS: 4.5029 % (at most 1), 31.5 mV at clkbuf_0_clk_core
  (149.256, 0)``. The clock root buffer stood in the bottom row, whose VSS
  rail lies on the die edge. That rail had 7 via stacks to the straps, and
  every inner rail 56. The top now leaves out its bottom and top rows, and
  the outer rails, now inside the die, have all 56. VDD passed.
- mutants: the mutant runs could not build the testbench, because the
  directed review tests, added to it while the run went on, reached into the
  hierarchy that a netlist does not have. Those tests are now built only
  for the review runs (``PMON_REVIEW``).
- drc, not finished. In the 173 windows drawn, two rules appeared that the
  slice does not break and that stock blocks do not break either:
  ``M6.W.2`` (568 markers, M6 landings 1.536 um tall in the M5 to M8 via
  stacks, against a 640 nm limit) and ``V7.M7.EN.1`` (28, V7 without M7
  enclosure in the same stacks at the slice edges). The stacks now take six
  rows of cuts; the flow's KLayout deck, run on the three windows where the
  markers stood, no longer marks either rule.

Not run: the rest of drc, the record check and the goals. The next whole
run is signoff-top-2, from ``make signoff``.
