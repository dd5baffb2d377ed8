top-place-1: first placement of the top
=======================================

The top netlist (9,399 cells, 4,547 flops, eight slices as black boxes) was
placed with eight copies of the slice abstract of slice-place-2 and its
timing view at SS. The die came out at 305.64 x 779.76 um, with an 11.88 um
centre channel, 10.80 um channels between rows, a south region of 51.84 um
and a north region of 30.24 um.

Results
-------

======================== =============== ===============
figure                   global place    detailed place
======================== =============== ===============
WNS at SS (ps)           -1,051.7        -242.7
TNS at SS (ps)           -13,773         -4,316
hold, ideal clocks (ps)  9.7             21.4
SLVT share               9.9%            3.5%
======================== =============== ===============

The 20 worst paths are all scan paths between the north-edge scan pins and
the slices of row 1, about 650 um away (``u_slice_rx0/scan_out[2]`` to
``scan_out[2]``, -242.7 ps). In the ``func`` mode the scan enable is held
low, so these paths carry no function. They need either an exception with a
written reason in the constraints or a retimed scan route; the layout cannot
close them.

Six other endpoints miss::

  -87.4 u_alarm_return_tx3.edge_alarm[0]$_DFF_P_/QN -> alarm_tx3[0]
  -81.3 pm_tick -> u_tick_path.tick_input$_SDFF_PP0_/D
  -80.1 u_alarm_return_tx3.edge_alarm[1]$_DFF_P_/QN -> alarm_tx3[1]
  -64.7 u_alarm_return_rx3.edge_alarm[2]$_DFF_P_/QN -> alarm_rx3[2]
  -24.7 u_alarm_return_tx1.edge_alarm[1]$_DFF_P_/QN -> alarm_tx1[1]
  -18.1 u_alarm_return_rx2.edge_alarm[0]$_DFF_P_/QN -> alarm_rx2[0]

The alarm edge registers are not held next to their pins at the east end of
the south edge, and the tick input register is not held next to
``pm_tick``. These need placement of the edge registers by the pins.

Not checked: congestion and routing, hold at the fast corner, the clock
trees, and flat timing across the slices.
