eco-1: alarms of a disabled client, as an ECO on the routed release 1.0 slice
=============================================================================

The change request of release 1.1 makes a slice's three alarm flops take 000
while ``CTRL.ENABLE`` is 0. It changes one RTL statement of ``pmon_slice`` and
nothing in the top. Release 1.0 carries no spare cells, so the change was made
on all layers: new cells in sites that fillers held, with the wiring of the
touched nets redone on every layer it needs.

Start layout
------------

The build takes the change back from a copy of the sources
(``flow/release/rtl-1.1.patch``) and lays out release 1.0 from it in
``build/base`` with the release's own scripts and thread counts. Two such
rebuilds, one from the release's commit 3b2aa0d and one from the sources
taken back at the head of this work, gave the same routed DEFs, whose
digests ``make check-base`` now checks::

  check-base: PASS pmon_slice/final.def is the release 1.0 layout
  check-base: PASS pmon_top/final.def is the release 1.0 layout

  0dbc25bcf64eb12d9574e22f449661e7  pmon_slice/final.def
  c165d703b8e8e4e37ae47dc4eb662e7a  pmon_top/final.def

Both rebuilds also match the release's figures: 173 hold buffers among 55,533
cells in the slice, 2,226 in the top, and the same final timing reports.

The patch
---------

``flow/eco_patch.py`` reads the routed netlist and the synthesis of the new
RTL, and simulates both with the same random values on every register output
and input port (256 patterns), so that each net's signature is its function.
Registers keep their names across the two netlists. A register whose data
input has a new signature is changed, and its new fan-in is copied from the
new synthesis back to the first nets whose function the routed netlist
already has::

  eco_patch: 3 registers with a new data function: \alarm_out[0]$_DFF_P_ \alarm_out[1]$_DFF_P_ \alarm_out[2]$_DFF_P_
  eco_patch: 3 new cells, 3 new nets, 5 routed nets reused

Each alarm flop gets one AO21 of the enable, the old condition and the
synchronized reset, all three taken from nets that the layout already had.
Where a signal has several buffered copies, the ECO takes the copy with a pin
nearest the new cell. A signature match is not a proof; the equivalence of the
result is proved below.

The ECO stage
-------------

``flow/func_eco.tcl`` (``make func-eco-slice``) opens the routed release 1.0
slice and applies the patch:

- each new cell goes into the nearest run of filler cells wide enough for it
  within 20 um of the flop it feeds, and those fillers are removed by name;
- the flops' data pins move to the new nets, and the cells whose outputs then
  drive nothing are swept;
- no cell of the start layout moves (the stage checks it and stops
  otherwise);
- only the nets whose pins changed are routed again, incrementally;
- the sites that the swept cells left are filled and the supplies joined.

::

  func_eco: placed 3 cells, removed 10 fillers: FILLER_275_2591 FILLER_275_2593 FILLER_275_2595 FILLER_303_1938 ...
  func_eco: removed 2 cells that drive nothing: {_074429_ OR2x2_ASAP7_75t_R} {_074431_ NAND2x1_ASAP7_75t_R}
  func_eco: 13 nets routed again: _016174_ _016197_ _037489_ _047499_ eco_net0 eco_net1 eco_net2 net2985 net3003 ...
  func_eco: 0 router violations

================ ======================= ==================== =======================
Cell             Kind                    Place (um)           Beside
================ ======================= ==================== =======================
``eco_cell0``    AO21x1_ASAP7_75t_R      139.914, 74.790 MX   ``alarm_out[0]`` flop
``eco_cell1``    AO21x1_ASAP7_75t_R      104.706, 82.350 MX   ``alarm_out[1]`` flop
``eco_cell2``    AO21x1_ASAP7_75t_R      140.940, 74.520 R0   ``alarm_out[2]`` flop
================ ======================= ==================== =======================

The old data gates of bits 0 and 2 (an OR2 and a NAND2) drove nothing else and
were swept. Bit 1's old gate also feeds other logic and stays. Eight fillers
(``ECO_FILL_*``) fill the sites that the swept gates and the new cells left.
The stage takes 7 s. The top keeps its routed database unchanged and is timed
on the new slice views by ``flow/top_relink.tcl``::

  top_relink: func setup 83.6 ps, hold 6.1 ps on the new slice views
  top_relink: scan_shift setup 436.5 ps, hold 6.1 ps on the new slice views
  top_relink: no path misses, the routed top is kept unchanged

