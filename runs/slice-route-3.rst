slice-route-3: tree without a skew bound, own extraction for the ECO
=====================================================================

Two things changed after slice-eco-1, and the slice was built again from
the clock tree on.

The tree builder had been given a skew bound and a sink slew bound of its
own, which are not OpenROAD options and so have no place in the layout
scripts. The clock plan now gives the tree only OpenROAD's cluster options,
and the clock tree stage checks the result against two targets at SS
itself: a mean flop latency of at most 300 ps and a spread of at most 40 ps.
The tree came out shallower and a little less even, with latencies of 262.2
to 295.6 ps and a skew of 33.4 ps by the tree builder's own count::

  clock: mean latency 272.1 ps and spread 33.7 ps at SS meet the targets

The ECO had read the parasitics of the last sign-off run by default. Those
belong to whatever layout that run was given, so after any change upstream
they no longer match the layout in hand. The ECO now extracts its own
unless ``ECO_SPEF_DIR`` names a sign-off run on the same routed layout. On
slice-route-2 its own extraction found the same ten pins and made the same
repair, to the byte. Here it again resized the one INVx1 of the ``scan_en``
tree (362 ps of slew before, against 320).

Results
-------

=============================== =============== ===============
figure                          slice-eco-1     slice-route-3
=============================== =============== ===============
flop latency at SS, placement   287.5 ps mean   272.1 ps mean
flop spread at SS, placement    21.0 ps         33.7 ps
flop latency at SS, routed      271.6 ps mean   259.7 ps mean
flop spread at SS, routed       28.2 ps         40.5 ps
flop latency at FF, routed      158.0 ps mean   151.6 ps mean
memory clock pins at SS         269 to 318 ps   248 to 302 ps
clock buffers                   1,116 and 6     1,077 and 6
hold buffers                    4,270           3,855
WNS at SS, global route (flow)  -31.0 ps        -23.1 ps
overflow at global route        0               0
router violations               0               0
setup at SS, sign-off           15.8 ps         20.1 ps
hold at FF, sign-off            9.3 ps          8.1 ps
worst slew at SS, sign-off      294 ps          296 ps
utilization                     46.7%           46%
area                            10,968 um2      10,916 um2
=============================== =============== ===============

Sign-off of slack and slew::

  PASS  electrical   13 of 13 items passed, 376 s
  PASS  slack        36 of 36 items passed, 378 s
  figures: period_ns=0.889 setup_slack_ns=0.020137 hold_slack_ns=0.008084

The worst setup path is again the counter bank loop from the memory read
(``g_bank[0]`` ``rdata_out[0]`` to ``write_sum[31]``, 20.1 ps), then the
feedthrough lanes (``ft_in[118]`` to ``ft_out[118]``, 23.8 ps). The worst
hold path is ``tap_in[148]`` to ``u_tap_input.tap_q[148]`` (8.1 ps at FF),
a port with no outside delay at the fast end of its budget. The flow's own
timer reads the lanes 11.3 ps short, for the reason given in slice-eco-1.

The floorplan check passes all 38 items on the routed DEF, and the
equivalence checker proves the routed netlist equal to the RTL. A build of
every stage from the synthesized netlist in a fresh folder, with placement
at the default 4 threads and the later stages at the pinned 8, wrote the
same final DEF, byte for byte. The stages
took 55, 37, 24, 18 and 18 s on 8 threads, the views 35 s and the GDS
25 s, and no stage used more than 1.8 GB.

Not run: the routing, drc, lvs, clocks, power and ir checks of sign-off, and
flat timing with the top.
