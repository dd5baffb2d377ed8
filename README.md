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

The design is not signed off. Both levels are routed, with their GDS and
hand-off views, built by `make signoff` from a clean checkout, and each has
had a whole sign-off run. The slice's says SIGNOFF OPEN: 27 checks pass,
and power and IR stay open on a locked limit (signoff-slice-3). The top's
passes 28 checks, DRC, LVS and IR among them, and its levels check, which
follows the slice's verdict, stays open (signoff-top-2). The project's own checks all pass on the
routed layouts. What is met and what is open is below, and the open
sign-off items stand in `signoff/pending` with their figures.

RTL freeze: the RTL in `rtl/` is frozen as it stands at commit f81107a, and
the freeze is declared in runs/rtl-freeze.rst. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named (records in `runs/`, commits in
`runs/runs.csv`). All come from the routed and extracted layouts of the
`make signoff` build at commit 1f46b96, whose sign-off runs are
signoff-slice-2 and signoff-top-2, and flat timing is run flat-10 on those
same layouts. The top alone is timed with the slices' Liberty views, which
leave out the paths inside a slice; flat timing reads both levels whole.
The memories have a typical-only model, so every timing figure that touches
them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS with 5% OCV, slice | 1.125 GHz (889 ps) | setup +16.8 ps | signoff-slice-2 |
| hold at FF, slice | no violation | +9.9 ps | signoff-slice-2 |
| core and fabric clocks at SS, top | 1.125 GHz, 400 MHz | setup +38.3 ps | signoff-top-2 |
| hold at FF, top | no violation | +10.9 ps | signoff-top-2 |
| scan shift | 100 MHz | slice setup +834 ps, hold +9.9 ps; top setup +330 ps, hold +10.9 ps | signoff-slice-2, signoff-top-2 |
| flat timing across both levels | closes at SS and FF | setup +17.9 ps at SS, hold +10.3 ps at FF; row 4 tap hop +188.8 ps | flat-10 |
| setup uncertainty, hold uncertainty | 27 ps core, 75 ps fabric; 8 ps | in the constraints and every run | |
| tap, tick, AHB and alarm budgets | 320, 480, 1,100 and 355 ps | judged by sign-off's slack check at the top | signoff-top-2 |
| slice utilization | 46% | 46.1% | signoff-slice-2 |
| channels between slices | at most 12 um | 11.88 um centre, 9.18 um between rows | floorplan check on the routed top, signoff-top-2 |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | as specified; sign-off routing, DRC and LVS pass on the slice; top routed on M2 to M7 with the grid on M8 and M9; routing, DRC (on 478 of its 2,387 windows) and LVS pass | signoff-slice-2, signoff-top-2 |
| SLVT cells | at most 35% | 6.1% slice, 1.3% top | floorplan checks on the routed layouts, signoff-top-2 |
| static IR drop | 3% per rail (2% slice, 1% top) | slice not computed (pending, locked memory power); top 0.52% on VDD, 0.55% on VSS (3.9 mV) | signoff-slice-2, signoff-top-2 |
| line and branch coverage | at least 90% | slice 99.29% and 98.10%; top 99.38% and 98.38% | signoff-slice-2, signoff-top-2 |
| mutants caught | 85% (70% in control) | slice 27 of 30 (16 of 20); top 26 of 30 (19 of 20) | signoff-slice-2, signoff-top-2 |
| slice throughput | at least 148 Gb/s | 148.55 Gb/s, slowest slice | bench `test=workload` |
| tap latency | exactly 3 cycles, all slices | 3 cycles at all eight slices | tap latency check |
| alarm latency | at most 3 cycles | 2 cycles | tap latency check |
| cells | 26,000 a slice, 10,000 top (estimates) | 49,171 a slice, 9,406 top, synthesized | signoff-slice-2, make signoff build |
| memories | 64 | 48 (two counter banks a slice) | synth-1 |
| netlists equal to the RTL | proved | proved on both levels (sign-off equiv) and for the placed slice in `make ci` | signoff-slice-2, signoff-top-2 |

The slice is about twice the planned size, so the die is 301.32 x 764.10 um
rather than 240 x 610 um (plan, section Floorplan). The pictures above are
the routed slice and top of that build, made by `make images`.

## Open items and known weaknesses

- The slice's power and IR checks stop on a locked limit: the locked
  limits give a power for a 64x64 memory (`fakeregfile_64x64`), which the
  two-bank slice that the requirements accept does not contain, so the
  slice's static drop has no figure (`signoff/pending`).
- The top's levels check needs the slice's whole run to say PASS. The
  slice's run says OPEN while its power and IR stay open, so the top stays
  open with it (`signoff/pending`); in the top's whole run it read FAIL
  from an earlier slice run whose only failure was a stale pending row.
  Every other check of the top's whole run passes (signoff-top-2).
- The slices' registers are clocked up to 45 ps after the top's at SS and
  up to 56 ps at FF (rows 1 and 4), against the 100 ps that flat timing
  allows. Every path between the levels meets at both corners.
- The top's part of the row 4 tap hop reaches 277.6 ps on the TX column,
  over the 220 ps of the revised budget; the hop still meets by 188.8 ps,
  and the budgets are revised only once.
- The top carries 7,790 hold buffers under a clock tree about 500 ps deep
  at SS; how they divide between shift paths, tap lanes and the rest was
  not broken down.
- The memories have a typical-only timing model, so every figure that rests
  on them is an estimate.
- The AHB slave's data phase flag has no reset, so that a transfer offered
  in the first cycles after a fabric reset is kept (review case C2). A bus
  whose ready comes only from this slave could hold the flag set from
  power-up; the specification asks the bus to drive `ahb_hready` high
  during reset, and four-state unit and review runs start at 0 for it.
- The mutant survivors of the slice's draw are the restart flush in block
  lock and alignment, bit 4 of one counter's pending update, the deskew
  commit and the bank arbiter's group pick in control logic, and the
  interval number's bit 14. The top's are a pending update's wait flag, a
  BER window count, the interval number's bit 15 (65,536 ticks away), a
  memory write clock inverted, which a simulation without delays cannot
  see, and a counter's active flag under an inverted frame-parser reset.
- The bench's ten runs take 41 s of simulation, one more than the design
  description allows; sign-off notes it and passes.
- The round-half rule relies on at most one tick in a skew window, which the
  512-cycle drain guard gives. The review runs use fixed reset phases and
  delays (design review, C1 to C4), not random ones.
- Flat timing covers the functional mode at SS and FF; the scan_shift mode,
  the TT corner and crosstalk are not run, and the three corners' SPEF are
  one extraction.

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
| `make flat-timing` | flat timing of both levels at SS and FF, with the row 4 tap hop and the clock at the slice boundary |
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