so it needs no timing ECO. The top's GDS is written again with the new slice
merged.

Sign-off of the change
----------------------

Runs of the sign-off checks that the change touches (``--only``), on the ECO
layout, before the whole runs of the release procedure:

::

  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 2 changes
  figures: cells_added=3 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=16
  PASS  placement    4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      5 of 5 items passed
  PASS  power, ir, drc, lvs
  ERROR equiv        5 of 6 items passed
          error registers: 26 of 11995 registers' next states are undecided:
          u_decode_path.u_frame_parser.u_crc32.data_part_q[0], ...

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock
tree against the rebuilt release 1.0 slice, and lists only the two swept
gates under ``except``. It counts 16 nets routed again, three more than the
stage's list, because the router also moved wires of three neighbouring nets.

The equivalence check compares the final netlist, which is release 1.0's
synthesis with the ECO's gates, with the synthesis of the new RTL. That
synthesis rebuilt much of the slice (49,697 cells against 49,171; 8% of the
combinational nets have a function that the release netlist lacks), and in
the CRC-32 only a quarter of the nets of the 26 undecided registers have a
counterpart. The check's prover stops at a fixed conflict limit on those
parity trees. ``patience = 4`` gave the same 26, and two other seeds of
synthesis (26% and 26% of the CRC nets matched) and a synthesis without adder
cells (23%) came no closer, so the row stays in ``signoff/pending`` as a tool
limit. The flow's own equivalence checker proves the final netlist equal to
the RTL in 14 s (``make check-equiv-final``)::

  Verdict: EQUIVALENT (exit 0): ... the run starts from a reset, 4 ticks of clk_core

Before and after
----------------

================================ ================== ==================
Figure                           release 1.0        release 1.1 (eco-1)
================================ ================== ==================
slice setup at SS (ps)           +10.0              +10.0
slice hold at FF (ps)            +5.0               +5.0
slice static drop                1.61% (11.3 mV)    1.61% (11.3 mV)
slice power (mW)                 81.34              81.34
slice DRC, router violations     0, 0               0, 0
top setup, hold (own flow, ps)   +83.6, +6.1        +83.6, +6.1
top setup, hold (sign-off, ps)   +83.8, +6.3        +83.8, +6.3 (1)
top static drop, VDD / VSS       0.90% / 0.63%      0.90% / 0.63% (1)
top power (mW)                   664.94             664.94
flat setup at SS, hold at FF     +29.5, +6.1        +29.5, +6.1
================================ ================== ==================

(1) from the whole sign-off of the candidate, runs/signoff-1.1.rst.

Slack and drop do not move by a tenth of a picosecond or a tenth of a
millivolt: the three gates sit beside their flops, on paths with slack to
spare. Flat timing of the ECO layouts passes in both modes at SS and FF, with
the top's share of the tap hop at 215.0 ps and no lane pin outside its
budgets.

Not checked here: the whole sign-off runs, which the release procedure makes
(runs/release-1.1.rst), and dynamic drop.

Since this run
--------------

The change was later put into the ECO form (plan, section Release 1.1 as an
ECO): ``rtl/`` holds release 1.0's sources again, so the release 1.0 layouts
build in ``build/flow`` with no reverse patch, and the change stands in
``eco/`` as the patches of change request disabled-client-alarms, which make
applies to a copy in ``build/eco-1/src``. The ECO stage, its patch and the
top's relink are the same scripts, and they gave the same layouts: the ECO
slice's DEF and both GDS files have the digests of this run's build
(``make check-eco-layouts ECO=eco-1``; runs/release-1.1.rst).

Release 1.1.1 keeps these layouts and names the ECO's netlist of record,
release 1.0's synthesis with this run's patch, as the slice's reference
netlist in sign-off (plan, section Netlist of record; runs/release-1.1.1.rst).
Against it the sign-off command's ``equiv`` passes. Of the patch's copy
lists, the one for the inverted reset term holds a net of another function;
the stage connected the right copies here, as the equivalence proofs show.
