# Escanaba-PMON

Escanaba-PMON is the 64B/66B client monitor bank of a 400G transponder, in
ASAP7 at 1.125 GHz. It taps the transponder's four 100GBASE-R or 40GBASE-R
clients in both directions without touching traffic. Eight identical hardened
slices (`pmon_slice`), one per client direction, find block lock and alignment
on 20 PCS lanes, deskew, descramble and decode two blocks a cycle, check
frames and their CRC-32, and count what they see in 64-bit counters that swap
halves on the PM interval tick. The top (`pmon_top`) carries the 1,328 tap bits
from the south edge to the slices at a fixed latency of three cycles, returns
the alarms, distributes the tick and serves a 32-bit AHB-Lite slave on the
fabric clock.

![Routed slice](doc/images/pmon_slice.png) ![Routed top](doc/images/pmon_top.png)

The slice is signed off: its whole sign-off run says SIGNOFF PASS, with
28 checks passing, power and IR drop among them (signoff-slice-4). The top
is not signed off. In its whole run (signoff-top-3) every check that has
reported passes but one: its static IR drop on VSS reads 1.74% against the
top's 1.0%, since each slice now counts with the power of its own run, and
stands open in `signoff/pending`. The run was stopped before the end of
the session with DRC on 323 of its 478 windows, so DRC, levels, goals and
record have no verdict in it; the top's DRC passed in its previous whole
run on an earlier layout (signoff-top-2). Both levels are routed with
their GDS and hand-off views, and the project's own checks all pass on the
routed layouts. What is met and what is open is below.

RTL freeze: the RTL in `rtl/` is frozen as it stands at commit f81107a, and
the freeze is declared in runs/rtl-freeze.rst. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named (records in `runs/`, commits in
`runs/runs.csv`). All come from the routed and extracted layouts that the
flow targets built from commit 9ed6f30 (the commits after it change no
layout input), whose whole sign-off runs are signoff-slice-4 and
signoff-top-3, and flat timing is run flat-12 on those same layouts. The
top alone is timed with the slices' Liberty views, which leave out the paths
inside a slice; flat timing reads both levels whole. The memories have a
typical-only model, so every timing figure that touches them is an estimate.
The top's power and IR drop count each slice with the power of its own
run, so they are estimates as well.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS with 5% OCV, slice | 1.125 GHz (889 ps) | setup +10.0 ps | signoff-slice-4 |
| hold at FF, slice | no violation | +5.0 ps | signoff-slice-4 |
| core and fabric clocks at SS, top | 1.125 GHz, 400 MHz | setup +63.9 ps | signoff-top-3 |
| hold at FF, top | no violation | +5.9 ps | signoff-top-3 |
| scan shift | 100 MHz | passes in both whole runs; flat hold +5.8 ps at FF | signoff-slice-4, signoff-top-3, flat-12 |
| flat timing across both levels | closes in both modes at SS and FF | setup +29.5 ps at SS, hold +5.8 ps at FF in both modes; row 4 tap hop +189.5 ps | flat-12 |
| tap hop budgets | top 220 ps, lower slice 140 ps, channel 10 ps; tap_in 60 to 670 ps | top 214.7 ps, slice 126.6 ps, channel 8.8 ps; every lane pin within its slice's port budgets at SS and FF | flat-12, share-1 |
| setup uncertainty, hold uncertainty | 27 ps core, 75 ps fabric; 8 ps | in the constraints and every run | |
| tap, tick, AHB and alarm budgets | 320, 480, 1,100 and 355 ps | judged by sign-off's slack check at the top | signoff-top-3 |
| slice utilization | 46% | 45.2% | signoff-slice-4 |
| die area | at most 23,680 um2 a slice, 230,240 um2 the die | 23,679 um2 (144.72 x 163.62 um), 230,239 um2 (301.32 x 764.10 um) | signoff-slice-4, signoff-top-3 |
| channels between slices | at most 12 um | 11.88 um centre, 9.18 um between rows | floorplan check on the routed top |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | as specified; sign-off routing, DRC and LVS pass on the slice, and routing and LVS on the top (its DRC not finished), with the top on M2 to M7 and its grid on M8 and M9 | signoff-slice-4, signoff-top-3 |
| SLVT cells | at most 35% | 6.7% slice, 6.5% top | floorplan checks on the routed layouts |
| static IR drop | 3% per rail (2% slice, 1% top) | slice 1.61% on both rails (11.3 mV); top 0.72% on VDD and 1.74% on VSS, open; slice plus top at the worst slice 2.33% on VDD and 3.35% on VSS | signoff-slice-4, signoff-top-3 |
| power | estimate | slice 81.3 mW, 61.2 mW of it in its six memories; die 665 mW with each slice at its own run's figure | signoff-slice-4, signoff-top-3 |
| line and branch coverage | at least 90% | slice 99.29% and 98.10%; top passes | signoff-slice-4, signoff-top-3 |
| mutants caught | 85% (70% in control) | slice 27 of 30 (16 of 20); top passes, with the five survivors below | signoff-slice-4, signoff-top-3 |
| slice throughput | at least 148 Gb/s | 148.55 Gb/s, slowest slice | bench `test=workload` |
| tap latency | exactly 3 cycles, all slices | 3 cycles at all eight slices | tap latency check |
| alarm latency | at most 3 cycles | 2 cycles | tap latency check |
| cells | 26,000 a slice, 10,000 top (estimates) | 49,171 a slice, synthesized | signoff-slice-4, signoff-top-3 |
| hold buffers | aim: under 1,500 a slice, 2,000 top | 173 a slice; 2,286 top, over the aim (1,999 on an earlier build) | hold-1 |
| memories | 64 | 48 (two counter banks a slice) | synth-1 |
| netlists equal to the RTL | proved | proved on both levels (sign-off equiv) and for the placed slice in `make ci` | signoff-slice-4, signoff-top-3 |

