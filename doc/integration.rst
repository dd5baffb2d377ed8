Escanaba-PMON integration notes
===============================

Escanaba-PMON (``pmon_top``) is a hardened block that monitors the
transponder's four clients in both directions. It stands in the column
between the client SerDes and the line DSP, with its south edge against the
client PCS/FEC cluster, which drives 1,328 tap bits into it and takes 24 alarm
bits back. The fabric reaches the north edge through a 32-bit AHB-Lite slave
on a clock of its own, and the PM interval tick enters there as well. Inside,
eight identical hardened slices (``pmon_slice``) stand in two columns of four
rows, and the logic of the top fills the regions and channels around them.
The Escanaba-PMON interface gives the behaviour at each port and register,
and the Escanaba-PMON plan the structure behind it.

These notes hand over release 1.2.1. It has the RTL, layouts and views of
release 1.2, which changes the deskew's start and is a new layout of both
levels (section Changes in release 1.2), and a new throughput measurement in
the testbench (section Changes in release 1.2.1). It keeps the behaviour of
release 1.1 for a disabled client (section Changes in release 1.1). Each
measured figure below names its run. The figures come from the layouts that
``make signoff`` built from a clean checkout of the release commit, 793519a
(run record release-1.2.1), and from flat timing of those layouts.

Outline and pins
----------------

Place the block in its own orientation (R0), with the south edge against the
cluster. The RX slices stand in the west column in R0 and the TX slices in
the east column mirrored (MY), clients 0 to 3 from south to north.

====================== =====================
Item                   Size
====================== =====================
die                    301.32 x 764.10 um
slice, eight copies    144.72 x 163.62 um
south region           51.84 um
north region           30.24 um
centre channel         11.88 um
channels between rows  9.18 um
====================== =====================

The east and west edges carry no pins, and the slices stand flush with them.
Each signal pin is an M5 shape of 0.024 x 0.096 um on the edge. The LEF
blocks M1 to M9 over the whole outline, so the chip can route nothing across
the block.

========== =================================== ===== =============================================
Edge       Pins                                Count Place (x from the west edge)
========== =================================== ===== =============================================
south      ``tap_rx0`` .. ``tap_tx3``,         1,354 17.868 to 283.260 um at a 0.192 um pitch,
           ``alarm_*``, ``clk_core``,                with ``clk_core`` at 149.676 um and
           ``rst_core_n``                            ``rst_core_n`` at 151.644 um in a central gap
north      AHB-Lite, ``pm_tick``, ``clk_fab``, 174   133.932 to 167.196 um, centred, in the order
           ``rst_fab_n``, ``scan_en``,               listed
           ``scan_mode``, ``scan_in[35:0]``,
           ``scan_out[35:0]``
east, west none                                0
========== =================================== ===== =============================================

The south edge follows the cluster's byte interleaved order from west to
east. Byte 0 of ``tap_rx0``, ``tap_tx0``, ``tap_rx1``, ``tap_tx1``,
``tap_rx2``, ``tap_tx2``, ``tap_rx3`` and ``tap_tx3`` comes first, then byte 1
of each, and so on up to byte 20 (bits 160 to 165). The 24 alarm bits follow
at the east end, from 278.844 um, in the same client and direction order and
three to a slice. Byte k of a tap port is bits 8k to 8k+7. The floorplan
check of the routed top found no pin out of this order, and the LEF gives the
exact place of each pin.

At the abutment each tap port is registered in the south region under its own
pins, and each alarm bit leaves from a register within 10 um of its pin, so
the paths across the edge are short on the block's side. The Escanaba-PMON
bus plan, section Tap lanes, follows the taps from there to the slices.

Power
-----

The slices carry their supplies as M7 straps, which the top joins from M8.
The grid of the top has horizontal M8 and vertical M9 straps, 1.6 um wide,
1.0 um apart and in pairs every 10.8 um. Its supply pins (``VDD``, ``VSS``)
are its M9 straps, which run the full height of the die from the south edge
to the north edge. Each slice column has its own M9 pattern over the slices'
M7 straps, so the pairs of the west column (VSS first, from x = 0) and of the
east column (VDD first, from x = 156.72 um) are offset against each other.
The chip's straps must land on these M9 pins where the LEF draws them, since
every other place over the block is blocked up to M9.

