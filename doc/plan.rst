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

The die is 301.32 um wide and 764.10 um tall (aspect 2.54), the column left
between the client SerDes and the line DSP. The slices stand in two columns of
four rows, clients 0 to 3 from south to north. RX slices are in the west column
in their own orientation (R0) and TX slices in the east column mirrored (MY),
so that every slice's centre side faces the centre channel. The slices stand
flush with the die's long edges, which carry no pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - slice
     - 144.72 x 163.62 um
     - 10,450 um2 of placed cells and memories at 44.5% (46% target, before
       the clock tree and hold buffers)
   * - centre channel
     - 11.88 um
     - 301.32 - 2 x 144.72
   * - channels between rows
     - 9.18 um
     - plain wires, repeaters and tie cells, on the 4.32 um row grid of the
       slices
   * - south region
     - 51.84 um
     - tap stations, crossing and alarm return
   * - north region
     - 30.24 um
     - fabric logic, readout masters, tick input
   * - die height
     - 764.10 um
     - 51.84 + 4 x 163.62 + 3 x 9.18 + 30.24

The first plan was a die of 240 x 610 um with 114 x 122 um slices, for the
planned 26,000 cells a slice. The first synthesis gave 49,600 cells and 12,000
flops a slice (runs/synth-1.rst), and the outline was derived again from it
at the same utilization and aspect.

Slice area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate (um2)
     - Measured (um2)
   * - flops: 6,500 planned, 12,000 built
     - 2,370 (scan flops at 0.36)
     - 7,302 for all cells, from synthesis
   * - other cells: 19,500 planned, 37,600 built
     - 1,730
     - 
   * - feedthrough repeaters, 501 lanes
     - 60 to 120
     - in the placed figure
   * - hold buffers at memory inputs
     - 25 to 40
     - not built yet
   * - clock tree buffers
     - 35
     - not built yet
   * - memories: four deskew and two counter 128x64 (8.36 x 33.6 each)
     - 2,060 (eight)
     - 1,685
   * - total after placement
     - about 6,350, 45.7% of 13,900
     - 10,450, 44.5% of 23,679

The measured cell figure comes from synthesis (synth-1), with plain flops, and
the total from placement (slice-place-5), with scan flops, port buffers and
repair. The hold buffers and the clock tree add to the placed figure, so
placement is held a little under the 46% target.

Inside the slice the deskew memories stand in the lower half and the counter
memories near the north edge, in north slot 3 beside the register chain, the
only north slot that carries no lane. Every memory pin is on one edge (M4) and
faces the logic, with room for hold buffers, because a flop that drives a
memory input directly misses its 50 ps hold by about 18 ps at the fast corner.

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

A slot is a quarter of the slice width, 36.2 um. The south edge of a slice
needs 798 pins on 3,015 M5 tracks, about one in four. The bus plan (Escanaba-PMON
bus plan) lists every bus with its stations, layers and feedthrough ports.

Tap hop
~~~~~~~

Every tap reaches its slice's input register exactly three cycles after the
south-edge register. The last hop runs from the launch register at the top of
the south region through the feedthroughs of the lower slices. For row 4 it is
about 630 um: 518 um upward (three slices and three channels) plus three
sideways shifts of one slot (36.2 um each). Each slice's share is about 200
um, or about 150 ps with its port buffers, and the slice's feedthrough budget
starts from that figure. The bus plan gives the budgets.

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

Inside a slice the tree reaches its flops about 260 ps after the clock pin at
the slow corner (156 ps at the fast corner), and each memory has its own
buffer one level above the nearest ungated leaf. At the top the slices' clock
pins are kept off the top's own tree and fed by a trunk of their own up the
centre channel, a large buffer every 150 um with one delay branch per row, so
that each slice's flops arrive with the top's flops after the slice's own
insertion delay. The records slice-cts-2 and top-cts-1 give the figures.
Once the top is routed, its ECO sets each row's branch again on extracted
wires, at the stage count whose worse error of SS and FF is the least.

The slices' registers therefore stand near the top's, but not on them.
Flat timing of the release layouts (run flat-13) puts every slice within
37.6 ps of the top's mean clock arrival at SS and FF, inside 5% of the period
(44 ps), with row 4 the latest at FF. Row 4 is the one at risk. Its branch is a single buffer on the
trunk's last stage, and no shorter one is possible. A trunk stage takes
about 28 ps at FF and 40 ps at SS, of which some 12 ps is wire at both
corners, so the trunk slows less from FF to SS than the flops' tree, and
row 4 lands on time at both corners only when the top's tree is deep
enough. On an earlier build of the same flow (run flat-11) the top's tree
came out 70 ps shallower at SS, and row 4 stood 50 ps after the top's
registers at SS and 72 ps at FF. A trunk routed at three times the wire
width was tried on that build and left row 4 no nearer.

