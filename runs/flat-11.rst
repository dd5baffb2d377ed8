flat-11: flat timing in both modes, with every tap lane against its budget
==========================================================================

``make flat-timing`` on the routed slice and top built by the flow targets
from commit b93d464, with the report of each slice's edge added to the
check afterwards (the layouts did not change). Every mode runs at every
corner in a session of its own, each with the reference register that the
top's constraints choose in a session of the top alone, in that mode and at
that corner::

  flat: func SS setup WNS 29.5 ps (path delay 440.7, clk_core 29.5, clk_fab 429.8), TNS 0.0 ps, hold WNS 16.3 ps (clk_core 16.3, clk_fab 55.4), TNS 0.0 ps
  flat: func FF setup WNS 230.8 ps (path delay 603.7, clk_core 230.8, clk_fab 810.9), TNS 0.0 ps, hold WNS 6.3 ps (clk_core 6.3, clk_fab 14.1), TNS 0.0 ps
  flat: scan_shift SS setup WNS 440.7 ps (path delay 440.7, clk_core 8961.2, clk_fab 7929.8), TNS 0.0 ps, hold WNS 16.3 ps (clk_core 16.3, clk_fab 55.4), TNS 0.0 ps
  flat: scan_shift FF setup WNS 603.7 ps (path delay 603.7, clk_core 9274.6, clk_fab 8310.9), TNS 0.0 ps, hold WNS 6.3 ps (clk_core 6.3, clk_fab 14.1), TNS 0.0 ps

All four sessions pass. In shift mode the worst hold ends are the same as in
the functional mode, because the scan inputs' hold checks are timed in both.

============================== ========== ========== ========== ==========
figure                         func SS    func FF    shift SS   shift FF
============================== ========== ========== ========== ==========
setup WNS                      29.5 ps    230.8 ps   440.7 ps   603.7 ps
hold WNS                       16.3 ps    6.3 ps     16.3 ps    6.3 ps
top share, worst               216.3 ps   105.3 ps   not judged not judged
lower slice share, worst       124.8 ps   89.9 ps    not judged not judged
channel share, worst           8.8 ps     8.4 ps     not judged not judged
lane pins over a budget        none       none       not judged not judged
slice clock offset, rows 1-3   -27.3 ps   16.1 ps    same       same
slice clock offset, row 4      50.5 ps    71.5 ps    same       same
row 4 hop slack                248.3 ps
============================== ========== ========== ========== ==========

The lane reports judge the functional mode only, where the lanes carry
data. Shares are 220 ps for the top, 140 ps for a lower slice and 10 ps
for a channel (bus plan, section Budget revision); 5,344 lane pins are
timed at each corner and 4,008 skipped as tied (2,004) or unused outputs
(2,004).

Paths through each slice's pins, functional mode (``slice_edges.rpt``),
worst setup at SS and worst hold at FF:

============ ============== ========== ========== =====================================
slice        offset SS, FF  setup SS   hold FF    worst hold end
============ ============== ========== ========== =====================================
rx0, tx0     -18.3, -9.8    128.7 ps   43.4 ps    the slice's tap_q registers
rx1, tx1     -25.0, 3.2     120.2 ps   54.4 ps    the slice's tap_q and reg_rsp_out
rx2, tx2     -27.3, 16.1    194.5 ps   28.7 ps    row 4's reg_rsp_out
rx3, tx3     50.5, 71.5     200.7 ps   6.6 ps     the slice's request register
============ ============== ========== ========== =====================================

Row 4's offset costs the hold margin of the readout request that the top's
readout master sends into it, 6.6 ps at FF, the design's worst hold in flat
timing. The plan, section Clocking, gives why the offset is accepted.

The check fails, as it must, on eight bad inputs (``make flat-timing-test``):
a short core period, a missing, a wrong and a cut slice SPEF, a clock offset
limit of 1 ps, a share limit that a slice overruns, a short shift period
and slice constraints without port budgets.

Not run: the TT corner and crosstalk. The three corners' SPEF are one
extraction, as the kit has one set of rules.
