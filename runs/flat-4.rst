flat-4: flat timing with the top's own clock reference and the slice boundary clock
===================================================================================

Two things changed in the flat timing check after run flat-1.

The top's constraints count the port budgets from the register nearest the
mean clock arrival. Flat, that mean took in the slices' 96,000 registers,
so the top's port paths were judged from a clock 15 to 22 ps away from the
one that sign-off uses at the top alone. After slice-route-4 this failed a
port path that sign-off passes (run flat-3)::

  flat: FF setup WNS 188.5 ps, TNS 0.0 ps, hold WNS -1.3 ps, TNS -1.3 ps
  Startpoint: u_alarm_return_tx0.edge_alarm[2]$_DFF_P_  Endpoint: alarm_tx0[2]  -1.3 slack (VIOLATED)
  367.8 ^ u_slice_rx1/u_block_lock.s1_word[251]$_DFF_P_/CLK  (the reference register)

The check first took the top register nearest the mean of the top's own
registers as the reference (``PMON_CORE_REFERENCE``, which the top's
constraints honour only when it is set)::

  flat: port budgets from u_tap_station_tx1.cross_word[121]$_DFF_P_/CLK, 565.8 ps, the top's 4245 registers average 565.8 ps

On the next layouts that choice failed the ``pm_tick`` input by 23.1 ps at
SS where sign-off passed it by 14.8 ps: a register at the same mean
arrival, but on another branch of the tree, takes a different share of the
clock's variation. The reference is now the one that the top's constraints
choose in a session of the top alone with the slices as their views
(``scripts/top_reference.tcl``), one session a corner, and flat timing then
read 14.8 ps on that input, as sign-off did.

The check also judges the clock at the slice boundary: for each copy, the
arrival at its clock pin and the mean, earliest and latest arrival at every
eighth of its registers, against the mean of the top's registers. An offset
above 100 ps fails (``clock_boundary.rpt``)::

  flat: clock u_slice_rx0      1501      354.4      606.6      587.5      622.8       40.9
  flat: clock u_slice_rx2      1501      265.7      517.9      498.9      534.1      -47.8
  flat: clock u_slice_rx3      1501      300.8      553.0      534.0      569.2      -12.7
  flat: SS slice registers clocked at most -47.9 ps from the top's mean of 565.7 ps, limit 100.0 ps
  flat: FF slice registers clocked at most 33.0 ps from the top's mean of 319.8 ps, limit 100.0 ps

The columns are samples, pin arrival, mean, earliest, latest and offset, in
ps, at SS. The row 1 slices are clocked 41 ps late and the row 3 slices
48 ps early at SS, since the trunk's branches are balanced at FF (plan,
section Clocking), where every slice lies within 33 ps.

Results
-------

On the layouts of slice-route-4:

=============================== ============== ==============
figure                          SS             FF
=============================== ============== ==============
setup WNS                       3.9 ps         207.5 ps
hold WNS                        28.7 ps        10.3 ps
row 4 hop setup, rx3 and tx3    149.1, 150.4   
worst slice clock offset        -47.9 ps       33.0 ps
=============================== ============== ==============

The worst setup path at SS is the top's ``pm_tick`` input (3.9 ps), then the
slices' event router carry (18.0 ps in every copy). The worst hold path at
FF is again an alarm output of the top.

Failing inputs
--------------

``make flat-timing-test`` adds a fifth bad input, a clock offset limit of
1 ps, which must fail on the boundary clock and not before. All five failed
for their own reason::

  flat-test: short_period
  flat: FAIL negative slack at SS
  flat-test: missing_spef
  flat: FAIL missing build/flat/bad/no_spef/pmon_slice_SS.spef
  flat-test: wrong_spef
  flat: FAIL build/flat/bad/wrong_spef/pmon_slice_SS.spef does not fit u_slice_rx0: STA-1644
  flat-test: cut_spef
  flat: FAIL build/flat/bad/cut_spef/pmon_slice_SS.spef annotates 49.5% of the nets of u_slice_rx0
  flat-test: clock_offset
  flat: FAIL slice registers clocked -47.9 ps from the top's at SS
  flat-test: the check failed every bad input

Not run: the scan_shift mode, the TT corner and crosstalk.
