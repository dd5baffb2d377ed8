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

![Assembled block](doc/images/pmon_assembled.png)

The picture is the assembled GDS of release 1.2, whose layouts release
1.2.1 rebuilt with the same DEF digests (runs/release-1.2.1.rst, commit
793519a), M1 to M7, with the eight slices drawn in full (RX in the west
column, TX mirrored in the east, clients 0 to 3 from south to north) and the
tap stations along the south edge.

## Releases

Release 1.2.1 is commit 793519a, signed off on both levels: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit said SIGNOFF
PASS on the slice (29 checks) and on the top (30 checks), closed flat
timing in both modes at SS and FF and passed every own check
(runs/release-1.2.1.rst). It changes only the testbench. The workload run
now takes the slice throughput from each slice's own `BLOCKS` count over an
interval of exactly 2,560 cycles between two ticks in running traffic, and
fails on any block that a slice does not decode there. Up to release 1.2
the run counted the chunks that the testbench sent, so its figure could not
fail (runs/throughput-1.rst). The RTL and the layouts are those of release
1.2.

Earlier releases build from their own commits:

- Release 1.0, commit 3b2aa0d, signed off on both levels
  (runs/release-1.0.rst).
- Release 1.1, commit 33d65a4: a client that software takes out of
  service (`CTRL.ENABLE` = 0) reads clear, made as an ECO on the routed
  release 1.0 layouts (runs/eco-1.rst). Sign-off said SIGNOFF OPEN on both
  levels, with one tool row for the slice's `equiv` and the top's `levels`
  that followed from it (runs/release-1.1.rst).
- Release 1.1.1, commit 1f911a3: release 1.1's layouts and views, signed
  off on both levels against the ECO's netlist of record
  (runs/release-1.1.1.rst).
- Release 1.2, commit 28627b8, signed off on both levels
  (runs/release-1.2.rst). It mends the deskew's start. The lanes could
  start on markers of different marker periods, and with a short
  `AM_SPACING` the deskew then stayed aligned with one lane a period out of
  step, so that every count after it was wrong (runs/deskew-1.rst). The
  start state now returns to wait once the first lane to start has
  delivered half a marker period of blocks while a lane has not started.
  The interface specification, section Deskew, gives the rule, the skew
  that it tolerates (under half a marker period, so that an `AM_SPACING` of
  36 or more at 100G and 66 or more at 40G covers 180 ns with a block
  period to spare) and the time to align. The rule adds 23 registers to the
  slice, so both levels were laid out again from `rtl/`, which holds
  release 1.1's sources with this change. The integration notes, section
  Changes in release 1.2, say what changed for the chip.

The ECO of releases 1.1 and 1.1.1 is no longer part of the build. Its
patches and scripts stay in the tree (`eco/`, `flow/eco_patch.py`,
`flow/eco_netlist.py`, `flow/func_eco.tcl`, `flow/top_relink.tcl`,
`scripts/eco_sources.sh`, `signoff/eco-1/`, `designs/eco-1/` and the
digests in `flow/release/`), and they run at commit 1f911a3, where `make
signoff` signs off release 1.1.1 and `make TARGET ECO=eco-1` runs any step
of the ECO (plan, section Release 1.1 as an ECO). The patch script names
each net that a new gate reads by its random-pattern signature, which is no
proof, and that section says how the ECO's proofs covered it.

## Targets and results