The slice is about twice the planned size, so the die is 301.32 x 764.10 um
rather than 240 x 610 um (plan, section Floorplan). The pictures above are
the routed slice and top of that build, made by `make images`.

## Open items and known weaknesses

- The top's static IR drop on VSS is 1.74% (12.2 mV) against its 1.0%,
  and 0.72% on VDD (signoff-top-3). Each slice now counts with the
  81.34 mW of its own run rather than its Liberty view. Every TX slice
  reads 12.2 mV and every RX slice 9.5 mV, the same in all four rows, so
  the drop lies in the grid that joins each slice (M7 to M9) rather than
  along the M9 straps. With the slice's own 1.61%, the worst slice sees
  3.35% on VSS against the 3% that both levels share. The top's grid over
  the slices has not been reworked yet (`signoff/pending`).
- The top's whole run on these layouts was stopped in DRC, on 323 of its
  478 windows, so its DRC, levels, goals and record checks have no verdict
  (signoff-top-3).
- On the signed-off layouts every slice's registers stand within 22.8 ps
  of the top's (flat-12), but row 4 lands on time only when the top's
  clock tree comes out deep enough: on an earlier build of the same flow it
  stood 50.5 ps after the top's at SS and 71.5 ps at FF (flat-11). The
  plan, section Clocking, gives why and why such an offset is accepted:
  every path across the slices' edges is timed flat with it and met, the
  tightest being the readout request into row 4 (hold +6.6 ps at FF).
- The top's part of the tap hop meets its 220 ps share by 5.3 ps at SS.
  The top's layout flow holds the share and the 60 ps earliest tap_in
  arrival on the row 1 lanes itself, in place of the slice views' checks
  there, because the views state neither budget; sign-off reads the
  constraints alone, and flat timing judges the budgets. The launch
  registers still stand up to about 130 um from their lanes (share-1).
- The top misses its aim of 2,000 hold buffers on the signed-off layouts
  with 2,286 (1,999 on an earlier build). 1,779 of them pad the tap inputs
  to the edge registers, whose hold counts from the early clock of the
  top's reference register while they capture on their own late clock, so
  the class grows with the depth of the top's tree (hold-1).
