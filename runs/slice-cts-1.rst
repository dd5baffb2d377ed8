slice-cts-1: memories hung on the nearest leaf net
==================================================

The first clock tree was built on the place-6 slice. The six memories' clock
pins (``rclk`` and ``wclk``) were taken off ``clk_core`` before the tree and
connected afterwards to the ungated leaf net nearest each memory, as the
clock plan then said. The tree builder itself balanced the 11,995 flops
well, with latencies of 268.8 to 297.9 ps, a skew of 29.1 ps and at most
37.5 ps of slew at a register, on 24,559 um of clock wire.

Cause
-----

Each memory clock pin loads 25 fF, as much as 25 flop clock pins. Two of them
on a leaf that already drove up to 20 flops slowed that leaf by about 60 ps,
and with it the memories and every flop on it. The register arrivals at SS
spread over 91 ps instead of 29, and the memories were clocked 50 to 100 ps
after the mean::

  SS: 12001 register clock pins, latency 261.0 to 352.3 ps, mean 277.4 ps, spread 91.2 ps
  SS g_bank[0].u_bank.g_memory_128.u_memory.u_macro/rclk: 327.8 to 376.3 ps
  352.4 source latency u_deskew.g_bank[2].u_bank.count[1]$_DFF_P_/CLK ^

The late flops launched late into the counter banks' one-cycle loop, whose
paths had met at placement with 22 ps and now missed::

  -18.3  g_bank[1].u_bank.write_sum[3] -> g_bank[1].u_bank.write_sum[31]
  -17.6  g_bank[0].u_bank.write_sum[32] -> g_bank[0].u_bank.write_sum[60]

Fix
---

Each memory now gets a BUFx12 of its own, fed from the net one level above
the nearest ungated leaf and placed 2 um in front of its pin edge, so it
arrives with the flops of that leaf instead of loading them (slice-cts-2).

Results
-------

=============================== ================ ================
figure at SS                    tree alone       after repair
=============================== ================ ================
register latency, mean (ps)     277.5            277.4
register latency spread (ps)    90.6             91.2
memory clock pins (ps)          320 to 376       320 to 376
WNS, placement wires (ps)       not reported     -29.5
TNS (ps)                        not reported     -10,551
hold at FF (ps)                 not reported     10.0
=============================== ================ ================

Not run: routing. The run was stopped at the tree.
