Escanaba-PMON interface
=======================

Escanaba-PMON watches the four 100GBASE-R or 40GBASE-R clients of the
transponder in both directions. Eight slices (``pmon_slice``), one per client
direction, recover the PCS of their client from a tap, count what they see in
64-bit counters, and answer register and counter reads that the top
(``pmon_top``) brings in over AHB-Lite. This page gives every port, register
and counter of both levels, and the outcome wherever two requests meet on one
resource. The plan (floorplan, clocking, budgets) is in the Escanaba-PMON plan.

Numbers below are decimal unless written with ``0x``. Bit 0 of a field is its
least significant bit. A cycle is a ``clk_core`` cycle unless stated.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
   * - ``clk_core``
     - 1.125 GHz (889 ps)
     - the slices, the tap stations, the tick, the alarm return, the readout
       master
   * - ``clk_fab``
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``
     - the AHB-Lite slave and its side of the readout handshake

Each reset pin (``rst_core_n``, ``rst_fab_n``) is active low, asserted
asynchronously and released at any time. Every domain of every level has its
own two-stage reset synchronizer built of ordinary scan flops, and the logic
uses the synchronizer's output as a synchronous reset. A reset therefore takes
effect two to three cycles after the pin falls and ends two to three cycles
after it rises, and the clock must run for at least four cycles while the pin
is low. There is no asynchronously reset flop in the design.

In the ``scan_shift`` mode (``scan_mode`` high) every synchronizer output is
forced inactive, and both clocks run at 100 MHz. ``scan_en`` drives the shift
enable of every scan flop and the test enable of every clock gate. In the
``func`` mode ``scan_mode`` and ``scan_en`` are low. Shifting leaves every flop
with shift data, ``CTRL`` among them, so both resets must be applied before
functional use.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - 
     - core clock and its reset
   * - ``clk_fab``, ``rst_fab_n``
     - 1
     - in
     - 
     - fabric clock and its reset
   * - ``tap_rx0`` .. ``tap_rx3``, ``tap_tx0`` .. ``tap_tx3``
     - 166 each
     - in
     - core
     - tap word of each client direction (section Tap word)
   * - ``alarm_rx0`` .. ``alarm_rx3``, ``alarm_tx0`` .. ``alarm_tx3``
     - 3 each
     - out
     - core
     - registered alarms of each slice (section Alarms)
   * - ``pm_tick``
     - 1
     - in
     - core
     - PM interval tick, a one-cycle pulse
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - 
     - scan controls
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36
     - in, out
     - 
     - scan chains: bits 4s to 4s+3 belong to slice s (slice identity, section
       Slice identity), bits 32 to 35 to the top's own flops

``tap_<dir><n>`` and ``alarm_<dir><n>`` belong to the slice of client n and
direction dir. The south edge carries the tap pins byte interleaved: from west
to east byte 0 of rx0, tx0, rx1, tx1, rx2, tx2, rx3, tx3, then byte 1 of each,
up to byte 20 (bits 160 to 165), then the 24 alarm bits in the same client and
direction order. Byte k of a tap port is bits 8k to 8k+7.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - clock, and the reset pin level passed on by the top
   * - ``tap_in[166:0]``
     - 167
     - in
     - own tap word (bits 0 to 165) and the tick (bit 166), registered at
       the slice edge with no logic ahead of the register
   * - ``ft_in[500:0]``, ``ft_out[500:0]``
     - 501
     - in, out
     - three feedthrough lanes of 167 bits: ``ft_out[167j+166:167j]`` equals
       ``ft_in[167j+166:167j]`` for j = 0, 1, 2, through buffers only
   * - ``reg_req_in[46:0]``, ``reg_rsp_out[82:0]``
     - 
     - in, out
     - register chain towards the north (section Register chain)
   * - ``reg_req_out[46:0]``, ``reg_rsp_in[82:0]``
     - 
     - out, in
     - register chain towards the south
   * - ``slice_id[2:0]``
     - 3
     - in
     - slice identity, tied at the top
   * - ``alarm_out[2:0]``
     - 3
     - out
     - alarms, driven by flops
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - in, out
     - scan, four chains

The slice has one parameter, ``COUNTER_BANKS`` (2 or 4, default 2), set in the
package ``pmon_pkg``. The top never overrides it.

Slice identity
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - ``slice_id``
     - Column, row
   * - ``u_slice_rx0`` .. ``u_slice_rx3``
     - 0 to 3
     - west (R0), rows 1 to 4 from the south
   * - ``u_slice_tx0`` .. ``u_slice_tx3``
     - 4 to 7
     - east (MY), rows 1 to 4 from the south

Tap word
--------

A tap word has 166 bits. It carries two chunk slots and one RS-FEC codeword
report. The tap delivers at most one word a cycle, and each field has its own
valid bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 71
     - slot 0 valid
   * - 70:66
     - slot 0 receive lane (0 to 19 at 100G, 0 to 3 at 40G)
   * - 65:0
     - slot 0 raw chunk, bit 0 received first
   * - 143
     - slot 1 valid
   * - 142:138
     - slot 1 receive lane
   * - 137:72
     - slot 1 raw chunk
   * - 144
     - FEC report valid
   * - 148:145
     - corrected symbols in the codeword (0 to 15)
   * - 149
     - codeword uncorrectable
   * - 165:150
     - symbol errors on FEC lanes 0 to 3, four bits each (lane i in bits
       150+4i to 153+4i)