Figures come from the release run of release 1.2.1 (runs/release-1.2.1.rst,
commit 793519a), which one `make signoff` built and ran from a clean
checkout: "release 1.2.1, slice" and "release 1.2.1, top" are its two
sign-off runs, and "flat" its flat timing. Its layouts are those of release
1.2, rebuilt with the same DEF digests. The top alone is timed with the slices'
Liberty views, which leave out the paths inside a slice; flat timing reads
both levels whole. The memories have a typical-only model, so every timing
figure that touches them is an estimate. The top's power and IR drop count
each slice with the power of its own run, so they are estimates as well.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS with 5% OCV, slice | 1.125 GHz (889 ps) | setup +13.9 ps | release 1.2.1, slice |
| hold at FF, slice | no violation | +5.0 ps | release 1.2.1, slice |
| core and fabric clocks at SS, top | 1.125 GHz, 400 MHz | setup +53.7 ps | release 1.2.1, top |
| hold at FF, top | no violation | +6.1 ps | release 1.2.1, top |
| scan shift | 100 MHz | passes in both runs; flat hold +6.1 ps at FF | release 1.2.1, both; flat |
| flat timing across both levels | closes in both modes at SS and FF | setup +13.6 ps at SS, hold +6.1 ps at FF in both modes; edges of a row 4 slice +95.6 ps setup, +10.4 ps hold | flat |
| tap hop budgets | top 220 ps, lower slice 140 ps, channel 10 ps; tap_in 60 to 670 ps | top 214.0 ps, slice 113.0 ps, channel 6.8 ps; every lane pin within its slice's port budgets at SS and FF | flat |
| slice clock offset | aim: within 5% of the period (44 ps) | rows 1 to 3 within 28.3 ps; row 4 at +40.3 ps at SS and +59.9 ps at FF, over the aim | flat |
| setup uncertainty, hold uncertainty | 27 ps core, 75 ps fabric; 8 ps | in the constraints and every run | |
| tap, tick, AHB and alarm budgets | 320, 480, 1,100 and 355 ps | judged by sign-off's slack check at the top | release 1.2.1, top |
| slice utilization | 46% | 45.3% | release 1.2.1, slice |
| die area | at most 23,680 um2 a slice, 230,240 um2 the die | 23,679 um2 (144.72 x 163.62 um), 230,239 um2 (301.32 x 764.10 um) | release 1.2.1, both |
| channels between slices | at most 12 um | 11.88 um centre, 9.18 um between rows | floorplan check |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | as specified; routing, DRC and LVS pass at both levels | release 1.2.1, both |
| SLVT cells | at most 35% | 5.4% slice, 8.5% top | floorplan checks |
| static IR drop | 3% per rail (2% slice, 1% top) | slice 1.61% on both rails (11.3 mV); top 0.90% on VDD (6.31 mV) and 0.64% on VSS (4.46 mV); slice plus top at the worst slice 2.51% on VDD and 2.25% on VSS | release 1.2.1, both |
| power | estimate | slice 81.8 mW, 61.2 mW of it in its six memories; die 669.0 mW with each slice at its own run's figure | release 1.2.1, both |
| line and branch coverage | at least 90% | slice 99.30% and 98.14%; top 99.38% and 98.41% | release 1.2.1, both |
| mutants caught | 85% (70% in control) | slice 28 of 30 (19 of 20); top 26 of 30 (19 of 20) | release 1.2.1, both |
| slice throughput | at least 148 Gb/s | 148.48 Gb/s on every slice (4,960 blocks in `BLOCKS` and 160 markers in 2,560 cycles), the tap's ceiling of two 66-bit chunks a cycle at the bench's 0.889 ns clock (148.50 Gb/s at 1.125 GHz) | release 1.2.1, both (bench `test=workload`) |
| tap latency | exactly 3 cycles, all slices | 3 cycles at all eight slices | tap latency check |
| alarm latency | at most 3 cycles | 2 cycles | tap latency check |
| cells | 26,000 a slice, 10,000 top (estimates) | 49,841 a slice and 9,413 top, synthesized | release 1.2.1, both |
| hold buffers | aim: under 1,500 a slice, 2,000 top | 49 a slice; 2,191 top, over the aim | hold-report of the release 1.2.1 build |
| memories | 64 | 48 (two counter banks a slice) | synth-1 |
| netlists equal to the RTL | proved | sign-off's `rtl` passes at both levels and `equiv` proves each final netlist equal to its synthesized one; the slice's `rtl` leaves 43 of 37,564 compare points, the CRC-32 register `data_part_q`, to 20,000 random cycles, and `make check-equiv-final` proves them in full, from reset with `scan_en` and `scan_mode` at 0; neither proves states that reset does not reach or the scan modes; placed slice in `make ci` | release 1.2.1, both; check-equiv-final |

The slice is about twice the planned size, so the die is 301.32 x 764.10 um
rather than 240 x 610 um (plan, section Floorplan). The pictures are the
routed slice and the routed top of release 1.2, made by `make images` from
the layouts of its record build, which the release runs of releases 1.2
and 1.2.1 rebuilt with the same DEF digests.

![Routed slice](doc/images/pmon_slice.png) ![Routed top](doc/images/pmon_top.png)