An offset beyond 5% is accepted, because flat timing times every path
across the edges of the slices with it, in both modes at SS and FF, and
fails on any miss. A late capture adds setup time to the paths into a
slice and takes hold margin from them. On the flat-11 build the paths
through a row 4 slice's pins still met setup by 201 ps at SS and hold by
6.6 ps at FF. That hold path is the readout request from the top's readout
master into the row 4 slice's request register, which the top's own repair
pads against the slice's timing view, where the slice's insertion delay
already stands. The tap lanes into row 4 come from the row 3 slice and
arrived at least 60 ps after the row 4 registers' early clock, as its port
budget asks. On the release layouts the paths across a row 4 slice's edges
meet setup by 173.8 ps at SS and hold by 10.1 ps at FF (run flat-13).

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
add. Each 128x64 memory draws 4 mW, and the slice holds no 64x64 memory.

The top's straps are 1.6 um wide, 1.0 um apart and repeat every 10.8 um, the
pitch of the slices' M7 straps. Sign-off takes a slice's supply current in
at the middle of each net's pin extent, once on every M7 strap, so in every
row the M8 pair lies 0.47 um below and above that line. Each slice column has
its own M9 pattern, whose pairs straddle the gaps between the slices' M7
pairs, so that both nets rise from M7 to M9 with little run along M8. The
mirrored column has the nets the other way round, and the two columns' M9
straps are therefore offset. Run ir-1 gives the cause and the figures.

Release 1.2
-----------

Release 1.2 changes the deskew's start state, so that the lanes always start
on markers of one marker period (interface specification, section Deskew).
The rule needs a count of the first lane's blocks, the lane's number and two
flags, 23 registers in all, and a compare against half of ``AM_SPACING``.
New registers take scan, clock tree and placement, so both levels are laid
out again from ``rtl/``, which holds release 1.1's sources with this change.
The release is held to the limits of both levels, flat timing in both modes
at SS and FF and the tap and alarm latency check, as release 1.0 was.

Release 1.2.1
-------------

Release 1.2.1 changes only the testbench. Its workload run measures the
throughput that each slice carries from the slice's own ``BLOCKS`` count
over an interval of exactly 2,560 cycles closed by two ticks in running
traffic, and fails on any block that the slice does not decode there. The
RTL, constraints and layout scripts are those of release 1.2.

Release 1.1 as an ECO
---------------------

Release 1.1 carried one change request, disabled-client-alarms: a client that
software takes out of service (``CTRL.ENABLE`` = 0) reads clear, so the
slice's three alarm flops take 000 while the enable is 0 (interface
specification, section Alarms). It was made as an ECO on the routed release
1.0 layouts, and release 1.1.1 signed it off against its netlist of record.
Release 1.2 holds the change in ``rtl/`` and no longer uses the ECO. Its
patches and scripts stay in the tree, and they run at commit 1f911a3, the
release commit of release 1.1.1, which this section describes.

Form
~~~~

- ``rtl/``, ``model/``, ``tb/`` and ``tests/`` held release 1.0's sources
  and the tests that release passes, so that make rebuilt the release 1.0
  layouts in ``build/flow`` from them. Two rebuilds gave the release's DEF
  digests (``flow/release/release-1.0.md5``), which ``make check-base``
  checked.
- ``eco/`` holds the change under its request's name: an RTL patch, and a
  patch of the model, the bench and the review runs (the alarm model, the
  ``alarm_disable`` run and its two planted faults). Each opens with a line
  that names the change request.