In the slice, ``tap_in[166]`` is the tick bit that the top adds.

A chunk is 66 consecutive bits of one receive lane's serial stream, not aligned
to block boundaries. The receive lane is the lane that the PMA delivered the
bits on; the PCS lane number that the bits belong to is found from the
alignment markers.

The tap promises two things. Two chunks of one receive lane are at least four
cycles apart, and the two slots of one cycle never carry the same receive lane.
A chunk that breaks either promise is discarded: the slice sets
``STICKY.TAP_SPACING``, resets that lane's block lock, alignment marker lock
and deskew start (so the lane locks again from scratch), and counts a
``BLOCK_LOCK_LOSSES`` event if the lane was locked. When both slots of one
cycle carry one lane, slot 1 is discarded. A chunk whose receive lane is not
used in the current mode (20 or more at 100G, 4 or more at 40G) is discarded
and sets ``STICKY.TAP_LANE``. A chunk of an unused lane sets only
``TAP_LANE``; the spacing promises apply to used lanes.

Receive path
------------

The slice processes two chunks a cycle, from the south edge to the north
edge, in this order: tap input, block lock, alignment, deskew, descrambler,
decoder with the BER monitor, frame parser and CRC-32, and the counters. The
FEC report goes straight from the tap input to the FEC statistics.

Mode
~~~~

``CTRL.MODE_40G`` selects 40GBASE-R (4 PCS lanes) instead of 100GBASE-R (20 PCS
lanes). A write that changes the mode clears all lane state (block lock,
alignment marker lock, lane map, deskew, BER monitor) as a restart does, and
the lanes lock again from scratch. Lock and alignment losses caused by the
change are not counted. Blocks already past the deskew are decoded and counted
as usual. With ``CTRL.ENABLE`` low every chunk and FEC report is ignored; the
lane state is cleared in the same way, without counting, and the slice's alarms
read 0 (section Alarms).

A register write takes effect at the end of the cycle in which the slice
executes it, two cycles after the request is on ``reg_req_in``. That cycle is
called W below. ``CTRL`` reads the new value from W+1 on.

Block lock
~~~~~~~~~~

Each receive lane keeps the previous chunk, a slip offset k (0 to 65) and the
lock state of IEEE 802.3 Clause 82 (section 82.2.11). k is 0 after reset,
after a restart and after a spacing fault on the lane. The candidate block of a
chunk is bits k to k+65 of the 132-bit word {current chunk, previous chunk},
where the previous chunk takes bits 0 to 65. Bit 0 of the block is the first
bit received, and its sync header is bits 0 and 1. Sync headers are written in
transmission order, as in IEEE 802.3: a data block has header ``01`` (bit 0 is
0, bit 1 is 1) and a control block ``10`` (bit 0 is 1, bit 1 is 0). As a
two-bit value {bit 1, bit 0} data is 2'b10 and control 2'b01. A header is
valid when it is data or control, and invalid when both bits are equal.

.. list-table::
   :header-rows: 1

   * - State
     - Rule
   * - not locked
     - Each valid header adds one to ``sh_cnt``. At 64 valid headers in a row
       the lane is locked and the counts restart. An invalid header slips
       the offset by one (k becomes k+1, or 0 after 65) and clears the counts.
   * - locked
     - Headers are counted in windows of 1024. An invalid header adds one to
       ``sh_invld_cnt`` and one to counter ``SH_ERRORS_<lane>``. When
       ``sh_invld_cnt`` reaches 65 the lane loses lock, slips once and counts a
       ``BLOCK_LOCK_LOSSES`` event. At the end of a window with fewer than 65
       invalid headers both counts restart.

The first chunk of a lane after a restart has an all-zero previous chunk.
Candidate blocks of a locked lane go on to alignment with their header, valid
or not. Candidate blocks of a lane that is not locked go no further. The lock
state before a block decides, so the block that completes the 64 goes no
further and the block with the 65th invalid header goes on.

Alignment
~~~~~~~~~

An alignment marker (AM) is a control block (header ``10``) whose payload bytes
0, 1, 2, 4, 5 and 6 equal M0, M1, M2 and their complements for one PCS lane
(tables below). Payload byte n is block bits 8n+2 to 8n+9, with bit 8n+2 its
least significant bit, and payload bit i is block bit i+2. Byte 3 carries BIP3
and byte 7 its complement, which the marker match ignores.

100GBASE-R markers (M0, M1, M2), from IEEE 802.3 Table 82-2:

.. list-table::
   :header-rows: 1

   * - PCS lane
     - M0 M1 M2
     - PCS lane
     - M0 M1 M2
   * - 0
     - 0xC1 0x68 0x21
     - 10
     - 0xFD 0x6C 0x99
   * - 1
     - 0x9D 0x71 0x8E
     - 11
     - 0xB9 0x91 0x55
   * - 2
     - 0x59 0x4B 0xE8
     - 12
     - 0x5C 0xB9 0xB2
   * - 3
     - 0x4D 0x95 0x7B
     - 13
     - 0x1A 0xF8 0xBD
   * - 4
     - 0xF5 0x07 0x09
     - 14
     - 0x83 0xC7 0xCA
   * - 5
     - 0xDD 0x14 0xC2
     - 15
     - 0x35 0x36 0xCD
   * - 6
     - 0x9A 0x4A 0x26
     - 16
     - 0xC4 0x31 0x4C
   * - 7
     - 0x7B 0x45 0x66
     - 17
     - 0xAD 0xD6 0xB7
   * - 8
     - 0xA0 0x24 0x76
     - 18
     - 0x5F 0x66 0x2A
   * - 9
     - 0x68 0xC9 0xFB
     - 19
     - 0xC0 0xF0 0xE5