## Open items and known weaknesses

- The deskew holds the lanes on markers of one period only while the skew,
  with about 10 cycles of bunched chunks, stays under half a marker period
  (interface specification, section Deskew). At the default `AM_SPACING`
  the buffers bind first; below 36 at 100G or 66 at 40G a skew inside 180 ns
  can keep the deskew from aligning or align it a period apart, and no
  register records its returns from start to wait. The unit bench runs the
  bound at spacing 16 without bunching; no run sweeps it with bunched
  chunks, and none runs an odd `AM_SPACING` (design review, D4 and D5).
  A write of `AM_SPACING` while the client is enabled is not defined.
- Row 4 of the slices lands on time only when the top's clock tree comes out
  deep enough. On the release layout its registers stand 59.9 ps after the
  top's at FF, over the plan's aim of 44 ps, where release 1.1 had 37.6 ps
  (runs/deskew-1.rst). Flat timing meets every path across its edges (setup
  +95.6 ps at SS, hold +10.4 ps at FF), and the plan, section Clocking, gives
  why such an offset is accepted.
- The top misses its aim of 2,000 hold buffers with 2,191 on the release
  layout. 1,603 of them pad the tap inputs to the edge registers, whose hold
  counts from the early clock of the top's reference register while they
  capture on their own late clock, so the class grows with the depth of the
  top's tree (hold-1).
- The top's layout flow holds the 220 ps share and the 60 ps earliest tap_in
  arrival on the row 1 lanes itself, in place of the slice views' checks
  there, with a few ps of margin. On the release layout that flow-only check
  reads -0.9 ps of hold, while flat timing, which judges the budgets, finds
  no lane pin early for its slice's budget and the top's share at 214.0 ps.
  The launch registers still stand up to about 130 um from their lanes
  (share-1).
- The top's IR drop is judged with sign-off taking each slice's current in
  at the middle of its supply pins, once on each M7 strap; the grid places
  its M8 straps against that line (ir-1). A drop analysis that spreads the
  current along the straps reads far less, but was run only to compare grid
  variants.
- The top's power and IR drop count each slice with the power of the
  slice's own whole run, and the memories' power is the specification's
  4 mW a memory, so both are estimates.
- The memories have a typical-only timing model, so every figure that rests
  on them is an estimate.
- The AHB slave's data phase flag has no reset, so that a transfer offered
  in the first cycles after a fabric reset is kept (review case C2). A bus
  whose ready comes only from this slave could hold the flag set from
  power-up. The specification asks the bus to drive `ahb_hready` high for a
  cycle of the fabric reset at power-up and after scan shift, and the
  four-state check (`make check-xprop`) shows no control output of the
  slave unknown after reset when it does. A bus that drives it high in a
  later fabric reset drops a transfer held across that reset.
- `TOP_STATUS` bit 1, a slice access in flight on the fabric side, always
  reads 0 over the AHB, since the slave serves one transfer at a time
  (interface specification, section Top registers and AHB).
- The slice's mutant draw catches 28 of 30 and 19 of 20 in control, with
  the same survivors as release 1.1 (runs/mutants-1.rst). Of them, the
  alignment's restart flush is equivalent at every port (argument there,
  with the deskew lemmas proved), bit 4 of counter 15's pending update
  needs 16 frames between two grants of that counter, a wait of 75 cycles
  or more against at most 14 in the bench's runs, which no run builds and
  no proof rules out, and interval bit 14 lies 16,384 intervals away.
  The top's draw leaves a pending update's wait flag, a BER window count,
  the interval number's bit 15 (65,536 ticks away), a memory write clock
  inverted, which a simulation without delays cannot see, and a counter's
  active flag under an inverted frame-parser reset, as in release 1.1. The
  slice's draw holds one mutant of the deskew's start rule (its threshold
  compare stuck at 1), which the registers run catches, and the top's
  draw one (the rule disabled in slice rx3), which bench run
  `deskew_period` catches since it draws its case on all eight slices
  (runs/deskew-1.rst).