- ``make ECO=eco-1 ...`` applied both patches to a copy of the sources in
  ``build/eco-1/src`` (``scripts/eco_sources.sh``) and worked on that copy:
  synthesis, the ECO stage on the routed release 1.0 slice
  (``flow/func_eco.tcl``, with the patch that ``flow/eco_patch.py`` draws
  from the copy's synthesis), the top kept and timed on the new slice views
  (``flow/top_relink.tcl``), the finish stages, views and checks, all under
  ``build/eco-1``.
- ``signoff/eco-1`` holds the release 1.1 configurations, with their design
  descriptions in ``designs/eco-1``. Each includes its level's limits. The
  slice's names the ECO's netlist of record (below) as its synthesized
  netlist, compares the ECO layout with the routed release 1.0 slice
  (``[frozen]``) and carries the change's own targets below. The top's reads
  the ECO slice's views and whole-run report, and has no ``[frozen]`` table,
  since its layout did not change; ``make check-top-kept`` checked that its
  DEF is release 1.0's.

Netlist of record
~~~~~~~~~~~~~~~~~

The ECO layout is not built from a synthesis of the patched sources: it is
release 1.0's routed slice, built from release 1.0's synthesized netlist,
with the ECO's patch. The netlist of record of an ECO is therefore the
synthesis that the routed layout was built from, with the ECO's patch.
``make eco-netlist-slice ECO=eco-1`` writes it to
``build/eco-1/synth/pmon_slice/eco.v`` with ``flow/eco_netlist.py``, from
the same patch that the ECO stage applies to the layout:

- the three AO21 gates of the patch (``eco_cell0`` to ``eco_cell2``) are
  added, the three alarm flops' data inputs reconnected to them, and the
  two gates that then drive nothing (``_074429_``, ``_074431_``) removed;
  the script fails unless the ECO stage's log places the same number of
  patch cells and removes the same cells (``make eco-netlist-test`` shows it
  failing on a log that removes another cell);
- each input of a new gate takes the net that the layout connected, followed
  back through the buffers and inverters that the layout added to the output
  of a cell that the synthesis has under the same name. Where that path
  holds an odd number of inverters, the netlist keeps a copy of the routed
  inverter next to that output, under its routed name: ``rebuffer3014``
  (the inverse of the synchronized reset term ``_013680_``, read by all
  three new gates) and ``rebuffer7210`` (the inverse of ``_010970_``, read
  by bit 2's). The netlist of record thus has five cells more and two fewer
  than release 1.0's synthesis, the layout three more and two fewer.

The patch names each net that a new gate reads by every routed net with the
same random-pattern signature, and such signatures are no proof: the list
for the inverted reset term also holds ``_015004_``, which differs from it
only when bits 4 to 9 of the interval's guard count and more are all one at
once, which none of the 256 random patterns hit. A first netlist of record that took nets by
signature alone read ``_015004_`` there, and sign-off's ``equiv`` found the
three alarm registers different from the layout. The layout had connected
the right nets, which ``rtl`` and ``make check-equiv-final`` prove, so the
script now takes the layout's nets. The synthesis of the patched sources
only serves to draw the patch from.

With this reference, each check of the slice's release configuration proves
one link: ``rtl`` the final netlist against the patched RTL, ``equiv`` the
final netlist against the netlist of record, ``gatesim`` the bench on both
netlists, and ``size`` counts the cells of the netlist of record. ``rtl``
leaves 44 compare points of the CRC-32 register ``data_part_q`` to random
runs; ``make check-equiv-final ECO=eco-1``, the flow's own equivalence
proof of the final netlist against the patched RTL, decides them all.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The bounds follow from what the change needs, and were set before the
release runs. Each is a ``[[goal]]`` of the slice's release 1.1
configuration, on a figure of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Reason
   * - ``cells_moved``, ``cells_resized``
     - 0
     - The change adds logic beside three flops; no cell of the start layout
       needs to move or change size.
   * - ``cells_added``
     - at most 3
     - Each alarm flop's new data input is the old condition, the enable and
       the synchronized reset in one AND-OR function, one AO21 a flop, from
       nets the layout already has.
   * - ``cells_removed``
     - at most 3
     - At most the three gates that drove the flops' data inputs, and only
       those that then drive nothing.
   * - ``nets_rerouted``
     - at most 21
     - Each new gate touches its three input nets and its output net (12).
       Each old data gate touches at most its output net, which loses the
       flop, and, if it is removed, its two input nets (9). A net whose wires
       the router moves beside them counts too; the bound leaves no room for
       any other net.
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - at least 0.00995, 0.00495
     - No worse than release 1.0's +10.0 ps and +5.0 ps, at the 0.1 ps to
       which its record states them.
   * - ``ir_drop_pct``
     - at most 1.615
     - No worse than release 1.0's 1.61%, at the 0.01% to which its record
       states it.

The release 1.1 candidate build, laid out before this form, gave 3 cells
added, 2 removed, 16 nets routed again (13 whose pins changed and three
neighbours), none moved or resized, and the same setup, hold and drop as
release 1.0 (runs/eco-1.rst). The ECO form rebuilds the same layouts: the
ECO slice's DEF and both GDS files have the candidate's digests, which
``make check-eco-layouts ECO=eco-1`` checks.