40GBASE-R markers, from IEEE 802.3 Table 82-3: lane 0 0x90 0x76 0x47, lane 1
0xF0 0xC4 0xE6, lane 2 0xC5 0x65 0x9B, lane 3 0xA2 0x79 0x3D.

Each receive lane runs the marker lock of Clause 82 (section 82.2.12), with
markers ``AM_SPACING`` blocks apart (16384 after reset, counting the marker):

.. list-table::
   :header-rows: 1

   * - State
     - Rule
   * - find
     - A block that matches the marker of PCS lane p starts the count.
   * - second
     - The block ``AM_SPACING`` blocks after the first is compared. A match
       for the same p gives marker lock with lane map entry p; anything else
       returns to find, and that block does not start a new count.
   * - locked
     - Every ``AM_SPACING`` blocks the block in the marker position is
       compared with lane p's marker. A match clears the miss count; a
       mismatch adds one, and four mismatches in a row lose marker lock and
       return to find.

Block lock loss of the lane returns it to find. The lane map entry of a lane
without marker lock reads as 31.

BIP-8. Each locked lane computes the bit-interleaved parity of its blocks from
a marker (included) to the next marker (excluded). Bit j (0 to 7) of the parity
is the XOR of block bits 8n+2+j over n = 0 to 7, and bit 3 also takes block bit
0 and bit 4 block bit 1. At each marker position in the locked state, when the
previous marker position was also locked, the computed parity is compared with
the received BIP3 (payload byte 3), and the number of bits that differ (0 to 8)
is added to counter ``BIP_ERRORS_<p>`` of the lane's PCS lane p. A missed
marker still closes the parity period, and its byte 3 is compared as if it
were the marker. The first comparison is at the marker after the one that
gives marker lock.

Deskew
~~~~~~

The deskew aligns the PCS lanes on their markers and reorders them. It holds
18 blocks a lane at 100G and 36 at 40G in four two-port 128x64 memories,
payload only; sync headers and half tags stay in flops. PCS lane p uses memory
p mod 4 at 100G (words 18(p div 4) to 18(p div 4)+17) and memory p at 40G
(words 0 to 35). Each memory has a write queue of four entries, because both
slots can carry lanes of one memory. Each memory writes one queued block a
cycle, and its queue overflows when the blocks that reach it in a cycle do not
fit in its four entries after that cycle's write.

.. list-table::
   :header-rows: 1

   * - State
     - Rule
   * - wait
     - Waits until every lane of the mode has block lock and marker lock and
       the lane map is a permutation of the PCS lanes.
   * - start
     - After its next marker position (of its marker lock) each PCS lane
       starts writing its blocks at entry 0. Blocks in marker positions are
       never written. Blocks before a lane's start are dropped. Once the
       first lane to start has delivered ``AM_SPACING`` / 2 blocks (rounded
       down) after its marker while a lane of the mode has not started, the
       lanes cannot be on markers of one period, and the deskew returns to
       wait.
   * - aligned
     - Once every lane has started, the deskew reads one round (one block of
       every PCS lane in order 0, 1, 2 and so on, two a cycle) whenever every
       lane holds a block that has reached its memory.

The deskew returns to wait from start or aligned when any lane loses block
lock or marker lock, when a lane's buffer overflows (the skew is larger than
the buffer), or when a write queue overflows. A return from aligned counts
``ALIGNMENT_LOSSES`` (once per loss); a return from start counts nothing. A
queue overflow in either state sets ``STICKY.DESKEW_OVERFLOW``. Blocks not yet
passed to the descrambler when the deskew leaves the aligned state are
dropped, the pairs read in its last three cycles there among them, so a round
can be cut part way. With lanes delivered at the line rate (a lane's chunks
14.4 cycles apart on average at 100G) and in any order, the queues never
overflow; a tap that sends more than one chunk a cycle to one memory for
several cycles can overflow them.

A lane's entry is freed only after its whole round has been read, and the read
takes about 13 cycles, so the buffers hold 18 block periods less about 13
cycles of skew at 100G: 246 cycles (219 ns) at the line rate. That covers the
180 ns (202.5 cycles) that Clause 80 allows, plus up to 14.2 cycles by which a
lane's block can complete late inside its chunk and about 10 cycles of
bunched chunk arrivals. At 40G they hold 36 block periods less about 6
cycles.

