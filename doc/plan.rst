Escanaba-PMON plan
==================

Escanaba-PMON is the 64B/66B client monitor bank of a 400G transponder, built
in ASAP7 at 1.125 GHz. It taps the four clients (100GBASE-R or 40GBASE-R) in
both directions without touching traffic. Eight identical hardened slices
(``pmon_slice``), one per client direction, recover the PCS of their client and
count what they see in 64-bit counters. A thin top (``pmon_top``) carries the
taps to the slices at a fixed latency, returns their alarms, distributes the
PM interval tick and serves an AHB-Lite slave on the fabric clock. What you
see at every port and register is in the Escanaba-PMON interface; this page
gives the structure, the floorplan, the clocking and the sizes behind them.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
     - Memories
   * - ``pmon_slice`` (eight copies)
     - tap input, block lock, alignment, deskew, descrambler, decoder and BER
       monitor, frame parser and CRC-32, FEC statistics, event router,
       counter banks, register chain node, feedthrough lanes
     - 26,000
     - four 128x64 (deskew), two 128x64 (counters)
   * - ``pmon_top``
     - tap stations, tick distribution, alarm return, AHB-Lite slave,
       readout handshake, register chain masters, reset synchronizers
     - 10,000
     - none

The cell counts are the requirements' estimates. The first synthesis gives the
measured counts, which are recorded in runs/ with the run that made them.

Slice pipeline
--------------

Data climbs from the south edge to the north edge of the slice, two chunks a
cycle. The three loops that fight the 889 ps period are handled as follows.

Block lock keeps a previous chunk, a slip offset and the Clause 82 lock state
for each of 20 receive lanes, and two rotators serve both slots. The lane
state is read through a 20-to-1 selection, rotated in two stages (coarse and
fine) and written back within four cycles. The tap promises that a lane's
chunks are at least four cycles apart, so no forwarding is needed between
reads and write-backs of one lane. A chunk that breaks the promise is
discarded and its lane restarts.

The CRC-32 takes 16 bytes a cycle. Only the 32-bit state update is in the
loop; the data's contribution is computed a stage ahead, and the byte-granular
end is resolved in a pipeline after the loop.

Each counter bank reads a counter in one cycle and writes the sum in the next.
A second update of the same counter in the following cycle or the one after
takes the sum from the forwarding path, because the memory's read of a word
written at the same edge is undefined. The forward compare is registered a
cycle ahead, so the loop is the memory's clock-to-output (218 ps at the slow
corner), a three-way selection and a 64-bit add of a short addend.

Counting without loss
~~~~~~~~~~~~~~~~~~~~~

The tap cannot stall, so every event must be absorbed. Each counter has one
pending-update register per half that sums all events of a cycle for it. Each
bank takes one pending register a cycle, round robin, so a pending register
waits at most one round of the bank's 128 words, plus the cycles taken by
readout. A chain carries one request at a time and a round trip takes ten
cycles or more, so readout takes at most one cycle in ten and the wait is at
most 141 cycles. The register widths are sized for a wait of 260 cycles, as if
readout took every other cycle. They follow from the largest addend rate over
that wait:

