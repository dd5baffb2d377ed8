slice-place-3: two counter banks and the revised slice budgets
===============================================================

The RTL now builds two counter banks of 128x64 memories, so the slice holds
six memories of one size: four for the deskew and two for the counters.
Synthesis (``make synth-slice``, 8 threads) gave 49,467 cells, 11,995 flops
and 7,297 um2 of cells, and the flow ran on it with the floorplan of
slice-place-2 and the revised port budgets (``tap_in`` 590 ps, ``ft_in`` 430,
``ft_out`` 280, register chain 440). The floorplan derived the outline at
46% from the netlist::

  cells 7296.7 um2, scan growth 874.4, port buffers 105.5, other allowance 658.7, taps 140.9, macros 1685.4
  outline 144.720 x 163.620 um at 45.8%

Cause
-----

Placement met the period, but only just, and the worst paths were all in
feedthrough lane 1 at the east end of its slot::

  3.4  ft_in[327] -> ft_out[327]   7 cells, 148 ps inside the slice
  3.7  ft_in[324] -> ft_out[324]
  4.5  ft_in[323] -> ft_out[323]

The two counter memories stood at 0.42 of the width, right under north slot
1, which carries ``ft_out`` lane 1. They reach up to the core edge, so the
last repeater of each of those lanes had to stand below them and drive 34 um
of wire over the memory to its pin. Repair closed the lanes only with chains
of SLVT inverters.

Inside the slice the worst endpoints were in the deskew
(``u_deskew.target_column[10]`` to ``u_deskew.round_half``, 5.4 ps, and to
``u_deskew.armed``, 7.2 ps) and the event router
(``u_event_router.g_counter[5].addend[0]`` to ``pending[33]``, 14.4 ps).

Results
-------

======================== =============== ===============
figure                   global place    detailed place
======================== =============== ===============
WNS at SS (ps)           -123.4          3.4
TNS at SS (ps)           -19,270         0
hold, ideal clocks (ps)  8.5             19.2
SLVT share               6.8%            5.4%
utilization                              44.4%
======================== =============== ===============

The stages took 3, 1, 14 and 12 s on 8 threads. Not checked: congestion and
routing, the clock tree and hold at the fast corner.
