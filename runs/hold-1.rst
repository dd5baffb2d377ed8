hold-1: hold buffers by class, before and after
===============================================

The make signoff build at commit 1f46b96 carried 2,772 hold buffers in a
slice and 7,790 at the top, against 9,406 cells of the top's own logic.
``make hold-report`` (new) follows every hold buffer of a routed level to the
pins it pads and counts them by class. A chain of buffers counts once for
each of its cells.

Causes
------

Three causes made up nearly all of them.

- Shift paths. The chains were stitched by place after global placement, so
  neighbours on a chain often shared only the top of a clock tree 300 to
  550 ps deep, and the 5% derate on the rest asked for padding on most shift
  hops (1,840 buffers in a slice, 684 at the top).
- Margins. Hold was repaired on placement wires and again on global routes,
  each time to 10 ps in a slice and 5 ps at the top beyond the 8 ps of
  uncertainty, and repair also padded ends that already met the
  margin by a few ps. The tap stations' cross and launch registers, which
  met hold on their own, took 1,583 buffers at the top, and the memory
  inputs 553 in a slice.
- Small cells. Padding used BUFx2 and BUFx4, about 13 to 17 ps each at FF.

Fixes
-----

- After the clock tree is built, each clock's scan flops are walked leaf by
  leaf from the port, depth first and nearest first, and cut into that
  clock's chains again (flow/restitch.tcl). Each chain runs towards its scan
  output, no chain ends on a synchronizer's first stage, and buffers that fed
  only the old scan inputs are removed. The scan check flushes every chain
  of the routed levels.
- Hold repair pads only ends that miss its margin. The margins follow the
  measured gaps: none on placement wires, 10 ps on the slice's global routes
  and 6 ps in a new slice ECO on extracted wires (flat timing reads slice
  hold 4 to 6 ps worse than the slice alone), 2 ps on the top's global
  routes and 6 ps in the top's ECO, which routing the repaired nets again
  can take back by a few ps, so the ECO now repeats while a miss remains.
- Repair may use the kit's delay cells HB1xp67 to HB4xp67 for padding. One
  HB4xp67 gives 34 to 48 ps at FF, about three BUFx2.
- The flow's own extraction gave the top's long clock wires up to 14 ps a
  stage less delay than sign-off's, so hold that the flow passed by 9 ps
  missed at sign-off by 7.5 ps. The ECO and finish stages now extract in an
  OpenROAD session with the kit's cut resistances, as sign-off does
  (flow/extract.tcl), and hold is repaired on those parasitics.

Results
-------

Counts from ``make hold-report`` on the routed levels.

================================== ========== ========== ==========
slice class                        1f46b96    b93d464    9ed6f30
================================== ========== ========== ==========
scan shift (SI)                    1,841      3          3
memory inputs                      553        163        163
alignment and block lock registers 353        5          5
other registers                    25         2          2
all                                2,772      173        173
================================== ========== ========== ==========

================================== ========== ========== ==========
top class                          1f46b96    b93d464    9ed6f30
================================== ========== ========== ==========
tap station edge registers         4,275      1,440      1,779
tap station cross and launch       1,583      140        0
scan shift (SI)                    684        7          0
slice tap_in (row 1 lanes)         465        203        206
slice reg_req_in                   217        54         0
readout and AHB registers          481        122        266
other                              85         33         35
all                                7,790      1,999      2,286
================================== ========== ========== ==========

Commit 9ed6f30 built the layouts of the whole sign-off runs
signoff-slice-4 and signoff-top-3. Its top was laid out again on the
slice's new views, and its clock tree came out deeper: a mean of 577 ps at
SS and 337 ps at FF, against 506 ps and 292 ps at b93d464.

What remains
------------

The slice meets its aim of 1,500 by far. The top met its aim of 2,000 by
one buffer at b93d464 and misses it by 286 on the signed-off layouts. The
difference is the largest class, the tap station edge registers, 1,779
buffers there, about 1.4 for each of the 1,304 registers. Each takes a tap
input whose earliest arrival counts from the early clock of the top's
reference register, while the register captures on its own late clock.
The 5% derates on about 340 ps of tree at FF open some 34 ps between the
two with no common-path credit, so the class grows with the depth of the
top's tree, and some of these registers are clocked after the mean. They
cannot be clocked earlier, because sign-off holds registers on port paths
within 5% of the period of the mean, and the tree cannot be made shallower
without making the slices' trunk faster (plan, section Clocking). The
padding is already made of delay cells. The aim stays open on the
signed-off layouts, with this cause.

The row 1 tap_in lanes keep 206 buffers. They carry the earliest arrival
of 60 ps that the slices assume (bus plan, section Budget revision), which
the top's repair now holds explicitly (run share-1).

At sign-off, setup and hold are met on both levels of the 9ed6f30 build:
the slice by 10.0 ps and 5.0 ps (signoff-slice-4), the top by 63.9 ps and
5.9 ps (signoff-top-3), and flat timing by 29.5 ps and 5.8 ps (flat-12).
The slice's IR drop is 1.61%. The top's VSS drop is open at 1.74% for a
reason that has nothing to do with hold repair: each slice now counts with
the power of its own run (signoff-top-3).

Not run here: a fault simulation of the restitched chains (the scan check
shifts patterns through every chain, which sees breaks and wrong order only
as a mismatch).