The marker period bounds the skew as well. Here the skew is measured between
the lanes' marker arrivals at the deskew, so it includes the late completion
and bunching above. The wait state ends when the last lane gains marker lock,
which is often between the markers of one period on different lanes. The
lanes that have passed theirs then start a marker period after the others.
With a skew under ``AM_SPACING`` / 2 block periods (rounded down), the first
lane to start delivers that many blocks before the last lane starts exactly
when the lanes started on different periods, so such a start returns to wait
and a start on one period stays. At a long marker period the first lane's
buffer fills first, and the start returns to wait by the overflow, as above.
The rule counts the first lane's blocks, and bunched chunks can bring that
lane's blocks up to about 10 cycles early. The deskew therefore tolerates a
skew that the buffers hold and that, with 10 cycles added, is under
``AM_SPACING`` / 2 block periods. A larger skew cannot be told from a smaller
one the other way round, so it can keep the deskew from aligning or align the
lanes a marker period apart. Clause 80's 180 ns with late completion and
bunching is 15.7 block periods at 100G and 30.5 at 40G. It is covered with
more than one block period to spare when ``AM_SPACING`` is at least 36 at 100G
and 66 at 40G, and the default of 16,384 leaves the buffer as the limit. A
smaller ``AM_SPACING`` covers less skew.

From the marker lock of the last lane, with the skew within those limits and
the lanes delivered at the line rate, the deskew returns to wait at most once
and is aligned within two and a half marker periods. Each lane starts at its
next marker, and a start that split the lanes returns to wait half a period
after its first lane started (19 blocks at 100G and 37 at 40G, when the buffer
fills first), and starts again on one period.

Write ``AM_SPACING`` while the client is disabled (``ENABLE`` = 0). A value
written while it is enabled takes effect at once, in the marker lock and in
the deskew's start rule, and the lanes' state is not defined until they lock
again.

Every block carries the half that was active when it entered the deskew. A
round is tagged with the half of its latest-arriving block. Blocks arrive in
time order, so a round that holds blocks of both halves takes the newer one.
The stream switches half once, at the first round that holds a block of the new
half; later rounds that still hold blocks of the old half (from early lanes)
keep the new half. This relies on at most one tick in a skew window, which the
drain guard ensures. Both directions of a client switch at the same block.

Descrambler and decoder
~~~~~~~~~~~~~~~~~~~~~~~

The descrambler is the self-synchronizing x^58 + x^39 + 1 of Clause 82 (section
82.2.5) over the 64 payload bits of each block, in stream order, two blocks a
cycle. Sync headers are not scrambled. Its state restarts when the deskew
leaves the aligned state, and the first 58 descrambled bits after a restart are
not trusted, so the first block of the stream after a restart is not decoded
and not counted, in ``SYNC_HEADER_ERRORS`` and the BER window too.

The decoder checks two blocks a cycle. Byte 0 of a control block's payload is
its block type. A block is errored when its sync header
is ``00`` or ``11``, when a control block has a type other than 0x1E, 0x78,
0x4B, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF, or when a 0x1E block
holds a control character other than idle (0x00) or error (0x1E). The eight
7-bit control characters of a 0x1E block are payload bits 8+7m to 14+7m
(m = 0 to 7). Each errored
block adds one to ``ERRORED_BLOCKS``, each decoded block one to ``BLOCKS``.

BER monitor. Every block with an invalid sync header adds one to
``SYNC_HEADER_ERRORS`` and to the window count. The window is ``BER_WINDOW``
blocks (781250 after reset, which is 500 us at 100G and 1.25 ms at 40G as
Clause 82 section 82.2.18 asks). High BER is set at any block at which the
window count is at or above ``BER_THRESH`` (97 after reset) and cleared at the
end of a window that saw fewer. A write that changes ``BER_WINDOW`` starts a
new window of the new length in the next cycle; high BER keeps its value until
that window ends.
Each rise of high BER counts one ``HI_BER_EVENTS``. The monitor restarts,
with high BER clear, when the deskew leaves the aligned state.

Frames
~~~~~~

A frame starts at a start block (type 0x78, whose seven bytes are the preamble
and SFD), takes all bytes of the following data blocks and ends with a
terminate block (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF with 0 to 7
data bytes in payload bytes 1 to n), which adds those bytes. Frame bytes are
taken in stream order, payload byte 0 first in a data block. Its
length L counts destination address to FCS, and saturates at 65535. A frame is
aborted when an errored block, a control block other than a terminate, or a
new start comes before its terminate; an aborted frame counts only as one
``FRAMING_ERRORS`` event. Each data or terminate block outside a frame also
counts one ``FRAMING_ERRORS``. A frame still open when the stream restarts is
dropped without a count.

The CRC-32 of Clause 3 is checked over all L bytes, FCS included: the FCS is
good when the remainder equals the standard residue. The destination address
is bytes 0 to 5: broadcast when all ones, multicast when bit 0 of byte 0 is
one, unicast otherwise.

A frame that ends adds one to each counter that it matches:

.. list-table::
   :header-rows: 1

   * - Counter
     - Frames counted
   * - ``FRAMES_ALL``, ``OCTETS_ALL`` (+L)
     - every frame that ends
   * - ``FRAMES_OK``, ``OCTETS_OK`` (+L)
     - FCS good and 64 <= L <= ``MAX_LEN`` (1518 after reset)
   * - ``UNICAST_OK``, ``MULTICAST_OK``, ``BROADCAST_OK``
     - ``FRAMES_OK`` frames by destination address
   * - ``FCS_ERRORS``
     - FCS bad and L >= 64
   * - ``UNDERSIZE``, ``FRAGMENTS``
     - L < 64, with FCS good and bad
   * - ``OVERSIZE``, ``JABBERS``
     - L > ``MAX_LEN``, with FCS good and bad
   * - ``BIN_64`` .. ``BIN_9216_UP``
     - L >= 64 by size, FCS good or bad: 64, 65 to 127, 128 to 255, 256 to
       511, 512 to 1023, 1024 to 1518, 1519 to 2047, 2048 to 4095, 4096 to
       9215, 9216 and longer

