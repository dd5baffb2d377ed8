top-route-2: routed top with the slices timed, first sign-off pass of slack and slew
===================================================================================

With the slices' views read in every session (top-route-1), the top was
built again from the clock tree, with the branches of the slice trunk set at
FF (top-cts-1). Hold repair now saw the paths into the slices and repair
buffered the scan nets from the north edge, so sign-off's slew failures and
the misses on ``scan_in`` were gone.

Global routing ended without overflow. Sixteen gcell edges, all at y = 43 to
51 um under the first row of slices, where the launch registers feed the
lanes, carry one wire over their adjusted capacity with free tracks beside
them. Again 748 nets cross the centre line in the south region (368 on M4,
256 on M2, 223 on M6). Detailed routing fell from 624 violations after the
first pass to none after the sixth.

Cause of the failure
--------------------

One path missed in sign-off, the PM tick input::

  FAIL  slack        35 of 36 items passed, 389 s
        fail setup/func/SS: -0.008687 ns (at least 0), pm_tick to u_tick_path.tick_input$_SDFF_PP0_/D

The path carried seven hold buffers (about 200 ps at SS) from hold repair
at the clock tree stage. On placement wires the north region's leaves were
judged up to 50 ps later at FF than on the extracted wires, where the same
path had 61 ps of hold slack.

Fix
---

The top's ECO stage now repairs setup on its own extraction after the slew
repair, with cells that it does not touch held in place. It sized two of the
hold buffers down and touched 12 nets, which were routed again without a
violation::

  eco: before repair WNS -18.5 ps, hold 10.8 ps
  eco: 7 cells new or resized, 0 removed
  eco: 0 router violations

Sign-off of slack and slew then passed::

  PASS  electrical   13 of 13 items passed, 285 s
  PASS  slack        36 of 36 items passed, 286 s
  figures: period_ns=0.889 setup_slack_ns=0.015585 hold_slack_ns=0.011138

The worst setup path is still ``pm_tick`` to ``u_tick_path.tick_input``
(15.6 ps), then the core reset synchronizer to the tap stations (106.8 ps).
The worst hold path is ``u_tap_station_rx0.cross_word[149]`` to
``u_tap_station_tx2.edge_word[29]`` at FF (11.1 ps).

Clock tree on the extracted wires
---------------------------------

"Before the mean" is how far a slice pin arrives ahead of the mean latency
of the top's flops, against the slice insertion delay of 263.0 ps at SS and
156.1 ps at FF.

=========== ============ ============ ============ ============
slices      SS pin (ps)  before mean  FF pin (ps)  before mean
=========== ============ ============ ============ ============
rx0, tx0    297 to 340   238.5        164 to 187   132.5
rx1, tx1    248 to 285   290.3        150 to 172   147.1
rx2, tx2    209 to 243   331.3        141 to 163   156.0
rx3, tx3    264 to 305   272.4        179 to 206   115.9
=========== ============ ============ ============ ============

The top's flops have a mean latency of 557.0 ps at SS (spread 19.7 ps) and
308.2 ps at FF (spread 22.5 ps). The slices' flops are therefore clocked
from 68 ps early to 25 ps late at SS and from on time to 40 ps late at FF,
against the top's flops. The branches were set on placement wires, whose
clock delays came out 30 to 50 ps away from the extracted ones, and row 4
cannot come earlier at FF on the present trunk.

Results
-------

=============================== ============== ============== ==============
figure                          clock tree     global route   routed, ECO
=============================== ============== ============== ==============
WNS at SS, flow (ps)            33.3           -13.9          5.8
TNS at SS, flow (ps)            0              -13.9          0
hold at FF, flow (ps)           7.7            10.6           10.8
setup at SS, sign-off (ps)                                    15.6
hold at FF, sign-off (ps)                                     11.1
pins over the slew limit                                      0
overflow                                       0
router violations                                             0
cells                           19,321         22,525         22,527
SLVT share                      1.3%           2.7%           2.7%
area, slices included (um2)     192,344        192,610        192,610
=============================== ============== ============== ==============

Hold repair after global routing added 2,021 buffers, of which 1,380 padded
tap and station endpoints that already met hold by a few ps, and 641 shift
endpoints. The top now holds about 6,300 hold buffers in 22,527 cells.

Stage times on 4 threads: clock tree 24 s, global routing 24 s, detailed
routing 17 s, ECO 25 s, finish 16 s, GDS 61 s. The largest stage used
2.0 GB, and sign-off of slack and slew took 4.8 minutes at 4 jobs. The
slice's stages were not run again: no shared stage script changed.

A second build from the clock tree on, after changes to comments only, wrote
the same final DEF and netlist, byte for byte. The merged GDS holds one top
cell, ``pmon_top``, with eight copies of the routed ``pmon_slice``. Its
bounding box reaches 23 nm below and 52 nm above the die, which only the
drc check would judge.

Not run: the routing, drc, lvs, clocks, power and ir checks of sign-off,
and flat timing across both levels. The slices' timing comes from their
views, so paths inside a slice are not in these figures.
