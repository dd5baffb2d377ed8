top-route-1: routed top, slice pins untimed after placement
===========================================================

The top of top-cts-1 (trunk balanced at SS) was taken through global
routing, detailed routing on M2 to M7, the ECO stage and the finish stage,
and its GDS was merged by KLayout with the routed slice's GDS. The M8 and M9
grid stands from the floorplan on: M8 and M9 straps of 1.6 um every 10.8 um,
joined with cuts 0.114 um apart, the top's M5 straps joined to M8 through
cuts 0.078 um apart, and the slices' M7 straps joined to M8 likewise.

Global routing ended without overflow. Six gcell edges, all at y = 45 to
49 um just under the first row of slices, carry one wire more than their
adjusted capacity, with free tracks beside them.

In the south region 748 nets cross the centre line, against about 660 in the
plan: 384 on M4, 240 on M2, 227 on M6, 106 on M3 and 68 on M1, about a third
of the horizontal tracks of the 51.84 um region. Detailed routing fell from
761 violations after the first pass to none after the sixth, in 14 s and
1.5 GB.

Cause of the failure
--------------------

The flow's own figures were clean (WNS +49.1 ps, hold +6.6 ps, no slew
violation), but sign-off failed both checks::

  FAIL  electrical   7 of 13 items passed, 330 s
        fail slew/func/SS: 13 pins over; worst u_slice_tx1/scan_in[3] 0.6483 ns (at most 0.3195)
  FAIL  slack        33 of 36 items passed, 331 s
        fail setup/func/SS: -0.042444 ns (at least 0), scan_in[2] to u_slice_rx0/scan_in[2]
        fail hold/func/FF: -0.003894 ns (at least 0), scan_in[13] to u_slice_rx3/scan_in[1]

In the flow's own session on the final layout ``report_checks`` found no
path into or out of any slice, the slice pins had no capacitance, and yet
the slew at the worst pin was well over its limit::

  u_slice_tx1/scan_in[3] ^ 453.84:511.44 v 448.79:486.87

The two-corner sessions of the clock tree, routing, ECO and finish stages
read the list of cell libraries for each corner, and the slice views were
only added by the single-corner sessions of the floorplan and placement. So
from the tree on, the slices were black boxes: the tree builder saw no
insertion delay, repair left the 650 um scan nets from the north edge to the
lower slices unbuffered (a BUFx5 at row 4 drove 413 um of wire to
``u_slice_tx1/scan_in[3]``), and hold into the slices was not repaired.

Fix
---

The top's settings now add each corner's slice view to the list of
libraries of that corner, which every session reads. The floorplan and
placement read the same files in the same order as before and gave the same
placement (WNS 129.3 ps). The shared stage scripts are unchanged, so the
slice's results are untouched. The top was built again from the clock tree
(top-route-2).

Results
-------

=============================== ============== ==============
figure                          flow           sign-off
=============================== ============== ==============
WNS at SS, func                 49.1 ps        -42.4 ps
TNS at SS, func                 0              -53.2 ps
hold at FF                      6.6 ps         -3.9 ps
pins over the slew limit        0              13
overflow at global route        0
router violations               0
cells                           20,424
area, slices included (um2)     192,455
=============================== ============== ==============

Stage times on 4 threads: clock tree 27 s, global routing 18 s, detailed
routing 14 s, ECO 24 s, finish 19 s, GDS 61 s. No stage used more than
2.0 GB.

Not run: the routing, drc, lvs, clocks, power and ir checks of sign-off,
and flat timing across both levels.
