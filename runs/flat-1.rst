flat-1: flat timing of the routed top with its eight slices
=============================================================

The routed top (top-route-2) was timed flat with the routed slice
(slice-route-3) in all eight places. Each session reads the slice's final
netlist once, links ``pmon_top`` from the top's final netlist, and reads the
slice's SPEF once for each copy with ``read_spef -path u_slice_<copy>``. The
top's SPEF is extracted again from ``final.def`` with the kit's extraction
rules and the slice's LEF. It holds the same 26,963 nets and the same
total capacitance (48.10 pF) as the finish stage's own SPEF, and two
extractions were identical. Only the top's constraints are read, in the func
mode, and the memories are given the slice's own derate of 0.90 and 1.10.
SS and FF each run in a session of their own, and both setup and hold are
judged at both corners.

You run it with ``make flat-timing`` once ``tests/flat.mk`` is included. The
reports are written to ``build/flat/SS`` and ``build/flat/FF``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.txt``
     - setup and hold WNS and TNS of the corner
   * - ``setup.rpt``, ``hold.rpt``
     - the 20 worst endpoints of each path group
   * - ``hop_rx3.rpt``, ``hop_tx3.rpt``
     - the five worst setup paths and the worst hold path into the
       ``tap_in`` registers of the row 4 slices
   * - ``feedthrough.rpt``
     - each slice's own delay on the paths from its ``ft_in`` to its
       ``ft_out``
   * - ``unannotated.rpt``
     - the drivers left without parasitics

The check fails on negative setup or hold slack, on a missing input, on a
SPEF that cannot be read or annotates fewer than 90% of its level's nets,
and on any driver whose net is annotated only in part.

Results
-------

Every read annotated at least 92.8% of its level's nets. The 4,012 drivers
left without parasitics drive no load: 3,976 unused ``CON`` outputs of full
adders and 36 buffers on the unused ``scan_out_<n>_tie`` nets, four at the
top and four in each slice::

  flat: pmon_top     26963 of  29065 nets annotated (92.8%)
  flat: u_slice_rx0  59445 of  61345 nets annotated (96.9%)
  flat: 4012 of 508257 drivers without parasitics, 0 in part
  flat: SS setup WNS 17.6 ps, TNS 0.0 ps, hold WNS 21.9 ps, TNS 0.0 ps
  flat: FF setup WNS 199.2 ps, TNS 0.0 ps, hold WNS 9.4 ps, TNS 0.0 ps

=============================== ============== ============== ==============
figure                          top alone      slice alone    flat
=============================== ============== ============== ==============
setup WNS at SS (ps)            15.6           20.1           17.6
setup TNS at SS (ps)            0              0              0
hold WNS at SS (ps)                                           21.9
setup WNS at FF (ps)                                          199.2
hold WNS at FF (ps)             11.1           8.1            9.4
=============================== ============== ============== ==============

The worst setup path at SS is again the counter bank loop, the same in all
eight copies (``g_bank[0]`` ``rdata_out[0]`` to ``write_sum[31]``, 17.6 ps,
with the memory's clock-to-output of 239.8 ps). The worst hold path at FF
runs from the alarm return registers to the alarm ports (``alarm_tx2[2]``,
9.4 ps). Inside the slices the worst hold is 10.1 ps at FF
(``u_ber_monitor.window_changed_q`` to ``remaining_q[16]``). The paths into
``tap_in``, which were the slice's worst alone at 8.1 ps because the port had
no outside delay, have 11.0 ps or more flat.

Row 4 tap hop
~~~~~~~~~~~~~

All 167 lanes into each row 4 slice start at the launch registers of the
tap stations. The worst lane meets setup at SS with 105.4 ps (``u_slice_rx3``)
and 106.9 ps (``u_slice_tx3``), and hold at FF with 164.5 and 166.9 ps. Each
data path point is charged to the slice that holds its pin, so a slice's
share begins with the wire from the driver below it, channel included.

====================================== ======== ============= =============
part of the path at SS (ps)            budget   worst, rx3    worst, tx3
====================================== ======== ============= =============
top: launch clock-to-output, wiring    110      155.1         163.5
row 1 slice, with channel              160      107.4         117.1
row 2 slice, with channel              160      96.9          95.3
row 3 slice, with channel              160      97.6          94.4
row 4 slice, to the register's D pin   272      170.4         159.8
launch clock latency                            605.5         599.2
capture clock latency                           495.2         495.0
slack                                           105.4         106.9
====================================== ======== ============= =============

The row 4 budget of 272 ps includes the register's setup time (19.0 ps on
the rx3 path).