The specification allows a static drop of 3% on each rail, split as 2.0%
inside a slice and 1.0% in the top, because the two drops add.

=========== ============= =================== ===========================
Rail        slice         top                 slice and top, worst slice
=========== ============= =================== ===========================
VDD         1.61%         0.90% (6.31 mV)     2.51%
VSS         1.61%         0.64% (4.46 mV)     2.25%
limit       2.0%          1.0%                3%
=========== ============= =================== ===========================

The figures of the slice (11.3 mV on both rails) come from the slice's
release run and those of the top from the top's release run. The worst point
of the top lies where a slice's current enters its M7 straps, in the middle
of the slice's height. Run ir-1 gives how the grid was laid out for it.

Both analyses are static and hold the supply pins ideal (the slice's M7
straps, the top's M9 straps), so whatever your grid drops on the way to the
M9 pins adds to the figures above. The specification sets no share of the 3%
for the chip's grid. On the worse rail (VDD) the block uses 2.51%, so 0.49%
(3.4 mV) of the 3% remains for the chip's grid up to the M9 pins. The block
draws an estimated 669 mW, a slice 81.8 mW of it with 61.2 mW in its six
memories, and the top's own cells 14.5 mW (release runs).

Clocks
------

============ ============== ================== ============ ==================
Pin          Edge           Functional         Scan shift   Setup, hold margin
============ ============== ================== ============ ==================
``clk_core`` south, centre  1.125 GHz (889 ps) 100 MHz      27 ps, 8 ps
``clk_fab``  north          400 MHz (2.5 ns)   100 MHz      75 ps, 8 ps
============ ============== ================== ============ ==================

The core clock drives the slices, the tap stations, the tick, the alarm
return and the readout master, and reaches the slices' clock pins through a
trunk of its own up the centre channel. The fabric clock drives the AHB-Lite
slave and its side of the readout handshake in the north region. The margins
are the clock uncertainty, and both levels are timed with a derate of 5% on
cells and wires and 10% on the memories.

The two clocks are asynchronous. Each crossing inside the block passes a
two-stage synchronizer or is held data behind a synchronized handshake. The
constraints of the top bound each direction by the period of the capturing
clock and leave hold out. Keep those bounds on the crossings in your
constraints rather than timing them as synchronous paths.

============ ====== ========================== ============================
Clock        Corner Timing view, early to late Mean at the top's registers
============ ====== ========================== ============================
``clk_core`` SS     426.3 to 548.4 ps          490.3 ps (483.2 to 522.6 ps)
``clk_core`` TT     326.6 to 429.8 ps          not measured
``clk_core`` FF     261.1 to 359.9 ps          284.5 ps (277.5 to 312.7 ps)
``clk_fab``  SS     508.6 to 560.5 ps          not reported
``clk_fab``  TT     381.6 to 433.2 ps          not reported
``clk_fab``  FF     301.5 to 354.1 ps          not reported
============ ====== ========================== ============================

The timing view's figures are the clock tree path of the top's Liberty view
at each corner, for a rising edge with a 40 ps slew at the pin and no driver
ahead of it. The means come from the release run's flat timing, over every eighth
core register of the top (531 in all), with a ``BUFx2_ASAP7_75t_R`` driving
the pin as the constraints assume, whereas the view starts at the pin.

The port budgets count from the mean clock arrival at the top's registers.
Balance the cluster's registers that launch the taps and capture the alarms
to that arrival, 490.3 ps at SS and 284.5 ps at FF behind a
``BUFx2_ASAP7_75t_R`` at ``clk_core``. A cluster register clocked away from
that arrival shifts its paths across the edge by the difference, which comes
out of the budget one way and out of the hold margin the other. The mean at
TT and the mean of the fabric registers were not measured, and for the AHB
master the fabric view's range is the nearest figure.

A slice's registers follow its clock pin by the slice's insertion delay, on
average 259.1 ps at SS, 191.3 ps at TT and 152.7 ps at FF (the slice's
release run), and the trunk feeds each row's pins early by that much.
The release run's flat timing measured the offset of each row's registers
from the mean of the top's registers, and a positive offset is later.

===== ========== ==========
Row   SS         FF
===== ========== ==========
1     -6.2 ps    -3.3 ps
2     -23.3 ps   +1.1 ps
3     -28.3 ps   +12.1 ps
4     +40.3 ps   +59.9 ps
===== ========== ==========

The RX and TX slices of a row differ by 0.2 ps at most. Rows 1 to 3 stand
within 5% of the period (44 ps), and row 4 stands 59.9 ps late at FF. These
offsets lie inside the block and are not yours to balance, but a new layout
of the top moves them. Row 4 lands on time only when the tree of the top
comes out deep enough, which in release 1.2 it did not: the top's registers
arrive 24 ps earlier at SS than in release 1.1, while the trunk to row 4
cannot be shorter. Flat timing times every path across the slices' edges
with these offsets, and those of a row 4 slice met setup by 95.6 ps at SS
and hold by 10.4 ps at FF. The Escanaba-PMON plan, section Clocking,
explains why such an offset is accepted.

Timing at the top's ports
-------------------------

An input budget is the latest arrival at the pin, counted from the mean clock
arrival at the top's registers, and the earliest arrival is 0 ps. An output
budget is the part of the period that the receiving side takes after the pin,
and the receiving side needs no hold time. The budgets hold in both modes.

=============================== ===== ============ ================================ =====================
Ports                           Dir   Clock        Budget                           Driver or load
=============================== ===== ============ ================================ =====================
``tap_*``                       in    ``clk_core`` 320 ps                           ``BUFx2_ASAP7_75t_R``
``pm_tick``                     in    ``clk_core`` 480 ps                           ``BUFx2_ASAP7_75t_R``
AHB-Lite inputs                 in    ``clk_fab``  1.1 ns                           ``BUFx2_ASAP7_75t_R``
AHB-Lite outputs                out   ``clk_fab``  1.1 ns                           10 fF
``alarm_*``                     out   ``clk_core`` 355 ps                           5 fF
``scan_in``, ``scan_out``       both  see below    300 ps in shift, 30 ps otherwise ``BUFx2_ASAP7_75t_R``,
                                                                                    5 fF
``rst_core_n``, ``rst_fab_n``   in    none         889 ps, no hold check            ``BUFx2_ASAP7_75t_R``
=============================== ===== ============ ================================ =====================

Bit 35 of the scan ports is timed on ``clk_fab`` and the other bits on
``clk_core``. The reset pins are bounded to one core period up to the
synchronizers.

The top's release run judged its paths against these budgets at SS, TT and
FF in both modes, with the slices as their Liberty views, and each slack item
passed (setup +53.7 ps at SS, hold +6.1 ps at FF). The release run's flat
timing, with both levels whole, met setup by 13.6 ps at SS and hold by
6.1 ps at FF.

The latencies through the block are fixed.

========================================= ============ ========
Path                                      Cycles       Measured
========================================= ============ ========
tap pin to south-edge register            1
south-edge register to slice input        exactly 3    3
``pm_tick`` pin to slice input            fixed, equal
slice alarm flop to ``alarm_*`` register  at most 3    2
========================================= ============ ========

The tap and tick latencies are the same at all eight slices. The measured
figures come from the tap latency check, an RTL simulation of the top with
its eight slices. A tick sent within eight cycles of the end of a core
reset, or within 512 cycles of the last accepted tick, is ignored.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low, asserted asynchronously and
released at any time. Each domain of each level has its own two-stage
synchronizer, so a reset takes effect two to three cycles after the pin falls
and ends two to three cycles after it rises. Keep the domain's clock running
for at least four cycles while its pin is low, and hold ``scan_mode`` low,
since it forces every synchronizer output inactive. Apply both resets at
power-up. They can be released in either order, and later each can be
applied alone.

A core reset alone resets the slices, the tap stations, the alarm return and
the readout master, and counters and interval numbers restart from 0. Each
alarm reads 1 while its slice is in reset. The fabric side learns of the
reset through its own synchronizer, even with ``clk_core`` stopped, and the
top's own registers keep answering. An access that needs the core ends with
the ERROR response until the fabric side sees the core out of reset and the
handshake idle. Before the first slice access, read ``TOP_STATUS`` until bit 0
is 0, and repeat an access that ended with ERROR.

A core reset also returns every slice register to its reset value, and
``CTRL`` to ``ENABLE`` = 1 among them, so every client that software had taken
out of service reads its live alarms again (loss of block lock and loss of
alignment until it locks). To restore them, wait until ``TOP_STATUS`` bit 0
reads 0, write the slice registers again with ``CTRL`` last, repeating any
write that ends with ERROR, and then clear their ``ALARM_STICKY`` bits. A 1 in
``ALARMS`` for a client that software has disabled means that a core reset has
enabled it again.

A fabric reset alone resets the AHB-Lite slave and the fabric side of the
handshake, and the core keeps counting. A transfer in its data phase when the
reset starts is held with ``ahb_hreadyout`` low and carried out again after
it, so a write in flight can take effect twice. This needs ``ahb_hready`` low
through the reset, as it is when the bus follows this slave's ready. A bus
that is reset with the slave and drives ``ahb_hready`` high drops the
transfer, and a write in flight may then have taken effect once. A transfer offered during the
reset or in the first cycle after it is captured and completes once the reset
has ended. If a request was already on a chain, the readout master first takes
and discards its answer, which for a frozen read in the drain guard can take
about 470 ns.

At power-up and after scan shift, the bus must drive ``ahb_hready`` high for
at least one cycle while ``rst_fab_n`` is low, as an AHB-Lite interconnect
does with no slave selected. The data phase flag of the slave has no reset,
so that it can capture a transfer during reset, and without that cycle it
could hold ``ahb_hreadyout`` low through the reset and then carry out a
transfer that no master issued. The Escanaba-PMON interface, section Resets of one domain, gives the
full behaviour.

Scan
----

Every flop is a scan flop, on 36 chains. Chains 4s to 4s+3 run through slice s
(``slice_id`` 0 to 3 for ``u_slice_rx0`` to ``u_slice_rx3``, 4 to 7 for
``u_slice_tx0`` to ``u_slice_tx3``), and chains 32 to 35 hold the top's own
flops. No chain mixes clocks or ends on the first stage of a synchronizer.

============== ======== ============ ===========
Chains         Flops    Clock        Polarity
============== ======== ============ ===========
4s, 4s+1, 4s+2 3,005    ``clk_core`` inverted
4s+3           3,003    ``clk_core`` inverted
32, 33, 34     1,415    ``clk_core`` inverted
35             303      ``clk_fab``  inverted
============== ======== ============ ===========

The scan check (``make check-scan``) of the routed layouts traced these
lengths and shifted patterns through each chain of the slice and of the top,
the top's check taking each slice as a single stage. Shift timing passed in
both release runs, and the release run's flat timing met hold in shift by
6.1 ps at FF.

``scan_en`` drives the shift enable of every scan flop and the test enable of
every clock gate, and reaches each slice through a buffer tree. ``scan_mode``
forces every reset synchronizer output inactive. In functional mode both are
held low. For shift, hold both high and run both clocks at 100 MHz. The
slices' chains leave on their centre sides and climb the centre channel on M7
to the north edge.

Slice port budgets
------------------

The top places and connects the slices, so you do not time their ports.
Each slice was built and signed off against the budgets below, which the
Escanaba-PMON bus plan, section Tap lanes, derives. They count from the mean
clock arrival at the slice's registers, with a ``BUFx2_ASAP7_75t_R`` driving
each input and 5 fF on each output.

================================= ========= ======== ========
Port                              Direction Latest   Earliest
================================= ========= ======== ========
``tap_in[166:0]``                 in        670 ps   60 ps
``ft_in[500:0]``                  in        520 ps   0 ps
``ft_out[500:0]``                 out       202 ps   0 ps
``reg_req_in``, ``reg_rsp_in``    in        440 ps   0 ps
``reg_req_out``, ``reg_rsp_out``  out       440 ps   0 ps
``alarm_out[2:0]``                out       450 ps   0 ps
``slice_id[2:0]`` (tied)          in        300 ps   0 ps
``scan_in[3:0]``                  in        300 ps   0 ps
``scan_out[3:0]``                 out       600 ps   0 ps
================================= ========= ======== ========

``rst_core_n`` is bounded to 889 ps with no hold check, because it reaches
only the slice's reset synchronizer, and ``scan_en`` and ``scan_mode`` are
held by case analysis in each mode. In the release run's flat timing every
tap lane pin met its slice's budgets. The worst shares of the tap hop were
214.0 ps for the top (220 ps allowed), 113.0 ps for a lower slice (140 ps)
and 6.8 ps for a channel (10 ps).

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff``, one
folder a level, with the bus plan in a ``plan`` folder and a
``SUMS`` file of checksums over all of them. The release build wrote 22 files
this way, from the layouts of the release runs. Below, ``<level>`` is ``pmon_top`` or
``pmon_slice``.

============= ============================== ========== ================================================
View          Files                          Corner     What it rests on
============= ============================== ========== ================================================
layout        ``<level>.gds``                           The routed layout. The top's GDS holds the
                                                        slices. The memory cell ``fakeregfile_128x64``
                                                        is referenced but not drawn in either, as the
                                                        kit has no layout for it, so your merge must
                                                        supply it.
abstract      ``<level>.lef``                           The routed layout, with every used layer
                                                        blocked over the outline. Supply pins on M9
                                                        (top) and M7 (slice).
timing        ``<level>_SS.lib``, ``_TT``,   SS, TT, FF The routed layout and its SPEF, one corner a
              ``_FF``                                   session, with the constraints read without
                                                        port drivers, so add your own.
netlist       ``<level>.v``                             The routed netlist.
parasitics    ``<level>_SS.spef``, ``_TT``,  SS, TT, FF One extraction, because the kit has one set
              ``_FF``                                   of RC rules. The three files are the same.
constraints   ``<level>.sdc``                SS         The functional mode's constraints with their
                                                        drivers, written from the routed layout, each
                                                        budget tied to a register near the mean clock
                                                        arrival.
slice budgets ``pmon_slice_budgets.sdc``     both modes A copy of ``constraints/pmon_slice.sdc``, the
                                                        constraints that the slice was built and
                                                        signed off against, with the derivation of
                                                        its budgets.
bus plan      in ``plan``                               The Escanaba-PMON bus plan, every bus with its
                                                        stations, layers and feedthrough ports.
============= ============================== ========== ================================================

Every timing figure through a memory is an estimate, because the memories
have only a typical timing model.

The release run of release 1.2.1 (run record release-1.2.1, commit 793519a)
wrote these ``SUMS``. The GDS and SPEF files carry the date they were
written, so their sums differ between any two builds. The SPEF files with
their dates left out, and the GDS files compared shape by shape, hold the
same content in the record build, the release build and release 1.2's
release build, and every other file has the sum that release 1.2's release
run wrote::

  c38dc8782c4bc0af5b72ee6ec919c0b1  ./plan/bus_plan.rst
  33c7df0c3dae4fa0a3fe0709786ee18a  ./pmon_slice/pmon_slice.gds
  481e9d2f399a1d650f6beab4fa4a6cbe  ./pmon_slice/pmon_slice.lef
  45dbaeb55f341bf304a32af18489659b  ./pmon_slice/pmon_slice.sdc
  1599fd2bde8c9e62793d88b54f60eeeb  ./pmon_slice/pmon_slice.v
  2d10f03ef00bec4fafc8d6b776759e88  ./pmon_slice/pmon_slice_FF.lib
  3898f9e382579f70cdd2a96ea9409d3d  ./pmon_slice/pmon_slice_FF.spef
  cd81f5f1ee17f79a66073b24267d7c73  ./pmon_slice/pmon_slice_SS.lib
  3898f9e382579f70cdd2a96ea9409d3d  ./pmon_slice/pmon_slice_SS.spef
  5f1b9200960028d2885c0d815a6e6d77  ./pmon_slice/pmon_slice_TT.lib
  3898f9e382579f70cdd2a96ea9409d3d  ./pmon_slice/pmon_slice_TT.spef
  d8ad0b363ffc07d025bec3e352535f9a  ./pmon_slice/pmon_slice_budgets.sdc
  de16b55656ce514fa768f0f1fa9e9c5e  ./pmon_top/pmon_top.gds
  cd2eb70ae3bc5a7af334a175472c3f82  ./pmon_top/pmon_top.lef
  81af676e1dd7e92f769a26bbdb8cd448  ./pmon_top/pmon_top.sdc
  468aeac8b021e16bd755b9b6c49fda77  ./pmon_top/pmon_top.v
  66666c51d97d3d727869d46165ae201b  ./pmon_top/pmon_top_FF.lib
  63d378600f9d62f957a9058d41a5361f  ./pmon_top/pmon_top_FF.spef
  44665f941d2a3b20df54353a820f769f  ./pmon_top/pmon_top_SS.lib
  63d378600f9d62f957a9058d41a5361f  ./pmon_top/pmon_top_SS.spef
  eef6fb2048a301f38b80b196601b1f7a  ./pmon_top/pmon_top_TT.lib
  63d378600f9d62f957a9058d41a5361f  ./pmon_top/pmon_top_TT.spef

Changes in release 1.2.1
------------------------

Release 1.2.1 changes nothing at the ports. Both levels' DEFs have the
digests of release 1.2, and every view but the dated GDS and SPEF files has
release 1.2's checksum. The testbench's workload run now measures the
throughput that each slice carries from the slice's ``BLOCKS`` count over an
exactly counted interval (148.48 Gb/s on every slice, two chunks a cycle at
the testbench's 0.889 ns clock). Its frames also change the activity behind
the power estimate, which reads 669 mW for the block rather than 662 mW.

Changes in release 1.2
----------------------

Release 1.2 changes how the deskew starts (Escanaba-PMON interface, section
Deskew):

- The lanes always start on markers of one marker period. When the wait
  state ends between the lanes' markers of one period, the deskew returns to
  wait without a count once the first lane to start has delivered
  ``AM_SPACING`` / 2 blocks, and starts again. In release 1.1 a short
  ``AM_SPACING`` could leave the lanes aligned a period apart, with
  ``STATUS`` and the alarms healthy and every count after the deskew wrong.
- The marker period now bounds the skew as well as the buffers do: the
  deskew tolerates a skew that, with about 10 cycles of bunched chunks
  added, is under ``AM_SPACING`` / 2 block periods. The default of 16,384
  leaves the buffers as the limit. If you shorten ``AM_SPACING``, keep it at
  36 or more at 100G and 66 or more at 40G to cover Clause 80's 180 ns, and
  write it while the client is disabled.
- The deskew aligns within two and a half marker periods of the last lane's
  marker lock.

The rule adds 23 registers to each slice, so both levels were laid out again
from the release 1.1 RTL with this change. Outline, pins and power
grid are those of release 1.1: the LEF of each level, the slice budgets and
the bus plan are identical to release 1.1.1's, byte for byte, and every
other view is new (section Hand-off views gives the sums).

Changes in release 1.1
----------------------

Release 1.1 made one functional change, which release 1.2 keeps: a client
that software takes out of service (``CTRL.ENABLE`` = 0) reads clear. Its
slice's three alarm bits read 0 at ``alarm_<dir><n>`` and in ``ALARMS``, and
set no ``ALARM_STICKY`` bit, for as long as it stays disabled. In reset the
alarms still read 1. The Escanaba-PMON interface, section Alarms, gives the
cycle behaviour, and these points matter to the chip:

- The mask acts from the second cycle after the slice executes the write,
  with no added stage, so the alarm latency is unchanged. A condition that
  rises in the write's own cycle reaches the pin as a one-cycle pulse, which
  the fabric's synchronizer may or may not take; a sticky bit set so clears
  with the next write of one.
- When a client is enabled again its lanes lock and align from scratch, so
  loss of block lock and loss of alignment read 1 until then: up to 0.95 ms
  at 100G and 0.48 ms at 40G with the default marker spacing. Mask the
  client in ``ALARM_MASK`` for that time if the alarm summary must stay
  clear.
- A core reset enables every client again (section Resets).
- The AHB write to ``CTRL`` completes after the masked value has reached the
  pins, so a read of ``ALARMS`` or a clear of ``ALARM_STICKY`` issued as the
  next transfer sees it. The testbench measured 5 to 11 core cycles of
  margin for this across the phases of the two clocks.

Releases 1.1 and 1.1.1 made the change as an ECO on the routed release 1.0
layouts (run records eco-1, release-1.1 and release-1.1.1); release 1.2
carries it in its RTL.

Spare cells for the next layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither release 1.0 nor release 1.2 carries spare cells, so the change of
release 1.1 needed new cells on the base layers and a new mask set, and
release 1.2, laid out again for its new registers, added none. The next full
layout of the slice should carry spare cells, so that a change of the size
of release 1.1's can be made in metal alone.
Such a change needs two or three gates within a few microns of the
flops that it touches: the three gates of release 1.1 stood within 1 um of
the alarm flops, which sit toward their pins on the slice's east edge. The
flops that a change is most likely to touch are those of the register node
and of the outputs, which the floorplan keeps beside their pins, so spares
should cover the whole slice with more of them along the pin edges:

- a group of spares every 40 um in each direction, about 16 groups on the
  slice's 144.72 x 163.62 um, plus 8 more spread along the pin edges;
- in each group: two NAND2, two NOR2, two AO21, one OA21, one AO22, two
  INVx2, one BUFx2, one XOR2 and one scan flop (SDFHx1), in RVT;
- their inputs tied through tie cells, the flop's clock on the nearest leaf
  of the tree and its scan pins left on the chain, and the gates marked
  dont_touch (not the flop, which the tree builder must be free to reach).

That is about 300 cells, 0.5% of the slice's cells and about 1.5% of its
free area, which keeps the utilization within the plan. The top needs no
spares for changes inside a slice, and its own logic (tap stations, tick,
AHB slave) is the least likely to change. A group of ten spares at each
end of the south-edge register rows is enough there.

What was checked
----------------

Release 1.2.1 rests on the runs below (run record release-1.2.1), on the
layouts that ``make signoff`` built from a clean checkout of the release
commit.

====================================== =============== ==========================================
Check                                  Run             Result
====================================== =============== ==========================================
whole sign-off of the slice            release, slice  SIGNOFF PASS with ``--release``, 29 checks.
                                                       Setup +13.9 ps at SS, hold +5.0 ps at FF.
whole sign-off of the top              release, top    SIGNOFF PASS with ``--release``, 30 checks.
                                                       Setup +53.7 ps at SS, hold +6.1 ps at FF.
flat timing, both modes at SS and FF   release, flat   Setup +13.6 ps at SS, hold +6.1 ps at FF,
                                                       no tap lane pin outside its budgets.
scan shift through each chain          scan check      4 slice chains and 36 top chains pass
pins, channels and chains of the top   floorplan check 30 items pass, no pin out of order
tap and alarm latency (RTL)            tap latency     taps 3 cycles, alarms 2 cycles
                                       check
slice throughput (RTL)                 both release    148.48 Gb/s on every slice, each decoding
                                       runs, workload  all 4,960 blocks of a 2,560-cycle interval
netlists equal to the RTL              both release    sign-off's rtl and equiv pass with
                                       runs            ``scan_en`` at 0; the slice's rtl leaves
                                                       43 CRC-32 compare points to random runs,
                                                       and the flow's equivalence checker proves
                                                       the final slice netlist in full
                                                       (``make check-equiv-final``)
====================================== =============== ==========================================

The following were not checked:

- flat timing at TT, and any crosstalk analysis
- separate extractions for the three corners
- DRC outside the windows that sign-off drew (51 of the slice's 255, 478 of
  the top's 2,387)
- LVS of devices, because the kit has no LVS deck (the GDS's metal and vias
  were traced to the cells' pins, and at the top to the slices' pins)
- the memories in DRC and LVS, which took them as their LEF pins
- dynamic IR drop
- scan capture, test patterns and fault simulation
- antenna rules, which the kit does not have
- the block against its neighbours, and the chip's grid on the M9 pins

Open items
----------

- Row 4 of the slices stands 59.9 ps after the top's registers at FF, over
  the 5% of the period that the plan aims at (section Clocks). Flat timing
  met every path across the slices' edges with it.
- The top carries 2,191 hold buffers against an aim of 2,000. Most pad the
  tap inputs to the south-edge registers, and none of them costs a budget.
- The deskew tolerates a skew under half a marker period (Changes in release
  1.2). With the default ``AM_SPACING`` that bound is far beyond the
  buffers; with a shortened spacing below 36 at 100G or 66 at 40G it covers
  less than Clause 80's 180 ns, and no register records the deskew's returns
  from start to wait.
- Neither level carries spare cells (section Spare cells for the next
  layout).
- The power and IR figures of the top count each slice with the power of the
  slice's own run, and each memory with the specification's 4 mW, so both
  are estimates.