FEC statistics
~~~~~~~~~~~~~~

Each valid FEC report adds one to ``FEC_CODEWORDS`` and the four lane symbol
counts to ``FEC_LANE_SYMBOLS_0`` .. ``_3``. An uncorrectable codeword adds
one to ``FEC_UNCORRECTABLE``; a correctable one adds one to ``FEC_HIST_<c>``
for its corrected count c and c to ``FEC_CORRECTED_SYMBOLS``.

Counters and intervals
----------------------

Each slice has 128 counters of 64 bits in two halves. One half is active and
takes the updates of the current PM interval; the other is frozen and holds the
previous interval for readout. The counters live in ``COUNTER_BANKS`` two-port
memories (64x64 for four banks, 128x64 for two). Counter c lives in bank
c mod ``COUNTER_BANKS`` at word {half, c div ``COUNTER_BANKS``}.

Every event has an addend. Events of one cycle for one counter are merged, and
each counter has one pending-update register per half that collects its events
until the bank takes it. Each bank takes one pending update a cycle, round
robin over the pending registers, reads the counter, adds and writes the sum
back the next cycle. A second update of the same counter in the next cycle or
the one after takes the sum from the forwarding path. The pending registers are
sized so that they cannot overflow under any tap traffic; an overflow would set
``STICKY.QUEUE_OVERFLOW``.

Tick and halves
~~~~~~~~~~~~~~~

A tick is bit 166 of ``tap_in``. It is accepted when no tick was accepted in
the 512 cycles before it (the drain guard) and the slice is out of reset. A
tick inside the guard is ignored and sets ``STICKY.TICK_IGNORED``. A tick
during reset is ignored and leaves no trace, since the reset clears
``STICKY``. An accepted tick:

- swaps the halves: the active half becomes frozen and the frozen half active;
- adds one to the interval number (``INTERVAL``, 16 bits, 0 after reset);
- clears the valid flag of every counter of the newly active half, so that the
  first update of each counter in the new interval starts from zero (lazy
  clear);
- starts the drain guard: for 512 cycles the frozen half still takes the
  late updates of the closed interval, and a readout of the frozen half waits
  until the guard ends.

Events before the deskew (block lock, alignment, FEC) take the half active
when their chunk or report entered the slice. Events after the deskew take the
half of their round. After reset the active half is 0, every counter reads 0,
and the drain guard is not running.

Counter map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Name
     - Addend per event
   * - 0
     - ``BLOCKS``
     - 1 a block
   * - 1
     - ``ERRORED_BLOCKS``
     - 1 a block
   * - 2
     - ``FRAMES_ALL``
     - 1
   * - 3
     - ``FRAMES_OK``
     - 1
   * - 4
     - ``OCTETS_ALL``
     - L
   * - 5
     - ``OCTETS_OK``
     - L
   * - 6
     - ``FCS_ERRORS``
     - 1
   * - 7, 8, 9
     - ``UNICAST_OK``, ``MULTICAST_OK``, ``BROADCAST_OK``
     - 1
   * - 10, 11
     - ``UNDERSIZE``, ``FRAGMENTS``
     - 1
   * - 12, 13
     - ``OVERSIZE``, ``JABBERS``
     - 1
   * - 14 to 23
     - ``BIN_64``, ``BIN_65_127``, ``BIN_128_255``, ``BIN_256_511``,
       ``BIN_512_1023``, ``BIN_1024_1518``, ``BIN_1519_2047``,
       ``BIN_2048_4095``, ``BIN_4096_9215``, ``BIN_9216_UP``
     - 1
   * - 24
     - ``FRAMING_ERRORS``
     - 1
   * - 25
     - ``HI_BER_EVENTS``
     - 1
   * - 26
     - ``SYNC_HEADER_ERRORS``
     - 1 a block
   * - 27
     - ``BLOCK_LOCK_LOSSES``
     - 1 a lane
   * - 28
     - ``ALIGNMENT_LOSSES``
     - 1
   * - 29
     - ``FEC_CODEWORDS``
     - 1
   * - 30
     - ``FEC_UNCORRECTABLE``
     - 1
   * - 31
     - ``FEC_CORRECTED_SYMBOLS``
     - corrected count (0 to 15)
   * - 32 to 47
     - ``FEC_HIST_0`` .. ``FEC_HIST_15``
     - 1
   * - 48 to 51
     - ``FEC_LANE_SYMBOLS_0`` .. ``_3``
     - lane symbol count (0 to 15)
   * - 52 to 71
     - ``BIP_ERRORS_0`` .. ``_19`` by PCS lane
     - differing bits (0 to 8)
   * - 72 to 91
     - ``SH_ERRORS_0`` .. ``_19`` by receive lane
     - 1 a block
   * - 92 to 127
     - reserved, never updated
     - 

