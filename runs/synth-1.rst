synth-1: first synthesis of both levels and the counter bank count
===================================================================

The first synthesis at full size counted the cells of each level at the slow
corner, 889 ps, with every flop a scan-ready type and every clock gate kept.
The slice came out at about twice the planned 26,000 cells:

============================ =========== =========== ===========
figure                       4 banks     2 banks     2 banks,
                             (d84fb47)   (f66678e)   fixed RTL
                                                     (eae9a2c)
============================ =========== =========== ===========
cells                        50,569      49,609      49,634
cells without buffers        50,007      49,048      49,100
flops                        11,553      11,368      11,995
area with memories (um2)     9,330       8,785       8,953
memories                     8           6           6
worst slack, estimate (ps)   -36         -202        +1
============================ =========== =========== ===========

Flops by unit with four banks: deskew 2,750 (write queues 1,136, header and
half tags 960), block lock 2,654 (previous chunks 1,320), event router 2,480
(pending registers), alignment 1,058, counter banks 1,260, decode path 502,
register node 351, descrambler 194, tap input 167.

Two banks come nearer the planned size, by 960 cells a slice, and save two
memories and 545 um2 a slice, so ``COUNTER_BANKS`` is 2. The chip then has
48 memories, not 64. Their first synthesis missed by 202 ps on the octet
pending registers, which were sized for 65,535 octets every cycle. Sizing
them from the real bound (65,535 once plus 16 a cycle) and splitting the
128-word arbiter into two levels gave the third column, after the deskew grew
to 18 entries a lane (design review S5).

The top's own logic is 9,410 cells (4,548 flops, 1,573 um2), against 10,000
planned. With eight slices the block has about 406,000 cells, against the
218,000 planned. The cell counts were estimates, and the design was neither
padded nor cut to meet them; the outline is derived from these figures
(section Floorplan of the plan).

Not checked here: placement, routing and timing with wires, which the
placement records give.
