top-place-2: edge registers by their pins, scan budgets in functional mode
==========================================================================

The top was placed again with the abstract of slice-place-4 (144.72 x
163.62 um, views at SS, TT and FF). The die follows from the slice:

====================== ============================
item                   size (um)
====================== ============================
die                    301.32 x 764.10 (aspect 2.54)
centre channel         11.88
channels between rows  9.18
south region           51.84
north region           30.24
====================== ============================

Causes and fixes
----------------

In top-place-1 the alarm edge registers and the tick input register were
placed hundreds of micrometres from their pins. The flow now holds each of
them in the row next to its pin through global placement and frees it for
legalization afterwards. The registers are found by instance name in the top
settings (``u_alarm_return_*.edge_alarm[*]`` beside ``alarm_*``,
``u_tick_path.tick_input`` beside ``pm_tick``). After detailed placement the
alarm outputs have 267 ps and the tick input 292 ps::

  267.5  u_alarm_return_tx3.edge_alarm[2] -> alarm_tx3[2]   (was -87.4 for edge_alarm[0])
  292.5  pm_tick -> u_tick_path.tick_input                   (was -81.3)

The scan paths between the north-edge scan pins and the row 1 slices run
about 650 um and carry no function, since ``scan_en`` and ``scan_mode`` are
held low in the ``func`` mode. Their functional budgets were set to no
outside share at all, which gave +48.0 ps. The early sign-off refused that
budget::

  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more: [0, 0] ns as written at SS (max above 0)

The functional budget is now a nominal 30 ps on every scan port, with the
reason in the top constraints, and shift mode keeps 300 ps. The top's own
chains are budgeted on their own clock (chains 32 to 34 on ``clk_core``,
chain 35 on ``clk_fab``), since the stitching now assigns them. This ends the
fabric-clocked arrival at core flops that top-place-1 timed through the
crossing bound (``scan_in[33]`` to ``u_tap_station_rx2.edge_word[11]``,
-65.2 ps).

Results
-------

======================== ============= ============= =============
figure (detailed place)  top-place-1   budget 0 ps   budget 30 ps
======================== ============= ============= =============
WNS at SS, func (ps)     -242.7        48.0          -8.6
TNS at SS, func (ps)     -4,316        0             -8.6
WNS at SS, shift (ps)    not run       318.5         290.9
hold, ideal clocks (ps)  21.4          21.7          19.5
SLVT share               3.5%          1.8%          1.9%
======================== ============= ============= =============

With 30 ps one path missed::

  -8.6  u_slice_rx0/scan_out[3] -> scan_out[3]   385.9 ps inside the slice, 14 repeaters, 840.6 arrival

The slice's own scan budget (300 ps) lets its clock-to-``scan_out`` reach
386 ps, because chain 3 ended at the far side of the slice. Slice-place-5
stitches each chain towards its scan output, and top-place-3 takes that
abstract.

Not checked: congestion and routing, the clock trees, hold at the fast
corner and flat timing across the slices.