Slice registers
---------------

Registers are 32 bits wide and addressed by an 8-bit word index. Unlisted
indexes read 0 and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x534C0000 + slice_id
     - bits 2:0 ``slice_id``; bits 31:16 0x534C
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000002
     - bit 0 ``MODE_40G``; bit 1 ``ENABLE`` (0 takes the client out of
       service, section Alarms)
   * - 0x02
     - ``AM_SPACING``
     - RW
     - 16384
     - bits 15:0, blocks from one marker to the next (at least 8)
   * - 0x03
     - ``BER_WINDOW``
     - RW
     - 781250
     - bits 19:0, blocks a window (at least 1)
   * - 0x04
     - ``BER_THRESH``
     - RW
     - 97
     - bits 9:0, invalid headers that set high BER (at least 1)
   * - 0x05
     - ``MAX_LEN``
     - RW
     - 1518
     - bits 15:0, longest frame counted as OK
   * - 0x08
     - ``STATUS``
     - RO
     - 
     - bit 0 aligned; bit 1 high BER; bit 2 every lane of the mode block
       locked; bit 3 active half; bit 4 drain guard running
   * - 0x09
     - ``BLOCK_LOCK``
     - RO
     - 
     - bits 19:0, block lock of each receive lane
   * - 0x0A
     - ``AM_LOCK``
     - RO
     - 
     - bits 19:0, marker lock of each receive lane
   * - 0x0B
     - ``STICKY``
     - RW1C
     - 0
     - bit 0 ``TAP_SPACING``; bit 1 ``TAP_LANE``; bit 2 ``DESKEW_OVERFLOW``;
       bit 3 ``TICK_IGNORED``; bit 4 ``QUEUE_OVERFLOW``
   * - 0x0C
     - ``INTERVAL``
     - RO
     - 0
     - bits 15:0, interval number
   * - 0x10 to 0x13
     - ``LANE_MAP0`` .. ``LANE_MAP3``
     - RO
     - 
     - PCS lane of receive lanes 5i to 5i+4 in register i, five bits each
       (lane 5i+n in bits 5n+4:5n); 31 without marker lock

A write to ``STICKY`` clears the bits written as one. When a bit is set by an
event in the same cycle as a write clears it, it stays set.

Register chain
--------------

Each column (rx slices, tx slices) has a chain. The top's readout master drives
``reg_req_in`` of the row 4 slice; each slice registers the request and drives
it to ``reg_req_out``, which the top connects to ``reg_req_in`` of the slice
below. Responses climb: each slice registers the OR of its own response and
``reg_rsp_in`` on ``reg_rsp_out``. The row 1 slice gets an all-zero
``reg_rsp_in``. A slice answers only requests whose ``slice`` field equals its
``slice_id``; every other response field is 0 when ``valid`` is 0.

.. list-table::
   :header-rows: 1

   * - Request bits
     - Field
   * - 0
     - ``valid``, one cycle per request
   * - 1
     - ``seq``, returned in the response
   * - 4:2
     - ``slice``
   * - 6:5
     - ``op``: 0 register read, 1 register write, 2 counter read, 3 reserved
       (answered with ``error``)
   * - 14:7
     - ``addr``: register index, or for a counter read bit 7 ``live`` (1 active
       half, 0 frozen half) and bits 6:0 the counter
   * - 46:15
     - ``wdata``

.. list-table::
   :header-rows: 1

   * - Response bits
     - Field
   * - 0
     - ``valid``
   * - 1
     - ``seq``
   * - 2
     - ``error``
   * - 66:3
     - ``data``: the 64-bit counter, or the register in bits 34:3
   * - 82:67
     - ``interval``: the interval number of the half that was read (the
       current one for a live read, one less for a frozen read); 0 for a
       register access

A slice answers every request exactly once and in order. The master keeps at
most one request outstanding on each chain. A register access answers four to
eight cycles after the slice takes it. A counter read of the frozen half waits
until the drain guard ends; a live read, or a frozen read outside the guard,
answers within 16 cycles.

A counter read has priority over updates for the bank's read port, and goes
through the same address compare and forwarding as updates. It returns the
counter with every update that the bank took before the read; pending updates
that the bank has not taken yet are not included. A counter whose valid flag
is clear reads 0. Reading never clears a counter.

Top registers and AHB
---------------------

