top-place-3: top on the slice-place-5 abstract
==============================================

The top was synthesized again on the current RTL (9,408 cells, 4,548 flops,
after the chain master change of f81107a) and placed with the abstract of
slice-place-5, whose scan chains end next to their pins, and with the 30 ps
functional scan budget of top-place-2. The die is unchanged at 301.32 x
764.10 um.

Held registers
--------------

In the first try the held registers were freed after global placement.
The legalizer then had to fit the 24 alarm registers, their output buffers
and inverters into the few rows under 5 um of pins, and
``improve_placement`` pulled some registers back towards the alarm
stations. One register ended 65.9 um from its pin, and after a second try
with the registers stacked row by row, one still ended 40.2 um away::

  check: FAIL 25 edge registers within 40.0 um of their pins, not {u_alarm_return_tx3.edge_alarm\[2\]$_DFF_P_ at 40.2 um}

The flow now gives each held register the first legal site next to its pin,
row by row away from the edge, clear of the taps and of the other held
registers, and keeps it fixed there. Repair may not resize it after the port
buffers are in, and it is freed for the clock tree once detailed placement
has checked the layout. All 25 now stand within 10 um of their pins, which
the floorplan check holds. The test ``make check-floorplan-top-test`` moves
one alarm register across the south region, and the check refuses it::

  check: FAIL 25 edge registers within 10.0 um of their pins, not {u_alarm_return_rx0.edge_alarm\[0\]$_DFF_P_ at 139.2 um}

Results
-------

======================== ============= ============= =============
figure (detailed place)  top-place-1   top-place-2   top-place-3
======================== ============= ============= =============
WNS at SS, func (ps)     -242.7        -8.6          23.9
TNS at SS, func (ps)     -4,316        -8.6          0
WNS at SS, shift (ps)    not run       290.9         332.7
hold, ideal clocks (ps)  21.4          19.5          9.4
SLVT share               3.5%          1.9%          2.3%
utilization              83.0%         not kept      83.4%
======================== ============= ============= =============

The worst endpoints in ``func``::

  23.9  u_slice_rx0/scan_out[0] -> scan_out[0]   355 ps of it inside the slice
  100.0 scan_in[0] -> u_slice_rx0/scan_in[0]
  100.8 pm_tick -> u_tick_path.tick_input
  121.6 u_alarm_return_tx3.edge_alarm[2]/SI
  130.8 u_tap_station_rx2.launch_word[143]
  146.9 launch register -> u_slice_rx3/tap_in[147]

In ``scan_shift`` the worst path is the bounded core reset to a row 4
slice's ``rst_core_n`` (332.7 ps), and every chain has several nanoseconds
to spare. The worst hold path is ``pm_tick`` to ``u_tick_path.tick_input``
(9.4 ps), because the repair at detailed placement removed the buffer that
``buffer_ports`` had put on ``pm_tick``, so the port drives the register's
AND gate directly. The stages took 3, 1, 9 and 10 s on 8 threads.

The remaining scan margin rests on the slice's clock-to-``scan_out``, which
the slice's own 300 ps output budget leaves at up to 355 ps. A slice budget
that reserves the row 1 run to the north edge would have the slice repair
drive that port.

A look at the fast corner with ideal clocks, outside the flow, gave 7.3 ps of
hold slack on the first try. Not checked: congestion and routing, the clock
trees and flat timing across the slices.
