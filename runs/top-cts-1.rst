top-cts-1: top on the routed slice's views, clock tree against the slices' insertion delay
=========================================================================================

The top was placed again on the views of the routed slice
(``build/flow/pmon_slice/views``), with the slice's M4 track grid added to
the top's floorplan so that the 18 centre-side pins of every slice lie on the
top's tracks, and a cut pitch of 0.078 um on the V7 vias that join the
slices' M7 straps to the top's M8. Placement took 27 s on 4 threads and came
out as in place-6:

  4_detail_place: WNS 129.3 ps, TNS 0.0 ps, hold 18.8 ps, SLVT 1.7%

A slice's own flops follow its ``clk_core`` pin by the insertion delay of its
view, 263.0 ps at SS and 156.1 ps at FF (the midpoint of the view's early and
late clock tree path at a 40 ps pin slew). Balanced, every slice pin arrives
that much before the mean latency of the top's flops.

Tree builder alone
------------------

With the slice pins left on ``clk_core``, the tree builder put them at the
same latency as the top's flops, so every slice flop was clocked about
260 ps late::

  clock: 5_cts latency mean and spread SS 588.4/31.3 ps, FF 338.9/36.1 ps
  clock: SS slice pins -32.0 to 3.8 ps before the top's mean flop latency of 588.4 ps

The cause was found only later (top-route-1): the two-corner sessions after
placement read the cell libraries alone, not the slices' views, so the tree
builder saw no clock tree path inside the slices. With the views read, it
does allow for them, but it spread the eight pins over 92 ps at SS and made
the flops' tree 90 ps deeper (697 ps).

Trunk of the slices
-------------------

The slice pins are now taken off the net before the tree is built and get a
clock trunk of their own once the flops' tree stands. Each step below was
tried once, and the figure that it missed decided the next:

=============================================== ===========================================
slice feed                                      result at SS
=============================================== ===========================================
tap of the flops' tree near each pin            flops spread 25 to 89 ps, slices 178 to 261 ps early
one chain a row, straight on the clock port     flops' tree 120 ps later (port loaded)
chains behind a buffer at the port, RVT BUFx8   rows 3 and 4 reach 435 and 473 ps, 329 needed
shared trunk, LVT BUFx12 every 60 um            row 4 reaches 467 ps
shared trunk, LVT BUFx16f every 150 um          row 4 reaches 320 ps, all rows within 14 ps
=============================================== ===========================================

The trunk runs up the centre channel from a buffer at the clock port, and
each row taps the highest trunk stage below its pins through a branch of RVT
delay buffers whose last stage (BUFx12) drives the row's two pins. The stage
sets each branch from the delay it measures, in up to four rounds.

The trunk's long wires do not speed up at FF as the cells do. Balanced at
SS, the rows arrived 0 to 55 ps late at FF, the fourth row most, and with
LVT branches 22 to 51 ps late. A trunk of RVT stages made row 4 late at both
corners (389 ps at SS). The branches are therefore set at FF, which leaves
the slices early at SS, where the slice paths have setup slack to spare.

Results
-------

Figures on placement wires, after setup repair at SS and hold repair at FF.
"Slice pins" is how far each slice pin arrives before the mean of the top's
flops, against the insertion delay (263.0 at SS, 156.1 at FF).

=============================== ============= ============= =============
figure                          builder alone trunk, SS     trunk, FF
=============================== ============= ============= =============
flop latency at SS, mean        588.4 ps      606.1 ps      606.1 ps
flop spread at SS               31.3 ps       27.7 ps       27.7 ps
flop latency at FF, mean        338.9 ps      339.2 ps      339.2 ps
slice pins at SS                -32 to 4 ps   251 to 277 ps 275 to 348 ps
slice pins at FF                -33 to 5 ps   100 to 156 ps 116 to 162 ps
WNS at SS                       62.7 ps       26.0 ps       33.3 ps
TNS at SS                       0             0             0
hold at FF                      9.4 ps        7.7 ps        7.7 ps
hold buffers, func and shift    221, not kept 218, 3,912    208, 4,038
=============================== ============= ============= =============

Hold repair in shift mode adds about 4,000 buffers (1,158 endpoints) in
every version. The chains are stitched by place, not by leaf, and the
flops' tree is 600 ps deep at SS, so neighbours on a chain often share only
the top of the tree and the 5% derate on the rest.

Not run at this stage: extraction. The "builder alone" column had no slice
timing at all (see top-route-1).