The AHB-Lite slave accepts 32-bit single transfers (``ahb_hsize`` = 2) of any
burst type; ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a SEQ transfer
is served as a NONSEQ one, so only ``ahb_htrans[1]`` is read. Any other size,
an address that the map below does not name (among them ``ahb_haddr[1:0]`` not
zero and a counter number of 128 or more), and a write to the counter window
end with the two-cycle ERROR response.
Accesses to the top's own registers complete in one cycle with OKAY, and writes
to its read-only registers are ignored. A write to a read-only slice register
goes over the chain like any slice access and is ignored there. An access that
needs the core holds ``ahb_hreadyout`` low until its answer returns.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``TOP_ID``
     - RO
     - 0x504D4F4E
   * - 0x0004
     - ``TOP_STATUS``
     - RO
     - bit 0 core domain in reset (as seen by the fabric side); bit 1 a
       slice access is in flight on the fabric side (0 after a fabric reset,
       even while the core still finishes an abandoned request), which a read
       of ``TOP_STATUS`` always returns as 0, since the slave serves one
       transfer at a time; bit 2 any bit of ``ALARMS`` that ``ALARM_MASK``
       does not mask, from the same sample as ``ALARMS``
   * - 0x0008
     - ``ALARMS``
     - RO
     - bit 3s+k is alarm k of slice s, synchronized to ``clk_fab``; 0 for a
       slice with ``CTRL.ENABLE`` = 0 once the write that cleared it has
       completed (section Alarms)
   * - 0x000C
     - ``ALARM_STICKY``
     - RW1C, reset 0
     - bit 3s+k is set while alarm k of slice s is high; cleared by writing one
       when the alarm is low. An alarm that is high for less than one
       ``clk_fab`` cycle may or may not set it
   * - 0x0010
     - ``ALARM_MASK``
     - RW, reset 0
     - bit 3s+k masks alarm k of slice s from ``TOP_STATUS`` bit 2
   * - 0x0014
     - ``COUNTER_HIGH``
     - RO, reset 0
     - high word latched by the last counter low-word read; a read that ends
       with ERROR changes neither this register nor ``COUNTER_INTERVAL``
   * - 0x0018
     - ``COUNTER_INTERVAL``
     - RO, reset 0
     - bits 15:0, interval number of the last counter read
   * - 0x2000 + 0x400 s + 4 i
     - slice s register i
     - as the slice register
     - register chain access to slice s (s = 0 to 7, i = 0 to 255)
   * - 0x8000 + 0x1000 s + 0x800 live + 8 c + 4 w
     - counter c of slice s
     - RO
     - w = 0: reads the whole counter, returns bits 31:0 and latches bits
       63:32 into ``COUNTER_HIGH`` and the interval into ``COUNTER_INTERVAL``;
       w = 1: returns ``COUNTER_HIGH`` without a chain access. live = 1 reads
       the active half, live = 0 the frozen half

Fields not listed read 0 and ignore writes.

A 64-bit counter is therefore read as the low word and then the high word, and
both come from one read. A frozen-half read in the drain guard waits up to 512
cycles plus the chain (about 470 ns).

Readout handshake
~~~~~~~~~~~~~~~~~

A slice access crosses from ``clk_fab`` to ``clk_core`` through a request
handshake with a sequence bit, and the answer returns through an acknowledge
handshake that carries the same bit. The fabric side ignores any acknowledge
whose sequence bit differs from its outstanding request.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset (``rst_core_n`` low) alone
     - The slices, tap stations, alarm return and readout master reset.
       The fabric side samples the level of ``rst_core_n`` through its own
       synchronizer, so it learns of the reset even with ``clk_core``
       stopped. While it sees the core in reset, and until the handshake is
       idle again afterwards, every access that needs the core ends with the
       ERROR response; an access waiting for an answer when the reset is seen
       ends with ERROR. The top's own registers keep working. Counters and
       intervals restart from 0.
   * - core reset with a slice disabled
     - The slice's alarms read 111 in reset, its ``CTRL`` returns to
       ``ENABLE`` = 1, and from the end of the reset its alarms follow the live
       conditions (011 until its lanes lock and align). Software disables it
       again as section Alarms describes.
   * - ``CTRL`` write during a core reset
     - Ends with ERROR, as every access that needs the core, and changes
       nothing in the slice.
   * - fabric reset (``rst_fab_n`` low) alone
     - The AHB slave and the fabric side of the handshake reset. The readout
       master keeps a request that is already on a chain, takes its answer
       and discards it, and accepts no new request until then. The core
       domain keeps counting. A transfer in its data phase when the reset
       starts is held with ``ahb_hreadyout`` low and carried out again from the
       start after the reset, so a write in flight can take effect twice. This
       needs ``ahb_hready`` low through the reset, as it is when the bus
       follows this slave's ready. A bus that is reset with the slave and
       drives ``ahb_hready`` high drops the transfer, and a write in flight
       may then have taken effect once.
   * - AHB transfer during a fabric reset or in the first cycle after it
     - The address phase is captured even while the slave's logic is in
       reset; the data phase holds ``ahb_hreadyout`` low until the reset has
       ended and then carries the transfer out. No transfer is completed while
       the logic behind the port is in reset, apart from the second cycle of
       an ERROR response whose first cycle came before it. At power-up and
       after scan shift, the bus must drive ``ahb_hready`` high for at least
       one cycle while ``rst_fab_n`` is low, as an interconnect with no slave
       selected does, because the data phase flag has no reset and could
       otherwise hold ``ahb_hreadyout`` low through the reset and then carry
       out a transfer that no master issued.
   * - AHB transfer that needs the core in the first cycle after a core
       reset ends
     - ERROR until the fabric side sees the core out of reset and the
       handshake idle, then served as usual.
   * - tick in the cycles after a core reset ends
     - The top passes no tick to the slices until eight cycles after its own
       core reset has ended, so every slice is out of reset when a tick
       arrives and all slices keep the same interval number.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - two events on one counter
     - merged into one update with the sum of the addends
   * - an update and a readout on one counter
     - the readout takes the read port; the update waits a cycle. The readout
       returns every update that the bank took before it
   * - an update and a tick
     - the update keeps the half that its event carried; updates of the old
       half land in the frozen half during the drain guard
   * - a readout and a tick
     - a frozen-half readout is served after the guard, from the half that is
       frozen then; a live readout that the bank has not started reads the new
       active half
   * - a tick and a reset
     - the tick is ignored
   * - a tick within 512 cycles of the last accepted one
     - ignored, ``STICKY.TICK_IGNORED`` set; every slice ignores the same ticks
   * - a register write and a readout
     - cannot meet: a chain carries one request at a time
   * - a write to ``CTRL`` and traffic
     - a mode change restarts lane state from the next cycle (section Mode)

