signoff-slice-4: the slice's whole run, SIGNOFF PASS
=====================================================

``signoff run signoff/pmon_slice.toml -j 8 --record`` on the slice that the
flow targets built from commit 9ed6f30, with the revised locked limits
(memory power for the 128x64 macro alone, the die area goal). It took 46
minutes while the top was laid out again and flat timing ran beside it::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 51 of the die's 255 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 14 pin shapes on M7; VSS over its 14 pin shapes on M7
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pmon_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================= ===================
figure                            signoff-slice-4
================================= ===================
setup at SS                       +10.0 ps
hold at FF                        +5.0 ps
power, workload                   81.3 mW (61.2 mW in the memories)
static IR drop, VDD and VSS       1.61% (11.3 mV)
utilization                       45.2%
die area                          23,679 um2
line and branch coverage          99.29%, 98.10%
mutants caught                    27 of 30, 16 of 20 in control
synthesized cells                 49,171
================================= ===================

The IR drop is under the slice's 2.0%, so the grid was left as it was. The
worst point on both rails is a supply pin of the deskew memory of bank 3,
at (94.2, 48.8) um, where the memory's 4 mW enters. The first attempt of
this run read LVS and DRC on a GDS left from an earlier layout, because the
GDS had not been written again; a second found a short to VSS from the
slice ECO's routing at a memory pin, which commit 9ed6f30 removed by
routing the ECO under the memory pin blockages. Both attempts were stopped and are not recorded.

The record check is N/A: ``--record`` wrote the 14 figures to
``runs/signoff.csv`` without comparing them.
