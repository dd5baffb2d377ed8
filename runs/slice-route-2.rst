slice-route-2: routed slice, first sign-off of slack and slew
=============================================================

With the M5 blockage over the memory pin edges (slice-route-1), detailed
routing closed on M2 to M6, with the supply pins on M7. Its count of
violations fell from 5,172 after the first pass to 162 after the fifth and
to none after the sixth. The routed layout took 22 s on 8 threads and 1.8 GB. check_antennas finds
nothing (the kit has no antenna rules), and every row is filled with the
fillers of its own threshold voltage. The GDS was merged by KLayout from the
routed DEF, with the memories left as empty cells.

Timing on the extracted wires
-----------------------------

In the flow's own timer every internal path meets (worst 6.7 ps, the counter
bank sum ``g_bank[0].u_bank.write_sum[46]``), and only the feedthrough lanes
miss, by up to 21.7 ps, because that timer takes the reference register's
latency late at launch and early at capture (slice-cts-2). Sign-off, which
times the same SDC in OpenROAD, takes one latency for both and passes::

  PASS  slack        36 of 36 items passed, 289 s
  figures: period_ns=0.889 setup_slack_ns=0.015816 hold_slack_ns=0.009737

  0.2939 ^ u_block_lock.g_slot[0].u_rotator.block[1]$_DFF_P_/CLK   (launch)
  1.1829 ^ u_block_lock.g_slot[0].u_rotator.block[1]$_DFF_P_/CLK   (capture)
  0.0182   slack (MET)   ft_in[89] -> ft_out[89]

Cause of the failure
--------------------

Sign-off failed the slew of one net::

  FAIL  electrical   11 of 13 items passed, 287 s
        fail slew/func/SS: 10 pins over; worst rebuffer218/A 0.3552 ns (at most 0.32)

An INVx1 (``rebuffer204``) drives nine INVx4 of the ``scan_en`` buffer tree.
``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so no
timer walks their trees and every repair of the flow left them alone, while
the libraries' 320 ps slew limit still applies. The flow's own report had
found no violation for the same reason.

Fix
---

An ECO on the routed layout lifts the case analysis of ``scan_en`` and
``scan_mode``, reads the sign-off parasitics of each corner and repairs slew
and load (slice-eco-1). The finish stage now checks slew and load with the
scan controls free as well.

Results
-------

=========================== ============ ============ =============
figure                      clock tree   global route routed
=========================== ============ ============ =============
WNS at SS, flow (ps)        -36.1        -31.0        -21.7
worst internal path (ps)    not listed   4.2          6.7
TNS at SS, flow (ps)        -13,510      -7,094       -1,435
setup at SS, sign-off (ps)                            15.8
hold at FF, flow (ps)       10.0         12.1         9.7
hold at FF, sign-off (ps)                             9.7
hold in scan_shift (ps)                               10.3
overflow                                 0
router violations                                     0
utilization                 46%          47%          46.7%
area (um2)                  10,840       10,968       10,968
=========================== ============ ============ =============

Not run here: the routing, drc, lvs, power and ir checks of sign-off, which a
whole sign-off run makes.