Alarms
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Alarm
     - Set when
   * - 0
     - loss of block lock
     - any receive lane of the mode is not block locked
   * - 1
     - loss of alignment
     - the deskew is not aligned
   * - 2
     - high BER
     - the BER monitor reports high BER

``alarm_out`` is driven by flops in the slice. Each alarm reaches the top's
south-edge register at most three cycles after it changes in the slice's flop:
it crosses the centre channel in one cycle, passes one station and enters the
south-edge register, which drives ``alarm_<dir><n>``. All alarms are 1 while
the slice is in reset, and 0 bits say the condition is clear. Alarm values are
written below as bits 2:0, so 011 is loss of alignment and loss of block lock.

The station and the south-edge register are set to 1 by the top's own core
reset, so with ``clk_core`` running the pins read 111 from at most four cycles
after ``rst_core_n`` falls until at least four cycles after it rises. The three
bits of a slice cross to ``clk_fab`` one by one, so while they change
``ALARMS`` can show a mix of the old and new value for one ``clk_fab`` cycle.

A client that software takes out of service (``CTRL.ENABLE`` = 0) reads clear.
The alarm flops take the live conditions while ``ENABLE`` is 1 and 000 while it
is 0, so in cycle t+1 ``alarm_out`` is 111 if the slice was in reset in cycle
t, the live conditions of cycle t if ``ENABLE`` was 1, and 000 otherwise. The
mask adds no pipeline stage. For a write in cycle W:

.. list-table::
   :header-rows: 1

   * - Write
     - ``alarm_out`` in W+1
     - ``alarm_out`` from W+2
   * - ``ENABLE`` 1 to 0
     - the live conditions of W
     - 000, for as long as ``ENABLE`` stays 0
   * - ``ENABLE`` 0 to 1
     - 000
     - the live conditions, as after a reset
   * - ``ENABLE`` unchanged
     - the live conditions, or 000 if disabled
     - the same

A condition that rises in W itself, while the slice is being disabled, is
therefore 1 for one cycle in W+1 and 0 from W+2. The fabric's synchronizer may
or may not take such a pulse: ``ALARMS`` may show it for one ``clk_fab`` cycle,
and it may or may not set its ``ALARM_STICKY`` bit. A bit set so clears with the
next write of one, since the alarm of the disabled client then stays 0.

While ``ENABLE`` is 0, ``STATUS``, ``BLOCK_LOCK``, ``AM_LOCK`` and the lane map
show the cleared lane state (nothing locked, every lane mapped to 31). They are
not masked.

Disabling restarts the lanes, so when ``ENABLE`` returns to 1 loss of block lock
and loss of alignment read 1 from W+2 until the lanes lock and align again. On
a clean signal block lock takes 64 blocks a lane and up to 65 slips (about 200
blocks on scrambled data), marker lock at most 2 x ``AM_SPACING`` blocks more
and the deskew at most two and a half marker periods (section Deskew): up to
0.95 ms at 100G with the default spacing of 16,384 blocks, and 0.48 ms at
40G. ``ALARMS``, ``ALARM_STICKY`` and ``TOP_STATUS`` bit 2 show
loss of alignment for that time. Mask the client in
``ALARM_MASK`` until it aligns if the summary must stay clear. The change of
``ENABLE`` itself never makes an alarm 1 that the live conditions do not
have.

The write to ``CTRL`` completes on the AHB after the masked alarms have reached
``alarm_<dir><n>``. A read of ``ALARMS`` or a write of one to ``ALARM_STICKY``
issued as the next transfer after that write sees them, apart from the
one-cycle pulse above.

A core reset sets every slice register back to its reset value, ``CTRL`` to
``ENABLE`` = 1 among them, so every client that software had disabled reads
its live alarms again after the reset (loss of block lock and loss of
alignment until it locks). A 1 in ``ALARMS`` or a set ``ALARM_STICKY`` bit of a
client that software has disabled therefore means that a core reset has
enabled it again. To restore the clients after a core reset, software must:

#. wait until ``TOP_STATUS`` bit 0 reads 0,
#. write the slice registers that it had changed, with ``CTRL`` last, and write
   a register again if the transfer ends with ERROR, which it does until the
   fabric side sees the core out of reset and the handshake idle,
#. clear ``ALARM_STICKY`` by writing one to the bits of the disabled clients.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - tap pin to the top's south-edge register
     - 1 (the pin is registered at the edge)
   * - south-edge register to the slice's input register, every slice
     - exactly 3
   * - ``pm_tick`` pin to the slice's input register
     - fixed and equal for all slices
   * - slice alarm flop to the top's south-edge alarm register
     - at most 3
