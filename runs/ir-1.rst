ir-1: the top's static drop on VSS
==================================

The top's whole run signoff-top-3 read a static drop of 1.74% (12.2 mV)
on VSS against the top's 1.0%, and 0.72% (5.05 mV) on VDD. Every TX slice
read 12.2 mV and every RX slice 9.5 mV in all four rows, so the drop sat
in the grid that joins each slice, not along the M9 straps, and the via
counts over a slice were about the same on both rails.

Cause
-----

The current file of that run (``ir/VSS.current.csv``) shows where the
slices' current enters. Sign-off takes a slice's supply current in at one
point on each of its 14 M7 straps of the net, at the middle of the net's
pin extent (133.704 um in row 1 for VSS, 133.650 um for VDD), and reports
the slice's drop at that point::

  M7,76.8000,132.3800,M7,76.8000,133.7040,6.823e-03
  M7,44.4000,132.3800,M7,44.4000,133.7040,6.823e-03

About 6.8 mA of each strap's 8.3 mA ran 1.3 um along the slice's 0.544 um
M7 strap from the nearest VSS M8 strap (130.8 to 132.4 um), which is most
of the 12.2 mV. The VDD M8 strap (133.4 to 135.0 um) lay over the VDD
point, so VDD had no such run. The M9 straps, at one pitch over the whole
die, also stood up to 4.3 um across from the TX slices' M7 straps, which
added a run along M8 in that column.

Fix
---

The floorplan of the top (commit d5697dd) reads the slice's M7 straps from
its abstract and

- lays the M8 pair of every row 0.47 um below and above the line between
  the two nets' pin middles (VDD below, VSS above), and
- gives each slice column its own M9 pattern, whose pairs straddle the gap
  between a pair of the slices' M7 straps, moved 0.452 um inwards so that
  the outer straps stay on the die (``reports/grid.rpt`` of the floorplan).

Strap widths (1.6 um), spacing (1.0 um), pitches (10.8 um) and vias are
unchanged. Before the layout, four grid variants were compared in a drop
analysis of the routed top with the same layer resistances, the cell powers
of signoff-top-3 and sources along the M9 straps (an estimate, not a
sign-off figure; about 3% under sign-off on the old grid):

============================== ========== ==========
grid                           VSS, worst VDD, worst
============================== ========== ==========
old grid                       11.8 mV    4.8 mV
M8 moved only                  7.6 mV     8.0 mV
M8 moved, M9 per column, 1.2   4.6 mV     5.8 mV
M8 moved, M9 per column, 1.6   4.4 mV     6.2 mV
============================== ========== ==========

The last is the one built, since it keeps the straps' width. A narrower
M9 (1.12 um, no shift at the die edge) gave 4.7 and 5.9 mV, too little
gain for a narrower landing.

Result
------

``signoff run signoff/pmon_top.toml --only slack,ir,electrical,clocks`` on
the top that the flow targets built with the new grid::

  PASS  slack        36 of 36 items passed
  drop/VDD  0.89657 % (at most 1), 6.28 mV at u_slice_rx0 (72.296, 133.65)
  drop/VSS  0.63429 % (at most 1), 4.44 mV at u_slice_tx0 (229.92, 133.704)

The one failing item of that run said that nothing failed under the
pending row any more, and the row was removed.

============================= =============== ============
figure                        signoff-top-3   ir-1
============================= =============== ============
VDD                           0.72% (5.05 mV) 0.90% (6.28 mV)
VSS                           1.74% (12.2 mV) 0.63% (4.44 mV)
slice plus top, worse rail    3.35%           2.51%
setup at SS, hold at FF       +63.9, +5.9 ps  +32.4, +6.2 ps
============================= =============== ============

The top of this run came from an older synthesis netlist kept in the build
folder; the release build synthesizes again, and its whole runs judge the
drop on that layout. VDD now takes the run along M7 that VSS had, at a
third of the length, and is the rail nearer its limit.
