place-6: slice scan outputs budgeted for the top's north-edge run
==================================================================

In top-place-3 the worst top path was the row 1 slice's ``scan_out[0]`` to
the top's north-edge ``scan_out[0]`` (+23.9 ps). 355 ps of it lay inside the
slice, whose own 300 ps output budget let repair leave weak drivers on the
chain end. The slice's ``scan_out`` budget is now 600 ps, so each chain end
leaves the slice within 262 ps of the clock and the rest of the period is
kept for the 650 um run to the north edge. The slice and the top were placed
again from the same netlists (commit 35fd107 with this budget).

=========================== ============= ============= ============= =============
figure                      slice-place-5 place-6 slice top-place-3   place-6 top
=========================== ============= ============= ============= =============
WNS at SS, func (ps)        11.0          10.5          23.9          107.7
TNS at SS, func (ps)        0             0             0             0
WNS at SS, shift (ps)       800.8         802.5         332.7         319.9
hold, ideal clocks (ps)     19.2          19.1          9.4           9.4
SLVT share                  5.7%          5.8%          2.3%          1.8%
utilization                 44.5%         44%           83.4%         83%
area (um2)                  10,450        10,445        191,905       191,919
=========================== ============= ============= ============= =============

The worst slice endpoints are now a feedthrough lane (``ft_out[126]``,
10.5 ps), the deskew round half (11.6 ps), the octet pending register's carry
(12.3 ps) and the counter bank sums (14.7 ps). The worst top endpoints are
the slices' ``scan_in`` (107.7 ps) and the alarm stations (131.8 ps).

Not run: the clock tree, hold repair, routing and parasitics; the memories'
figures rest on their typical-only view and are estimates.