- The bench's twelve runs took 32.2 s of simulation in the slice's whole
  run of release 1.2.1 (30.8 s in the top's), against the 40 s of the
  design description. The throughput interval added about 5,000 cycles to
  the workload run. The bench check of CI on the release commit read 30.0 s
  and 30.7 s. Under the full load of CI the shorter bench of release 1.2
  once read 44.5 s, so the 40 s holds only on a machine that is not fully
  loaded. Twelve runs is also the most that the sign-off's bench check
  takes, so a further test must join an existing run.
- The throughput figure shows that a slice keeps up with a full tap and no
  more, because the tap offers at most two chunks a cycle: with every block
  counted, it equals that ceiling. No counter counts alignment markers, so
  the 160 markers of the interval are added from the marker spacing, and
  only marker lock and alignment after the interval show that they were
  taken (runs/throughput-1.rst).
- The round-half rule relies on at most one tick in a skew window, which the
  512-cycle drain guard gives. The review runs use fixed reset phases and
  delays (design review, C1 to C4), not random ones.
- Flat timing covers both modes at SS and FF; the TT corner and crosstalk
  are not run, and the three corners' SPEF are one extraction.
- The DRC deck runs on a drawn sample of each level's windows (51 of the
  slice's 255 windows and 478 of the top's 2,387), as sign-off
  draws them; the other windows were not checked.
- Neither level carries spare cells, so a change like release 1.1's needs
  new cells on the base layers (integration notes, section Spare cells for
  the next layout).

## Building and testing

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off checks of the sources (`lock`, `design`, `bench`,
`coverage`, `mutants`) on both levels; the unit benches, the tap latency
check and the directed review runs; and it synthesizes both levels, takes
the slice through placement with the placement, floorplan and scan checks,
runs the early sign-off on both levels, and proves the placed slice netlist
equal to the RTL. It takes about 20 minutes on 15 cores.

The sign-off of both levels:

    make signoff

It synthesizes and lays out both levels from `rtl/` (stages whose inputs
have not changed are kept), writes the hand-off views, runs `signoff run` on
the slice and then on the top with the configurations in `signoff/`, and
then the project's own checks on the routed layouts: the final slice
netlist against the RTL, flat timing, scan, unknown values, latency, unit
and review runs and the floorplan checks, each with its test. From a clean
checkout, on 15 cores, synthesis, both layouts and the hand-off views took 6 minutes in the release run of release 1.2.1, the slice's whole sign-off run 24, the top's 64 and the own checks 7. `SIGNOFF_LEVELS=pmon_top` runs one level.

### Releases

A release is made in this order, because the top's `levels` check reads the
slice's whole run, the top counts each slice with the power of that run, and
sign-off refuses `--record` and `--release` together:

1. `make record` runs the slice's whole sign-off with `--record` into
   `build/signoff/pmon_slice`, whose report the top reads for the
   slice's verdict and power, then runs the top's record runs (every check
   that gives a recorded figure, DRC aside), and writes both levels'
   figures to `runs/signoff.csv`.
2. Commit `runs/signoff.csv`. That commit is the release.
3. On a clean checkout of it, `make signoff` builds everything, runs the
   slice's whole run and then the top's, and the own checks. Its logs and
   reports are the release record. With nothing open, add
   `SIGNOFF_FLAGS=--release`; it refuses any open row.

Keep the slice's configuration name (`pmon_slice`), which the top's `levels`
check looks for.

Other targets (`make help` lists them all):

| Target | What it does |
|---|---|
| `make check-equiv-final` | the flow's own proof of the routed slice netlist against the RTL |
| `make check-latency` | tap and alarm latency of the top RTL |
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
| `rtl/` | SystemVerilog of releases 1.2 and 1.2.1: `common/` wrappers and package, `slice/`, `top/` |
| `eco/` | the change of releases 1.1 and 1.1.1 as patches on release 1.0 (change request disabled-client-alarms), which run at commit 1f911a3 |
| `macros/` | simulation models of the two-port register files |
| `model/`, `tb/` | reference model and the top-level testbench |
| `tests/` | unit benches, the tap latency check, models and test inputs |
| `constraints/` | SDC of each level, by mode and interface |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level; the release 1.1 ECO's scripts and the release digests, which run at commit 1f911a3 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both levels, locked limits and the pending list; `eco-1/` holds those of releases 1.1 and 1.1.1 |
| `designs/` | design descriptions for sign-off, generated by `make designs`; `eco-1/` holds those of releases 1.1 and 1.1.1, generated at their commits |
| `runs/` | the run table and a record of each run that decided something |
