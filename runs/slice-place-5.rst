slice-place-5: scan chains snaked towards their outputs
=======================================================

The top-place-2 run with a 30 ps functional scan budget missed by 8.6 ps on
``u_slice_rx0/scan_out[3]`` to ``scan_out[3]``. Of its 840.6 ps, 385.9 ps
lay inside the slice, because the stitching had cut one snake from the
south edge to the north edge into four chains. Chain 3 then ended wherever
the snake ended, at the north edge and at either end of the last band, up to
230 um of wire from its pin at mid-height on the centre side.

Fix
---

Each chain is now snaked again on its own after the cut. The band nearest
its ``scan_out`` pin comes last and runs towards the pin, so the last flop,
whose path to the port is the longer one, stands next to it. The flops of
each chain and the rule that no chain ends on a synchronizer's first stage
are unchanged. The slowest arcs of the slow timing view changed as follows:

================ ================== ==================
arc (SS view)    slice-place-4 (ps) slice-place-5 (ps)
================ ================== ==================
clk to scan_out0 307.7              355.4
clk to scan_out1 209.3              126.1
clk to scan_out2 215.3              233.2
clk to scan_out3 352.7              242.1
setup, scan_in0  220.9              223.4
setup, scan_in3  130.1              137.4
================ ================== ==================

Chain 0 now ends 45 um from its pin, yet its arc grew, because its last
flop drives the port through two INVx2 and a BUFx2 that repair leaves alone
while the slice's own 300 ps budget holds 162 ps of slack::

  127.0  u_block_lock.g_previous[10].chunk_q[4]/QN  (fanout 3)
   77.1  rebuffer6918 (INVx2)
   93.4  rebuffer6919 (INVx2)
   98.8  output6079 (BUFx2)
  400.3  scan_out[0], slack 161.7 against the slice budget

Results
-------

======================== =================== ===================
figure                   slice-place-4       slice-place-5
======================== =================== ===================
WNS, global place (ps)   -54.6               -54.9
WNS at SS, func (ps)     10.5                11.0
TNS at SS, func (ps)     0                   0
WNS at SS, shift (ps)    801.2               800.8
hold, ideal clocks (ps)  19.2                19.2
SLVT share               5.8%                5.7%
utilization              44.4%               44.5%
======================== =================== ===================

The worst endpoint of each unit, at SS in ``func``:

==================== ========== ============================================== =============
unit                 slack (ps) worst path                                     logic depth
==================== ========== ============================================== =============
feedthrough lanes    11.0       ``ft_in[368]`` to ``ft_out[368]``              6 buffers
deskew               13.3       ``target_column[7]`` to ``round_half``         17, fanout 12
event router         18.5       ``g_counter[4].addend[0]`` to ``carry``        23 (12 FA)
counter bank 0       22.0       memory read to ``write_sum[46]``               22
counter bank 1       25.7       memory read to ``write_sum[63]``               not read
decoder, BER monitor 40.5       to ``hi_ber_event``                            not read
block lock           139.7      ``s3_state[27]`` to ``g_state[7].state_q[23]`` 11, fanout 20
==================== ========== ============================================== =============

Every path meets at placement, so none blocks the layout. The three
narrowest internal ones come from the RTL: the deskew round-half decision
decodes ``target_column`` through 17 gates, the event router's pending
register adds through a ripple of 12 full adders, and the counter bank's
one-cycle loop takes the memory's 240 ps read before its add and forward.

The flow ran at 8 threads in 2, 2, 13 and 12 s for its four stages; a run at
4 threads gave the same figures.

A look at the fast corner with ideal clocks, outside the flow, found hold
short by up to 3.9 ps at three memory inputs (``ren_in`` of two deskew
memories and ``waddr_in[1]`` of counter bank 0, -6.2 ps in all). The flow
repairs hold only once the clock tree is built, and the keep-outs in front of
the memory pins leave room for it. Not checked: congestion and routing and
the clock tree.
