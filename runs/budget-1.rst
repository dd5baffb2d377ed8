budget-1: slice port budgets revised from flat timing
=====================================================

Flat timing of both routed levels (run flat-1) met the row 4 tap hop by
105.4 ps at SS, but not in the shares that the slice budgets had planned::

  flat:   worst path in ps: top 155.1, u_slice_rx0 107.4, u_slice_rx1 96.9, u_slice_rx2 97.6, u_slice_rx3 170.4
  flat:   largest of all paths in ps: top 215.8, ...

The top's part was over its 110 ps on every worst path, and the lower slices
used at most 133.3 ps of their 160 ps. The slices were built in a separate
work tree from the same commit with revised budgets, and the top was laid out
again on their views. Both levels were rebuilt from synthesis, with the
stages at their pinned thread counts.

First attempt
-------------

Moving 110 ps from the slices to the top alone (``tap_in`` 655 ps,
``ft_in`` 510 ps, ``ft_out`` 217 ps) left the routed slice 30 ps short in
the router's own timer, on the feedthrough lanes and on every ``tap_in``
lane. The ``tap_in`` path showed why::

  655.0  934.2 v input external delay
   40.4  978.8 v hold9196/Y (BUFx4_ASAP7_75t_R)
   55.0 1033.7 v hold9197/Y (BUFx4_ASAP7_75t_R)
   57.4 1091.1 v hold10763/Y (BUFx4_ASAP7_75t_R)
   29.9 1121.0 v hold11840/Y (BUFx2_ASAP7_75t_R)
  -29.8   slack (VIOLATED)

Four hold buffers, 182 ps at SS, sat on each of the 167 lanes, because the
budget allowed a ``tap_in`` lane to arrive with the clock at the fast
corner. In the flat run at FF no lane reaches a slice earlier than::

  minarr: FF tap_in 167 arrivals, earliest 347.0 ps at u_slice_rx0/tap_in[52], 23.9 ps after the mean clock
  minarr: FF tap_in 167 arrivals, earliest 395.4 ps at u_slice_rx1/tap_in[4], 72.3 ps after the mean clock
  minarr: FF tap_in 167 arrivals, earliest 448.9 ps at u_slice_rx2/tap_in[34], 125.8 ps after the mean clock
  minarr: FF tap_in 167 arrivals, earliest 493.9 ps at u_slice_rx3/tap_in[166], 170.8 ps after the mean clock

with the ``ft_in`` lanes of rows 2 and 3 no earlier than 68.4 ps. Only the
lanes into row 1 come straight from the top's stations.

Revision
--------

The budgets now give the top 220 ps, each lower slice 140 ps inside and a
10 ps channel, and the row 4 slice 192 ps, and ``tap_in`` arrives no
earlier than 60 ps after the mean clock. The slice then needs no hold buffer
on its tap lanes, and the top's hold repair pads the two row 1 slices' lanes
instead, since their timing views now ask for it. The table in the bus plan
(section Budget revision) gives every value before and after.

The top's ECO had repaired setup alone, and the new layout left one scan hop
below zero at FF::

  fail hold/func/FF: -0.002179 ns, u_ahb_slave.u_alarm_sync.sync_out[14]$_DFF_P_/QN to u_ahb_slave.u_alarm_sync.sync_out[9]$_DFF_P_/SI

It now repairs hold in both modes at FF with a 4 ps margin after setup,
which added about 630 buffers where the extracted wires left less than that
margin.

Results
-------

Sign-off of slack and slew (``--only slack,electrical``) on each level, and
``make flat-timing`` (run flat-2):

=================================== =============== ===============
figure                              before          after
=================================== =============== ===============
slice setup at SS                   20.1 ps         11.4 ps
slice hold at FF                    8.1 ps          9.9 ps
slice hold buffers                  3,829           3,277
slice area                          10,916 um2      10,852 um2
top setup at SS                     15.6 ps         16.4 ps
top hold at FF                      11.1 ps         10.7 ps
top hold buffers                    6,347           7,156
top area                            192,610 um2     192,102 um2
flat setup at SS                    17.6 ps         0.0 ps
flat hold at FF                     9.4 ps          9.4 ps
row 4 hop setup at SS, rx3 and tx3  105.4, 106.9 ps 133.0, 144.6 ps
=================================== =============== ===============

The slice's worst path is now the counter bank's add loop
(``g_bank[1].u_bank.write_sum[7]`` to ``write_sum[63]``, 12.5 ps), then the
feedthrough lanes (11.4 ps). Flat, the same loop meets by 0.0 ps in every
copy: its first 164 ps at SS are four hold buffers that pad the memory's
write data, which shares the flop's output with the adder. Run
slice-route-4 moves that padding onto the memory's own branch.

The flat run also judges the clock at the slice boundary from this run on.
Each slice's registers are clocked within 56 ps of the top's own registers
at SS (row 1 late by 42 ps, rows 3 and 4 early by 56 ps) and within 23 ps
at FF, against a limit of 100 ps.

Not run here: the other sign-off checks, which the whole runs of
``make signoff`` cover.
