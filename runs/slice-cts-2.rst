slice-cts-2: memory clock buffers, global route, no access to memory pins
=========================================================================

With a buffer of its own for each memory (slice-cts-1), the register
arrivals at SS spread over 34 ps and the memories arrive about 17 ps after
the mean of the flops::

  SS: 12001 register clock pins, latency 261.4 to 295.4 ps, mean 277.4 ps, spread 34.0 ps
  SS g_bank[0].u_bank.g_memory_128.u_memory.u_macro/rclk: 274.2 to 315.1 ps

Every internal path met after setup repair (worst 3.7 ps, a counter bank
sum). The misses left were the feedthrough lanes, from ``ft_in`` to
``ft_out`` (-25.7 ps). The router's timer counts the reference register's
latency late on the launch side and early on the capture side of such a
port-to-port path, with no reconvergence credit, which costs about 40 ps
against a lane of 132 ps::

  298.1  launch latency of u_deskew.arrival_block[80]/CLK (late)
  256.8  capture latency of the same pin (early)
    0.0  clock reconvergence pessimism

Global routing ended without overflow (one gcell edge over its adjusted
capacity by one track, with free tracks beside it). At global route the
internal worst was -2.6 ps (``g_bank[1].u_bank.write_sum[63]``) and the
lanes -27.6 ps.

Cause of the stop
-----------------

Detailed routing stopped before its first pass, because the router found no
access point on 1,181 memory pins, the first of them ``rdata_out[0]`` of
``g_bank[0]``. Every memory pin is an M4 strip 24 nm tall, at 60 nm plus a multiple of
144 nm from the memory's origin. The floorplan set the origins on the 0.27 um
row grid only (32.67 and 129.33 um), which put every pin between two M4
tracks.

Fix
---

The memory origins now step by 2.16 um from 1.62 um, where rows and pins
meet, and the M4 tracks lie on whole multiples of their 48 nm pitch. With the
platform's offset (12 nm) the highest origin that meets a track would have
left the counter memories 2 um below the north edge, which the floorplan
check refuses. The centre-side pins on M4 follow the new tracks. The deskew
memories move from 32.67 to 31.86 um and the counter memories from 129.33 to
129.06 um.

Results
-------

=========================== ============ ============ =============
figure                      slice-cts-1  clock tree   global route
=========================== ============ ============ =============
register spread at SS (ps)  91.2         34.0         40.2
WNS at SS (ps)              -29.5        -25.7        -27.6
worst internal path (ps)    -18.3        3.7          -2.6
TNS at SS (ps)              -10,551      -10,349      -6,335
hold at FF (ps)             10.0         10.0         10.8
overflow                    not run      not run      0
utilization                 46%          46%          46.5%
=========================== ============ ============ =============

Not run: detailed routing, extraction and sign-off.
