signoff-slice-3: the slice's whole run again, with the stale pending row gone
=============================================================================

The top's levels check reads the slice's own whole run, and signoff-slice-2
had said FAIL on its record check alone, because the pending list still
held a row for figures that that run wrote. With the row removed (commit
1f46b96), the slice was run whole again on the same layout of the
``make signoff`` build, on 10 threads, in 41 minutes, while continuous
integration shared the machine::

  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  PASS  record       15 of 15 items passed
  SIGNOFF OPEN pmon_slice (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of signoff-slice-2, and the record check found them
within 2% of ``runs/signoff.csv``. The top's levels check, run alone
(``--only levels``), then read::

  OPEN  levels       0 of 1 items passed
        fail pmon_slice: build/signoff/pmon_slice/report.json says OPEN [open: the check needs the slice's own whole run to say PASS; ...]

The top's whole run was not repeated; its levels item stands in the
pending list.
