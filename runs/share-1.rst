share-1: the top's share of the tap hop
=======================================

Flat timing of the make signoff build at commit 1f46b96 (run flat-10) put
the top's part of the row 4 tap hop at up to 277.6 ps on the TX column,
against its 220 ps share (bus plan, section Budget revision). The hop met
by 188.8 ps, since the slices were faster than their shares. Flat timing
now judges every tap lane pin against the slices' port budgets and each
level's share at every row and corner. Its first version, which counted
the share from the mean clock of the top's reference register, read the
top's part on that build at up to 396.7 ps (TX) and 384.0 ps (RX) at SS,
with 1,232 lane pins over their budget.

Breakdown
---------

The worst TX lane at SS, launch register to the row 1 slice's first cell::

  527.6  527.6   clock network delay (propagated)      30.9 after the reference
  113.7  641.2 v u_tap_station_tx0.launch_word[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   50.2  692.8 ^ _15411_/Y (INVx1_ASAP7_75t_R)
   61.8  755.4 ^ load_slew12164/Y (BUFx2_ASAP7_75t_R)
   65.4  825.8 ^ rebuffer1577/Y (BUFx2_ASAP7_75t_R)
   58.5  890.8 ^ load_slew12377/Y (BUFx2_ASAP7_75t_R)
    2.6  893.4 ^ u_slice_tx0/input5926/A (BUFx2_ASAP7_75t_R)

Over all 1,336 row 1 lanes the causes were, from the paths and the routed
DEF:

- Launch registers far from their lanes. The TX register above stands
  130 um from its pin, and the share follows the distance closely (lanes
  within 25 um averaged 179 to 189 ps, lanes 75 to 125 um away 290 to
  340 ps). The routes took no detours: routed lengths were 1.00 to 1.10
  times the straight distance, and the wires themselves added 10 to 16 ps.
- Small cells. An SDFHx1 RVT flop read from QN (91 to 126 ps), an INVx1
  and two or three BUFx2 RVT repeaters of 52 to 80 ps each drove the run.
  Repair had no reason to do better, because the whole hop met by far and
  the slice views state neither budget.
- Hold padding. The tap_in lanes carried hold buffers on 112 of 167 RX and
  91 of 167 TX paths, 55 and 41 ps on average, for the earliest arrival of
  60 ps that the slices assume.
- The launch clock, 31 to 37 ps after the reference at SS.

Layer changes along the lanes were not examined.

Fixes
-----

- In the top's repair the slice views' checks at the row 1 tap_in pins give
  way to both budgets: arrival at a row 1 pin at most 214 ps after the late
  clock of the top's reference register at SS, and at a tap_in pin at least
  63 ps after the early clock of the row 1 slices' registers at FF, each
  with a few ps for the routed wires (flow/pmon_top/clock.tcl). Sign-off
  reads the constraints alone.
- The top's ECO sets each row's branch of the slice trunk again on
  extracted wires, at the stage count whose worse error of SS and FF is the
  least, and the ECO and finish stages extract as sign-off does (run
  hold-1).
- The slices keep the port buffers of their tap lanes at the pins, so the
  channel figure no longer carries up to 40 um of slice wire.
- The check counts the latest arrival from the reference register's late
  clock and the earliest from the slice registers' early clock, as the
  constraints' input delays count, instead of from the mean of both.

Results
-------

Flat timing of the build at commit b93d464 (run flat-11) and of the
signed-off layouts at commit 9ed6f30 (run flat-12).

============================== ============ ============ ============
figure                         flat-10      flat-11      flat-12
============================== ============ ============ ============
top share at SS, TX            396.7 ps     216.3 ps     213.3 ps
top share at SS, RX            384.0 ps     213.6 ps     214.7 ps
top share at FF                187.0 ps     105.3 ps     110.0 ps
lower slice share, worst       120.0 ps     124.8 ps     126.6 ps
channel share, worst           15.9 ps      8.8 ps       8.8 ps
lane pins over a budget        1,232 (SS)   none         none
row 4 hop slack at SS          188.8 ps     248.3 ps     189.5 ps
============================== ============ ============ ============

The flat-10 column is read by the first version of the check, whose share
counted from the reference's mean clock; counted from its late clock it
would read about 25 ps less. The top's part now meets its share by 3.7 ps
(flat-11) and 5.3 ps (flat-12) at SS. The launch registers still stand where placement put them, up to
about 130 um from their lanes, and the lanes are faster because repair now
sizes their cells.