.. list-table::
   :header-rows: 1

   * - Events
     - Largest addend a cycle
     - Over 260 cycles
   * - blocks, errored blocks, sync header errors, framing errors
     - 2
     - 520
   * - frames and frame classes (one frame ends a cycle at most)
     - 1
     - 260
   * - octets (a frame's length at its end, 16 bytes a cycle on average)
     - 65,535 once, then 16 a cycle
     - below 2^17
   * - FEC symbols, BIP-8 errors
     - 15, 16
     - below 2^13

Halves and the drain guard
~~~~~~~~~~~~~~~~~~~~~~~~~~

The halves swap on the tick. Events before the deskew take the half at their
arrival; events after it take the half of their deskew round, and a round
takes the half of its latest-arriving block, so the stream switches once, at
one round boundary, in both directions of a client. The old half still takes
late updates for the deskew wait (at most 18 blocks of 14.4 cycles, 259
cycles), the pipeline (about 40 cycles) and the pending registers (at most 141
cycles), 440 cycles in all. The drain guard is 512 cycles, which leaves 72
cycles of margin, and a tick that comes sooner is ignored. Four counter banks
would wait at most 77 cycles, but two banks come nearer the planned slice
size (section Levels and partitions).

Floorplan
---------

The die is 240 um wide and 610 um tall (aspect 2.54), the column left between
the client SerDes and the line DSP. The slices stand in two columns of four
rows, clients 0 to 3 from south to north. RX slices are in the west column in
their own orientation (R0) and TX slices in the east column mirrored (MY), so
that every slice's centre side faces the centre channel. The slices stand
flush with the die's long edges, which carry no pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - slice
     - 114 x 122 um
     - 6,350 um2 of cells and memories at 46% utilization
   * - centre channel
     - 12 um
     - 240 - 2 x 114
   * - channels between rows
     - 12 um
     - three channels of plain wires, repeaters and tie cells
   * - south region
     - 50 um
     - tap stations, crossing and alarm return
   * - north region
     - 36 um
     - fabric logic, readout masters, tick input
   * - die height
     - 610 um
     - 50 + 4 x 122 + 3 x 12 + 36

Slice area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - scan flops, 6,500 at 0.36
     - 2,370
   * - other cells, 19,500 at 0.09
     - 1,730
   * - feedthrough repeaters, 501 lanes
     - 60 to 120
   * - hold buffers at macro inputs, about 400
     - 25 to 40
   * - clock tree buffers
     - 35
   * - memories, four 8.36 x 33.6 and four 8.36 x 28
     - 2,060
   * - total
     - about 6,350, or 45.7% of 13,900

These are first estimates. The outline is derived again from the first
synthesis and placement, and the result is recorded in runs/.

Inside the slice the deskew memories stand in the lower half and the counter
memories near the north edge, beside the register chain. Every memory pin is on
one edge (M4) and faces the logic, with room for about five hold buffers an
input, because a flop that drives a memory input directly misses its 50 ps hold
by about 18 ps at the fast corner.

Edges and pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - slice south
     - ``tap_in`` (slot 0), ``ft_in`` lanes 0 to 2 (slots 1 to 3),
       ``reg_req_out``, ``reg_rsp_in``
     - 798
   * - slice north
     - ``ft_out`` lanes 0 to 2 (slots 0 to 2), ``reg_req_in``, ``reg_rsp_out``
     - 631
   * - slice centre side
     - ``slice_id``, ``alarm_out``, clock, reset, scan
     - 18
   * - top south
     - eight tap ports, 24 alarm bits, ``clk_core``, ``rst_core_n``
     - 1,354
   * - top north
     - AHB-Lite, ``pm_tick``, ``clk_fab``, ``rst_fab_n``, scan
     - 186

A slot is a quarter of the slice width, 28.5 um. The south edge of a slice
needs 798 pins on 2,375 M5 tracks, one in three. The bus plan (Escanaba-PMON
bus plan) lists every bus with its stations, layers and feedthrough ports.

Tap hop
~~~~~~~

Every tap reaches its slice's input register exactly three cycles after the
south-edge register. The last hop runs from the launch register at the top of
the south region through the feedthroughs of the lower slices. For row 4 it is
about 500 um: 402 um upward (three slices and three channels) plus three
sideways shifts of one slot (28.5 um each). At the slow corner a buffered
ASAP7 wire takes about 0.65 ps a um, so the hop takes 290 to 380 ps. Each
slice's share is about 150 um, or 100 to 120 ps with its port buffers, and the
slice's first feedthrough budget starts from that figure.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk_core``
     - 889 ps (func), 10 ns (scan shift)
     - 27 ps, 8 ps
     - slices, tap stations, tick, alarms, readout master
   * - ``clk_fab``
     - 2.5 ns (func), 10 ns (scan shift)
     - 75 ps, 8 ps
     - AHB-Lite slave, fabric side of the handshake

The two clocks are asynchronous. Every crossing passes a two-stage
synchronizer (``pmon_sync``) or is held data qualified by a synchronized
handshake, and keeps a bounded delay in the constraints. The core clock enters
at the south edge centre and is balanced to the slices' clock pins against the
slices' own insertion delay; the fabric clock enters at the north edge and
stays in the north region.

Clock gates (ICG cells behind ``pmon_clock_gate``) gate every register group
that is written on an enable, with ``scan_en`` on their test enable. Every flop
is a scan flop. Each slice has four chains and the top four of its own, 36 at
the top in all. No chain mixes clocks or ends on a synchronizer's first stage.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock at SS, 0.63 V, 100 C with 5% OCV, hold at FF too
     - 1.125 GHz
   * - fabric clock
     - 400 MHz
   * - scan shift
     - 100 MHz on both clocks
   * - input delay: taps, tick, AHB
     - 320 ps, 480 ps, 1.1 ns
   * - output delay: alarms, AHB
     - 355 ps, 1.1 ns
   * - slice utilization
     - 46%
   * - routing layers
     - M1 to M6 in slices, M1 to M7 at the top, M8 and M9 for power
   * - SLVT cells
     - at most 35% at each level
   * - static IR drop
     - 2.0% in a slice and 1.0% at the top, 3% in all

The memories have a typical Liberty view only. They carry a 10% derate, and
every figure that rests on them is an estimate.

Power
-----

Slices carry their supply pins as M7 straps. The top carries power on M8 and
M9, fed along the M9 straps, which are its supply pins. The 3% static drop
limit is shared: 2.0% within a slice and 1.0% at the top, since their drops
add. Each 128x64 memory draws 4 mW and each 64x64 memory 2.5 mW.
