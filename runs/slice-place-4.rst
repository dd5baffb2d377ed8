slice-place-4: counter memories in north slot 3
================================================

The counter memories moved from under north slot 1 to north slot 3. That
slot carries no feedthrough lane, only the register chain band at the
centre-side end, so no ``ft_out`` pin lies over a memory, and the counters
stand beside the register chain node that reads them out. The floorplan now
centres the pair on the slot instead of on a share of the width, checks that
the netlist holds the planned four deskew and two counter memories, and the
floorplan check counts them against the same figures.

============================ ======================== ========================
memory                       slice-place-3 (x, um)    slice-place-4 (x, um)
============================ ======================== ========================
deskew, four (lower half)    30.5 to 98.4             30.5 to 98.4
counters, two (north edge)   52.2 to 69.4             105.5 to 122.7
============================ ======================== ========================

The pair now spans 105.5 to 122.7 um, and its eastern keep-out ends at
126.8 um, ahead of the chain pins from 131.2 um. The deskew pairs and the
pins did not move.

Results
-------

======================== =================== ===================
figure                   slice-place-3       slice-place-4
======================== =================== ===================
WNS, global place (ps)   -123.4              -54.6
WNS, detailed place (ps) 3.4                 10.5
TNS, detailed place (ps) 0                   0
hold, ideal clocks (ps)  19.2                19.2
SLVT share               5.4%                5.8%
utilization              44.4%               44.4%
======================== =================== ===================

The lanes are still the worst paths, now spread over lanes 0 and 2 rather
than piled in lane 1::

  10.5  ft_in[137] -> ft_out[137]
  12.1  ft_in[367] -> ft_out[367]
  14.1  u_event_router.g_counter[4].addend[0] -> u_event_router.g_counter[4].carry
  14.5  g_bank[0].u_bank.g_memory_128.u_memory.u_macro -> g_bank[0].u_bank.write_sum[63]
  16.8  u_alignment.out_pcs_lane[9] -> u_deskew.arrival_address[12]

Not checked: congestion and routing, the clock tree and hold at the fast
corner.
