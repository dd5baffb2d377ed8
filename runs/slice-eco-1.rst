slice-eco-1: slew of the scan enable tree, repaired on the routed slice
=======================================================================

The ECO stage (``make eco-slice``) opens the routed slice of slice-route-2
at SS and FF, reads the sign-off parasitics of each corner on its own, lifts
the case analysis of ``scan_en`` and ``scan_mode`` and repairs slew and
load. Before the repair it found exactly the ten pins that sign-off had
failed::

  rebuffer218/A                         320.00  355.15  -35.15 (VIOLATED)
  ...
  rebuffer204/Y                         320.00  354.76  -34.76 (VIOLATED)

  eco: 1 cells new or resized
  eco: 2 nets routed again
  eco: 0 router violations

Every other cell stayed LOCKED through legalization, the fillers were taken
out and put back, and the two touched nets were routed again in 17 s. The
finish stage, views and GDS were then written from the ECO database, and
sign-off passed both checks::

  PASS  electrical   13 of 13 items passed, 336 s
  PASS  slack        36 of 36 items passed, 338 s
  figures: period_ns=0.889 setup_slack_ns=0.015816 hold_slack_ns=0.009278

Results
-------

====================================== ============== ==============
sign-off figure                        slice-route-2  slice-eco-1
====================================== ============== ==============
setup at SS, func (ps)                 15.8           15.8
hold, worst corner (ps)                9.7            9.3
pins over the slew limit               10             0
worst slew, SS (ps)                    355.2          294.2
router violations                      0              0
====================================== ============== ==============

The worst setup path is the counter bank loop from the memory read
(``g_bank[0]`` ``rdata_out[0]`` to ``write_sum[31]``), and the worst hold
path is ``tap_in[149]`` to ``u_tap_input.tap_q[149]`` at FF. The worst slew
left is again on the ``scan_en`` tree (``u_event_router.g_counter[12]``
clock gate SE, 294 ps against 320).

Clock tree and checks of the final layout
-----------------------------------------

The final tree, on extracted wires, measured midway between early and late
arrival at each flop clock pin:

=========== =================== ========== ========== =======================
corner      flop latency (ps)   mean (ps)  spread     memory clock pins (ps)
=========== =================== ========== ========== =======================
SS          258.9 to 287.1      271.6      28.2       269 to 318
FF          148.6 to 166.6      158.0      18.0       not listed here
=========== =================== ========== ========== =======================

The memories arrive about 20 ps after the mean of the flops, which is what
the worst setup path (the memory read into the counter sum) pays for.

The floorplan check passes all 38 of its items on the routed DEF as on the
placed one (chains of 2999, 2999, 2999 and 2998 flops, traced from
``scan_in`` to ``scan_out`` through the hold buffers). The equivalence
checker proves the routed netlist equal to the RTL (exit 0, scan_en and
scan_mode held at 0). A second run of every stage from the clock tree on,
at the pinned 8 threads, wrote the same final DEF, byte for byte.

The flow's own timer still reports the feedthrough lanes 21.7 ps short. A
session with the slow corner alone gives the same miss (-16.7 ps on
``ft_out[89]``, where sign-off reads +18.2 ps), so the difference lies in
how the two timers take the reference register's latency, not in the
corners loaded. Sign-off is the judge, and the flow's figures for
port-to-port paths are about 35 ps pessimistic.

Not run: the routing, drc, lvs, clocks, power and ir checks of sign-off, and
flat timing with the top.
