Escanaba-PMON bus plan
======================

About 1,330 tap bits arrive on the short south edge in the cluster's byte
interleaved order, which no floorplan matches, and must reach slices up to four
rows away. The channels cannot carry them, so the upper slices' lanes feed
through the lower slices, and one slice layout serves every row. This page
lists every bus with its stations, layers and feedthrough ports.

Rows and slots
--------------

Rows 1 to 4 hold clients 0 to 3 from south to north. The west column holds the
RX slices (R0), the east column the TX slices (MY). Each slice edge is cut into
four slots of 36.2 um. In the slice's own frame slot 0 is at the west end, so
in the mirrored east column slot 0 is at the east end, and in both columns
slot 3 is next to the centre channel.

.. list-table::
   :header-rows: 1

   * - Slot
     - South edge
     - North edge
   * - 0
     - ``tap_in[166:0]`` (own lane)
     - ``ft_out[166:0]`` (lane 0)
   * - 1
     - ``ft_in[166:0]`` (lane 0)
     - ``ft_out[333:167]`` (lane 1)
   * - 2
     - ``ft_in[333:167]`` (lane 1)
     - ``ft_out[500:334]`` (lane 2)
   * - 3
     - ``ft_in[500:334]`` (lane 2), ``reg_req_out``, ``reg_rsp_in``
     - ``reg_req_in``, ``reg_rsp_out``

North slot j stands directly above south slot j, so the pins of stacked slices
line up straight across the 12 um channel. Feedthrough lane j enters at south
slot j+1 and leaves at north slot j: every lane moves one slot towards the
west (towards the outer edge) inside the slice, on M4 and M6.

Tap lanes
---------

Each of the eight tap lanes is 167 bits: the 166-bit tap word and the tick.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Station
     - Place
   * - 0
     - south-edge register, one per tap port
     - south region, under the port's interleaved pins
   * - 1
     - crossing register, where the tick joins as bit 166
     - south region, under the lane's column slot
   * - 2
     - launch register
     - top of the south region, under the column
   * - 3
     - slice input register
     - inside the slice, behind ``tap_in``

Between cycles 0 and 1 the bytes cross from the interleaved edge order to
their column slots. About 660 wires cross the centre line, on M4 (horizontal)
and M6 (horizontal), about 37 um of the south region's height.

.. list-table::
   :header-rows: 1

   * - Lane (client)
     - Launch drives
     - Row 1 port
     - Row 2 port
     - Row 3 port
     - Row 4 port
   * - client 0
     - row 1 ``tap_in``
     - ``tap_in``
     - 
     - 
     - 
   * - client 1
     - row 1 ``ft_in`` lane 0
     - ``ft_in`` lane 0 to ``ft_out`` lane 0
     - ``tap_in``
     - 
     - 
   * - client 2
     - row 1 ``ft_in`` lane 1
     - ``ft_in`` lane 1 to ``ft_out`` lane 1
     - ``ft_in`` lane 0 to ``ft_out`` lane 0
     - ``tap_in``
     - 
   * - client 3
     - row 1 ``ft_in`` lane 2
     - ``ft_in`` lane 2 to ``ft_out`` lane 2
     - ``ft_in`` lane 1 to ``ft_out`` lane 1
     - ``ft_in`` lane 0 to ``ft_out`` lane 0
     - ``tap_in``

The top ties the unused ``ft_in`` lanes low (row 2 lane 2, row 3 lanes 1 and
2, row 4 all three) and leaves the unused ``ft_out`` lanes open.

Inside a slice a lane runs vertically on M5, and on M3 away from the memories.
Over a memory M5 is the only free vertical layer, and it also carries the
straps that reach the memory's supply, so strap positions over each memory are
reserved first. About 152 lanes cross the counter memories on 696 M5 tracks
(22%).

