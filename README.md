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

![Placed slice](doc/images/pmon_slice.png)

The design is not signed off. The slice is routed, with its GDS and hand-off
views, and its first whole sign-off run passes 24 checks, timing, DRC and LVS
among them. The top is routed on the slice's views with its GDS merged, and
passes sign-off's slack and electrical checks; its whole run has not been
made yet. The RTL passes its testbench. What is met and what is open is below, and the open
sign-off items stand in `signoff/pending` with their figures.

## Targets and results

Figures come from the runs named (records in `runs/`, commit in
`runs/runs.csv`). They come from the routed and extracted layouts, except
where placement is named; the top is timed with the slices' Liberty views,
which leave out the paths inside a slice. The memories have a
typical-only model, so every timing figure that touches them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS with 5% OCV, slice | 1.125 GHz (889 ps) | setup +20.1 ps, routed and extracted | signoff-slice-1 |
| hold at FF, slice | no violation | +8.1 ps, routed and extracted | signoff-slice-1 |
| core and fabric clocks at SS, top | 1.125 GHz, 400 MHz | setup +15.6 ps, routed and extracted | top-route-2 |
| scan shift | 100 MHz | WNS +802.5 ps (slice), +319.9 ps (top) after placement; both routed levels pass slack in this mode | place-6, signoff-slice-1, top-route-2 |
| hold at FF, top | no violation | +11.1 ps, routed and extracted | top-route-2 |
| setup uncertainty, hold uncertainty | 27 ps core, 75 ps fabric; 8 ps | in the constraints | |
| tap, tick, AHB and alarm budgets | 320, 480, 1,100 and 355 ps | in the constraints; early sign-off PARTIAL (every check passes) | place-6 |
| slice utilization | 46% | 46.7% after routing | slice-route-3 |
| channels between slices | at most 12 um | 11.88 um centre, 9.18 um between rows | place-6 |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | slice routed on M1 to M6, supply pins on M7, DRC and LVS pass; top routed on M2 to M7, grid on M8 and M9, DRC and LVS not run | signoff-slice-1, top-route-2 |
| SLVT cells | at most 35% | 5.8% slice, 1.8% top | place-6 |
| static IR drop | 3% per rail (2% slice, 1% top) | not computed: the check stops on a locked memory power (pending) | signoff-slice-1 |
| slice throughput | at least 148 Gb/s | 148.54 Gb/s, slowest slice | bench `test=workload` |
| flat timing across both levels | closes at SS and FF | setup +17.6 ps at SS, hold +9.4 ps at FF; row 4 tap hop +105.4 ps | flat-1 |
| tap latency | exactly 3 cycles, all slices | 3 cycles at all eight slices | tap latency check |
| alarm latency | at most 3 cycles | 2 cycles | tap latency check |
| cells | 26,000 a slice, 10,000 top (estimates) | 49,634 a slice, 9,408 top | synth-1 |
| memories | 64 | 48 (two counter banks a slice) | synth-1 |
| placed slice netlist equal to the RTL | proved | proved | equivalence in `make ci` |

The slice is about twice the planned size, so the die is 301.32 x 764.10 um
rather than 240 x 610 um (plan, section Floorplan). The picture above is the
placed slice of run place-6, made by `make images`.

## Open items and known weaknesses

- The top has had no whole `signoff run` (its DRC, LVS, power and IR are
  unchecked). Flat timing across both levels closes at both corners (run
  flat-1), but the slice budgets have not yet been revised from it: the
  top's own part of the tap hop is over its 110 ps budget, which the lower
  slices' margin pays for.
- The slices' clock arrives from 68 ps early to 25 ps late against the
  top's flops at SS, and the top carries about 6,350 hold buffers, most for
  scan shift on chains stitched by place under a 600 ps deep tree.
- The slice's whole run fails gate simulation on one bench expectation, and
  its power and IR checks stop on the locked power of a memory type that the
  two-bank slice does not use (`signoff/pending`).
- The memories have a typical-only timing model, so every figure that rests
  on them is an estimate.
- The mutant draws meet their bars: the slice's catches 27 of 30 (16 of 20
  in control logic), the top's 26 of 30 (19 of 20). The survivors are the
  restart flush in block lock and alignment, bit 4 of one frame-size pending
  register that the bench's load does not reach, the deskew commit and the
  bank arbiter's group pointer in control logic, a BER window count and a
  pending update in slice copies, the interval number's top bits (65,536
  ticks away) and a memory write clock inverted, which a simulation without
  delays cannot see.
- With non-zero bit offsets on the 16-block skew pattern, one trial of
  `test=skew_tick` counted one round (20 blocks) more in interval 2 on the
  TX slice of client 0, whose traffic lags its RX slice by one cycle. The
  committed pattern passes; whether this is a design fault or the bench's
  one-cycle lag has not been settled.
- The round-half rule relies on at most one tick in a skew window, which the
  512-cycle drain guard gives.
- Flat timing takes port budgets from the mean arrival of all registers,
  the slices' included, so the top's port paths there sit 15 to 22 ps from
  where sign-off judges them; sign-off remains the judge of those paths. A
  cross-check of the flat run in OpenSTA alone did not complete.

## Building and testing

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off checks of the sources (`lock`, `design`, `bench`) on both
levels, synthesizes both levels, takes the slice through global placement,
runs the early sign-off on both levels, proves the placed slice netlist equal
to the RTL, and holds the placed slice to the floorplan and scan targets. It
takes about 20 minutes on 15 cores.

Other targets (`make help` lists them all):

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | synthesis of each level into `build/synth/` |
| `make place-slice`, `make place-top` | floorplan and placement of each level into `build/flow/` |
| `make abstract-slice` | the slice's abstract LEF and timing views for the top |
| `make check-floorplan-slice` | floorplan, pin, memory and scan checks of the placed slice |
| `make equiv-slice NETLIST=...` | equivalence of a slice netlist with the RTL |
| `make early-slice`, `make early-top` | early sign-off of each level's constraints |

`build/` holds every generated file and is never committed.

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
