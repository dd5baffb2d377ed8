signoff-top-3: the top's whole run on the layouts of commit 9ed6f30
=================================================================

``signoff run signoff/pmon_top.toml -j 8 --record`` on the top that the
flow targets built from commit 9ed6f30, right after the slice's run said
SIGNOFF PASS (signoff-slice-4), with the pending list empty. The run was
stopped after 108 minutes, so that the work could land within the
session, with DRC on 323 of its 478 windows. DRC and the levels, goals and
record checks that come after it have no verdict, and no figures went to
``runs/signoff.csv``.
Every other check had reported::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
        note: each pmon_slice counts with the 81.34 mW of its own run
  PASS  routing      6 of 6 items passed
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.7424 % (at most 1), 12.2 mV at u_slice_tx0 (229.92, 133.704)
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed

================================= ===================
figure                            signoff-top-3
================================= ===================
setup at SS                       +63.9 ps
hold at FF                        +5.9 ps
power, workload                   665 mW in the IR check
static IR drop, VDD               0.72% (5.05 mV)
static IR drop, VSS               1.74% (12.2 mV)
line and branch coverage          passes
mutants caught                    passes, five survivors
================================= ===================

The power check counts each slice with the 81.34 mW of the slice's run, where the
earlier top runs had only its Liberty view, and the IR check feeds that
power to the slices through the top's grid. VDD stays under the top's
1.0%, and VSS does not. Every TX slice reads 12.2 mV and every RX slice
9.5 mV, the same in all four rows (``ir/VSS.voltage.csv``), so the drop
lies in the grid that joins each slice, from the M9 straps through M8 to
the slice's M7 pins, rather than along the M9 straps. Why VSS reads more
than twice VDD was not found: the top's grid over a slice has about as
many vias on both rails (over u_slice_rx0, 210 M7-M8 and 224 M8-M9 arrays
on VDD, 196 and 210 on VSS, counted in the final DEF). With the slice's own 1.61%, the worst slice
sees 3.35% on VSS against the 3% that the two levels share, and 2.33% on
VDD. The grid over the slices was not reworked in this run's build; the
item stands in ``signoff/pending``.