- The top's power and IR drop count each slice with the power of the
  slice's own whole run, and the memories' power is the specification's
  4 mW a memory, so both are estimates.
- The memories have a typical-only timing model, so every figure that rests
  on them is an estimate.
- The AHB slave's data phase flag has no reset, so that a transfer offered
  in the first cycles after a fabric reset is kept (review case C2). A bus
  whose ready comes only from this slave could hold the flag set from
  power-up; the specification asks the bus to drive `ahb_hready` high
  during reset, and four-state unit and review runs start at 0 for it.
- The mutant survivors of the slice's draw are the restart flush in block
  lock and alignment, bit 4 of one counter's pending update, the deskew
  commit, a deskew commit position bit and the bank arbiter's group pick in
  control logic, and the interval number's bit 14. The top's are a pending
  update's wait flag, a BER window count, the interval number's bit 15
  (65,536 ticks away), a
  memory write clock inverted, which a simulation without delays cannot
  see, and a counter's active flag under an inverted frame-parser reset.
- The bench's ten runs take 41 s of simulation, one more than the design
  description allows; sign-off notes it and passes.
- The round-half rule relies on at most one tick in a skew window, which the
  512-cycle drain guard gives. The review runs use fixed reset phases and
  delays (design review, C1 to C4), not random ones.
- Flat timing covers both modes at SS and FF; the TT corner and crosstalk
  are not run, and the three corners' SPEF are one extraction.
- The whole sign-off runs of this build read layouts that the flow targets
  built from committed files in a build folder kept from earlier sessions,
  stage by stage; `make signoff` was not run again from a clean checkout
  for them.

## Building and testing

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off checks of the sources (`lock`, `design`, `bench`,
`coverage`, `mutants`) on both levels, the unit benches and the directed
review runs, synthesizes both levels, takes the slice through placement with
the placement, floorplan and scan checks, runs the early sign-off on both
levels, and proves the placed slice netlist equal to the RTL. It takes about
20 minutes on 15 cores.

The sign-off of both levels:

    make signoff

It synthesizes and lays out both levels (stages whose inputs have not
changed are kept), writes the hand-off views, runs `signoff run` on the slice
and then on the top, and then the project's own checks on the routed
layouts. On a clean checkout it takes about three hours on 15 cores, most of
it in the top's DRC. `SIGNOFF_LEVELS=pmon_top` runs one level, and
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`.

Other targets (`make help` lists them all):

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | synthesis of each level into `build/synth/` |
| `make place-slice`, `make place-top` | floorplan and placement of each level into `build/flow/` |
| `make gds-slice`, `make gds-top` | each level through the clock tree, routing, ECO and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make flat-timing` | flat timing of both levels in both modes at SS and FF, with every tap lane pin against its budgets, each level's share of the tap hop and the clock at the slice boundary |
| `make hold-report` | the hold buffers of both routed levels, by the ends they pad |
| `make check-scan`, `make check-xprop` | scan shift through every chain; four-state runs with no control output unknown after reset |
| `make check-units`, `make check-review` | the unit benches; the directed runs of the review cases |
| `make check-floorplan-slice`, `make check-floorplan-top` | floorplan, pin, memory, channel, utilization and scan checks |
| `make equiv-slice NETLIST=...` | equivalence of a slice netlist with the RTL |
| `make early-slice`, `make early-top` | early sign-off of each level's constraints |
| `make images` | the pictures above, from the routed layouts |

Each own check has a `-test` target or case that shows it failing on a bad
input. `build/` holds every generated file and is never committed.

Required tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools named with their
  versions in [tools/README.rst](tools/README.rst), which also holds every
  command that calls them.
- OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the bus plan and the design review |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/` |
| `macros/` | simulation models of the two-port register files |
| `model/`, `tb/` | reference model and the top-level testbench |
| `tests/` | unit benches, the tap latency check, models and test inputs |
| `constraints/` | SDC of each level, by mode and interface |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off, generated by `make designs` |
| `runs/` | the run table and a record of each run that decided something |
