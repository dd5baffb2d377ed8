flat-10: flat timing of the make signoff layouts
================================================

``make flat-timing`` on the routed slice and top of the ``make signoff``
build (commit 1f46b96), which a separate work tree had built to the same
DEFs byte for byte. Each corner first lets the top's constraints choose
their reference register in a session of the top alone (run flat-4)::

  reference: SS port budgets count from u_tap_station_rx0.edge_word[130]$_DFF_P_/CLK
  flat: SS setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 29.9 ps, TNS 0.0 ps
  flat: FF setup WNS 215.0 ps, TNS 0.0 ps, hold WNS 10.3 ps, TNS 0.0 ps

============================== ============== ==============
figure                         SS             FF
============================== ============== ==============
setup WNS                      17.9 ps        215.0 ps
hold WNS                       29.9 ps        10.3 ps
row 4 hop, rx3 and tx3         188.8, 190.0
worst slice clock offset       45.3 ps        55.5 ps
============================== ============== ==============

The worst hop paths split as follows at SS, in ps::

  flat:   worst path in ps: top 210.8, u_slice_rx0 119.9, u_slice_rx1 100.2, u_slice_rx2 93.2, u_slice_rx3 68.2
  flat:   largest of all paths in ps: top 277.6, u_slice_tx0 121.8, u_slice_tx1 115.2, u_slice_tx2 112.1, u_slice_tx3 71.4

The lower slices stay inside their revised 150 ps with the channel, and the
row 4 slices use 71.4 ps of their 192. The top's part reaches 277.6 ps on
the TX column, over its revised 220 ps; which cells of the top's part make
it up was not examined. The hop meets by 188.8 ps all the same. The slices are
clocked within 45.3 ps of the top's registers at SS and 55.5 ps at FF.

Not run: the scan_shift mode, the TT corner and crosstalk.
