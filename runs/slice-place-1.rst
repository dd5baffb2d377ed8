slice-place-1: first placement of the synthesized slice
=======================================================

The first complete slice netlist (50,172 cells, 11,367 flops, 9,264 um2 with
the memories) went through floorplan, scan swap, global placement and
detailed placement. It decided the slice outline.

Cause and fix
-------------

The plan sized the slice for 26,000 cells and about 4,100 um2 of cells, which
gave 114 x 122 um. Synthesis gave twice the cells and 7,246 um2 of cells
before scan, so the outline that the floorplan derives at 46% and at the
die's aspect of 2.54 grew to 146.4 x 165.8 um::

  cells 7246.4 um2, scan growth 828.7, port buffers 105.5, other allowance 654.7, taps 142.8, macros 2059.9
  outline 146.448 x 165.780 um at 45.8%

The die that holds eight such slices is about 305 x 780 um, against the
plan's 240 x 610 um. The outline follows the netlist, so the plan's die
holds only if the RTL comes down to about the planned cell count.

While the flow was brought up, the power grid failed with PDN-0179 (a piece
of rail between the counter memories at the north edge had no via to the
straps, because every via site lay under an M5 edge pin). The core now
stops one row pair (0.54 um) short of the north and south edges, so no rail
runs under the edge pins.

Results
-------

======================== =============== ===============
figure                   global place    detailed place
======================== =============== ===============
WNS at SS (ps)           -139.0          -27.2
TNS at SS (ps)           -26,747         -9,351
hold, ideal clocks (ps)  8.5             19.2
SLVT share               8.6%            7.3%
======================== =============== ===============

The worst paths were the feedthrough lanes (``ft_in[326]`` to
``ft_out[326]``, -27.2 ps): 149 ps through the slice against the 122 ps that
the port budgets leave. Inside the slice the worst were
``u_alignment.lane_lost`` (-9.8 ps), ``u_deskew.armed`` (-7.3 ps) and
``g_bank[1].u_bank.issue_word[1]`` (-6.0 ps).

Not checked: congestion and routing (no global route was run), hold at the
fast corner, and the clock tree.
