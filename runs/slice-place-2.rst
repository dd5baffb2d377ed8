slice-place-2: slice placement on the current netlist
=====================================================

The netlist was synthesized again (50,569 cells, 11,553 flops) and the flow
rebuilt every stage from it. The outline came out at 146.88 x 166.32 um. The
run also took the counter memories to a row boundary, after the placement
checks failed them as off the site grid (their top had been set flush with
the core at a height of 28 um, which is not a whole number of rows).

Results
-------

======================== =================== ===================
figure                   slice-place-1       slice-place-2
======================== =================== ===================
cells after placement    55,280              55,814
area (um2)               10,710              10,772
utilization              44.0%               44.4%
WNS at SS (ps)           -27.2               -36.9
TNS at SS (ps)           -9,351              -12,278
SLVT share               7.3%                6.4%
run time, 4 threads      41 s                42 s
======================== =================== ===================

The worst paths are again the feedthrough lanes (``ft_in[129]`` to
``ft_out[129]``, -36.9 ps). A lane now crosses 166 um of slice and shifts
one slot of about 33 um, and the budgets leave it 122 ps
(889 - 360 - 380 - 27). The lane budgets need the taller slice, or the slice
must shrink back towards the plan.

Three internal endpoints miss, all with a deep cone and high fanout::

  -29.9 u_deskew.next_position[3]$_DFFE_PP_ -> u_deskew.round_half$_DFFE_PP_
  -29.3 u_deskew.next_position[2]$_DFFE_PP_ -> u_deskew.armed$_DFFE_PP_
  -28.5 u_event_router.sh_error_lane_q[4]$_DFF_P_ -> u_event_router.queue_overflow$_DFF_P_

On the deskew paths ``next_position`` feeds a chain of an OA33, an OR3 and
two buffers with fanouts of 20 and 37 before the compare, so the decode of
``next_position`` is where the RTL must cut the path. Every other internal
endpoint meets with 14 ps or more.

Placed utilization is 44.4%, inside the 46% +/- 2 that the floorplan check
allows, with the clock tree and hold buffers still to come.

Not checked: congestion and routing, hold at the fast corner, the clock tree.