The top's part is over its budget of 110 ps on both worst paths, and
reaches 215.8 ps on one lane into rx3. The lower slices take at most 134 ps
of the hop against 160, and that margin pays for it. The clock costs the hop
another 104 to 110 ps, since the launch registers are clocked about 48 ps
after the top's mean and the row 4 slices' registers about 62 ps before it.

Feedthrough of each slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Every path from a slice's ``ft_in`` through its ``ft_out`` was reported, one
for each endpoint. Row 4 slices carry no lane, since the top ties their
``ft_in`` low.

=========== ======= ================== ================== ==================
slice       paths   worst slack at SS  largest share (ps) mean share (ps)
=========== ======= ================== ================== ==================
rx0, tx0    501     105.4, 106.9       129.9, 133.3       105.0, 106.4
rx1, tx1    334     105.4, 106.9       117.3, 116.9       96.6, 96.6
rx2, tx2    167     105.4, 106.9       117.3, 116.9       98.0, 97.9
=========== ======= ================== ================== ==================

At FF the largest share is 101.1 ps (rx0) and the hop's worst setup slack
468.6 ps.

Failing input
-------------

``make flat-timing-test`` runs ``tests/cases/flat_timing_bad.sh`` at SS on
four bad inputs: a copy of the top's constraints at an 800 ps core period, a
slice folder without its SPEF, the top's SPEF given to every slice copy, and
the slice's SPEF cut after 30,000 of its 60,845 nets. Each case must fail,
and for its own reason::

  flat-test: short_period
  flat: FAIL negative slack at SS
  flat-test: missing_spef
  flat: FAIL missing build/flat/bad/no_spef/pmon_slice_SS.spef
  flat-test: wrong_spef
  flat: FAIL build/flat/bad/wrong_spef/pmon_slice_SS.spef does not fit u_slice_rx0: STA-1644
  flat-test: cut_spef
  flat: FAIL build/flat/bad/cut_spef/pmon_slice_SS.spef annotates 48.9% of the nets of u_slice_rx0
  flat-test: the check failed every bad input

At 800 ps the setup WNS is -71.4 ps (TNS -37,820 ps) and the row 4 hop keeps
16.4 ps.

Run time and memory
-------------------

On 2 threads the extraction took 6 s (0.5 GB), the SS session 75 s and the
FF session 83 s, each 3.4 GB at most. On 1 thread the sessions took 100 and
106 s. A run with ``link_design -hier`` gave the same figures at SS.

Open items
----------

The top's constraints count the port budgets from the mean clock arrival of
every register in the session. Flat, that mean includes the slices'
registers, 534.7 ps at SS and 323.1 ps at FF, against 557.0 and 308.2 ps for
the top's own registers alone in top-route-2, and the reference register at
FF is a slice register. The port paths of the top (taps, tick, alarms, AHB)
are therefore judged here about 22 ps (SS) and 15 ps (FF) away from sign-off,
and sign-off remains the judge of them.

Not run: the scan_shift mode, the TT corner and crosstalk. The slice's SPEF
files of the three corners are the same extraction, as are the top's. How
the timer joins the top's and a slice's part of a net across the slice's pin
was not inspected beyond the count of drivers annotated in part, which is
zero.

The same script was run at SS in OpenSTA as a cross-check. It read the same
SPEF counts and found the same mean clock arrival (534.7 ps), after 13
minutes and 8.6 GB, but its text reports came back empty inside the script
and it stopped with ``no path through u_slice_rx3/tap_in``. Its slack was
therefore not compared.
