flat-12: flat timing of the signed-off layouts
==============================================

``make flat-timing`` on the routed slice and top that the flow targets
built from commit 9ed6f30, the layouts of the whole sign-off runs
signoff-slice-4 and signoff-top-3. Against run flat-11 (commit b93d464) the
slice's ECO now routes under the memory pin blockages, and the top was laid
out again on the slice's new views. Its clock tree came out deeper (mean
577 ps at SS against 506 ps), so the ECO set the slices' branches nearer
the top's registers::

  flat: func SS setup WNS 29.5 ps (path delay 436.6, clk_core 29.5, clk_fab 362.0), TNS 0.0 ps, hold WNS 15.2 ps (clk_core 15.2, clk_fab 40.2), TNS 0.0 ps
  flat: func FF setup WNS 237.7 ps (path delay 617.3, clk_core 237.7, clk_fab 795.1), TNS 0.0 ps, hold WNS 5.8 ps (clk_core 5.8, clk_fab 12.5), TNS 0.0 ps
  flat: scan_shift SS setup WNS 436.6 ps (path delay 436.6, clk_core 8901.1, clk_fab 7862.0), TNS 0.0 ps, hold WNS 15.2 ps (clk_core 15.2, clk_fab 40.2), TNS 0.0 ps
  flat: scan_shift FF setup WNS 617.3 ps (path delay 617.3, clk_core 9238.1, clk_fab 8295.1), TNS 0.0 ps, hold WNS 5.8 ps (clk_core 5.8, clk_fab 12.5), TNS 0.0 ps

============================== ========== ========== ==========
figure                         func SS    func FF    flat-11
============================== ========== ========== ==========
setup WNS                      29.5 ps    237.7 ps   29.5 ps
hold WNS, both modes           15.2 ps    5.8 ps     6.3 ps
top share, worst               214.7 ps   110.0 ps   216.3 ps
lower slice share, worst       126.6 ps   90.2 ps    124.8 ps
channel share, worst           8.8 ps     8.4 ps     8.8 ps
lane pins over a budget        none       none       none
slice clock offset, worst      -21.6 ps   22.8 ps    71.5 ps
row 4 hop slack                189.5 ps              248.3 ps
============================== ========== ========== ==========

All four sessions pass. Every slice's registers stand within 22.8 ps of the
top's mean clock arrival at both corners, inside 5% of the period (44 ps).
The paths through each slice's pins meet setup by 60.1 ps or more at SS and
hold by 28.3 ps or more at FF (``slice_edges.rpt``); the row 4 slices'
paths meet by 189.5 ps and 28.3 ps.

Not run: the TT corner and crosstalk. The three corners' SPEF are one
extraction, as the kit has one set of rules.