The row 4 hop is the longest. With the slice outline derived from the first
synthesis (section Floorplan of the plan) a lane crosses about 160 um of slice
and shifts one slot sideways. The budgets are taken at the mean clock arrival
of the slice registers and stand in signoff/pmon_slice.toml. They were revised
once, from flat timing of both routed levels:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Derivation
   * - ``tap_in``
     - input 670 ps, at least 60 ps
     - the top's launch clock-to-output and wiring 220 ps, three lower
       slices at 140 ps and three channels at 10 ps; rows 2 to 4 receive no
       lane earlier than 68 ps after the mean clock at FF, and the top pads
       the lanes into row 1
   * - ``ft_in`` to ``ft_out``
     - 140 ps inside the slice
     - input 520 ps (arrival at row 3), output 202 ps
   * - ``reg_req_in``, ``reg_rsp_in``
     - input 440 ps
     - a flop in the neighbour one channel away; input and output budgets
       together must cover the period plus the 10 ps channel
   * - ``reg_req_out``, ``reg_rsp_out``
     - output 440 ps
     - registered at both ends
   * - ``scan_in``, ``scan_out``
     - input and output 4 ns in scan shift
     - 10 ns shift clock; the row 1 chain ends run about 500 um to the north
       edge
   * - ``rst_core_n``
     - bounded delay, no hold check
     - asynchronous into the slice's own reset synchronizer
   * - ``slice_id``, ``scan_mode``, ``scan_en``
     - static in each mode
     - tied at the top, or held by case analysis
   * - ``alarm_out``
     - output 450 ps
     - down the centre channel to the alarm station

Budget revision
~~~~~~~~~~~~~~~

The first budgets gave the top 110 ps to reach the row 1 slice, each lower
slice 150 ps and its channel 10 ps, and the row 4 slice 272 ps inside, all
with no outside delay at the fast end. Flat timing (run flat-1) found the
top's part up to 215.8 ps and a lower slice's part with its channel at most
133.3 ps, and the hop met setup by 105.4 ps. The slice alone, however,
spent about 180 ps of its ``tap_in`` path at SS on four hold buffers, which
the zero minimum had called for. The revision (run budget-1) moves 110 ps
from the slices to the top and raises the minimum:

.. list-table::
   :header-rows: 1

   * - Budget
     - Before
     - After
   * - top, launch register to row 1 ``ft_in``
     - 110 ps
     - 220 ps
   * - lower slice, ``ft_in`` to ``ft_out``, channel aside
     - 150 ps
     - 140 ps
   * - ``ft_in`` input, ``ft_out`` output
     - 430 ps, 280 ps
     - 520 ps, 202 ps
   * - ``tap_in`` input, latest and earliest
     - 590 ps, 0 ps
     - 670 ps, 60 ps
   * - row 4 slice inside, setup included
     - 272 ps
     - 192 ps

The budgets are not revised again. The slices' timing views state neither
the top's share nor the earliest tap_in arrival, so the top's layout flow
holds both on the row 1 lanes itself, and flat timing judges every lane pin
against its slice's port budgets and each level's share at every row and
corner (runs share-1 and flat-11).

Tick
----

``pm_tick`` enters at the north edge and is registered there. It runs down the
centre channel (about 550 um, M7) through two pipeline registers and joins
every tap lane at the crossing register in the same cycle, so all eight slices
see the same tick in the same cycle and both directions of a client cut at the
same block. The top passes no tick until eight cycles after its own core reset
ends.

Alarms
------

Each slice drives ``alarm_out`` from flops on its centre side. The alarms run
down the centre channel on M7 in one cycle (M6 is horizontal) to the alarm station in the
south region, then to the south-edge register that drives ``alarm_<dir><n>``
at the east end of the south edge: at most three cycles in all.

Register chain
--------------

Each column has a chain. The readout master in the north region drives
``reg_req_in`` of the row 4 slice; each slice registers the request and passes
it south on ``reg_req_out`` (47 bits). Responses (83 bits) climb back: each
slice registers the OR of its own response and ``reg_rsp_in``. The chain pins
sit in slot 3 on both edges, next to the centre channel, and cross each 12 um
row channel straight.

Scan
----

Four chains a slice enter and leave on the centre side (``scan_in[3:0]``,
``scan_out[3:0]``) and run to the north edge along the centre channel on M7.
The top's own four chains stay in the north and south regions. ``scan_en``
reaches every slice through a buffer tree.

Clock and reset
---------------

``clk_core`` enters at the south edge centre and climbs the centre channel on
M7 to the slices' centre-side clock pins. ``rst_core_n`` runs beside it to
every slice, which synchronizes it itself. ``clk_fab`` and ``rst_fab_n`` enter
at the north edge and stay in the north region.
