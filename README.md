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

The picture is the assembled GDS of release 1.1 (runs/release-1.1.rst,
commit 33d65a4), which release 1.1.1 keeps, M1 to M7, with the eight slices drawn
in full (RX in the west column, TX mirrored in the east, clients 0 to 3 from
south to north) and the tap stations along the south edge.

## Releases

Release 1.0 is commit 3b2aa0d, signed off on both levels: `make signoff`
built them from a clean checkout, and `signoff run --release` said SIGNOFF
PASS on the slice (29 checks) and on the top (30 checks). Its record is
runs/release-1.0.rst. It still builds from its commit, and from the head,
whose `rtl/` holds its sources (`make check-base` checks the layouts'
digests).

Release 1.1 makes one change that chip integration asked for: a client that
software takes out of service (`CTRL.ENABLE` = 0) reads clear, so its three
alarm bits read 0 at `alarm_<dir><n>` and in `ALARMS` and set no
`ALARM_STICKY` bit (interface specification, section Alarms). It is made as
an ECO on the routed release 1.0 layouts (runs/eco-1.rst), and the change
stands in `eco/` (section ECO releases below): three AO21 gates beside the
slice's alarm flops, two gates that drove nothing removed, 16 nets routed
again, no cell moved, and the top kept byte for byte. The integration notes
(section Changes in release 1.1) say which hand-off views changed.

Release 1.1 is commit 33d65a4. It is not signed off by the sign-off
command: `make signoff` on a clean checkout of that commit gave SIGNOFF OPEN
on both levels, with nothing open but one tool row and the row that follows
from it (runs/release-1.1.rst):

- the slice's `equiv` (a tool row in `signoff/pending`): the command's
  prover leaves 26 CRC-32 registers undecided between the ECO'd netlist,
  which is release 1.0's synthesis with the three new gates, and the
  synthesis of the ECO's sources, which rebuilt those parity trees.
  `make check-equiv-final ECO=eco-1`, the flow's own equivalence checker,
  proves the final slice netlist equal to the patched RTL and stands in for
  it;
- the top's `levels`, which needs the slice's whole run to say PASS.

Every other check of both levels passed in that run, the change's own
targets among them (plan, section Release 1.1 as an ECO), and so did flat
timing in both modes at SS and FF, the tap and alarm latency check and every
own check. The release was run without `--release`, which refuses open rows.
The ECO's layouts are those of the candidate build of runs/signoff-1.1.rst
(commit f0ad165): the same slice DEF digest and the same GDS content.

Release 1.1.1 is commit 1f911a3, signed off on both levels: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit said SIGNOFF
PASS on the slice (30 checks) and on the top (30 checks), closed flat
timing in both modes at SS and FF and passed every own check
(runs/release-1.1.1.rst). It has release 1.1's layouts and hand-off views,
byte for byte or by content (integration notes, section Changes in release
1.1.1), and changes only the netlist that the sign-off command proves the
ECO slice against. Release 1.1's configuration compared the routed slice
with a fresh synthesis of the patched sources, which the layout was never
built from. Release 1.1.1 names the ECO's netlist of record instead:
release 1.0's synthesized slice, which the routed slice was built from,
with the same patch that the ECO stage applies to the layout (plan, section
Release 1.1 as an ECO). Against release 1.1:

- sign-off's `equiv` proves the final slice netlist equal to the netlist of
  record, and `rtl` compares the final netlist with the patched RTL, so
  `signoff/pending` is empty. `rtl` says that it is not a full proof: 44 of
  its 37,495 compare points, bits of the CRC-32 register `data_part_q`,
  rest on 20,000 random cycles; `make check-equiv-final ECO=eco-1`, the
  flow's own equivalence proof, decides them (section Targets and results,
  row on netlists equal to the RTL);
- the slice's synthesized cell count is that of the netlist of record,
  49,174: release 1.0's 49,171, the three new gates and two routed
  inverters that they read, less the two gates removed;
- the top takes each slice's power from the slice's passing run, as in
  release 1.0, and no figure is typed in its configuration.

## Targets and results

Figures come from the release run of release 1.1.1 (runs/release-1.1.1.rst,
commit 1f911a3), which one `make signoff` built and ran from a clean
checkout: "release 1.1.1, slice" and "release 1.1.1, top" are its two
sign-off runs, and "flat" its flat timing. The top alone is timed with the slices'
Liberty views, which leave out the paths inside a slice; flat timing reads
both levels whole. The memories have a typical-only model, so every timing
figure that touches them is an estimate. The top's power and IR drop count
each slice with the power of its own run, so they are estimates as well.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS with 5% OCV, slice | 1.125 GHz (889 ps) | setup +10.0 ps | release 1.1.1, slice |
| hold at FF, slice | no violation | +5.0 ps | release 1.1.1, slice |
| core and fabric clocks at SS, top | 1.125 GHz, 400 MHz | setup +83.8 ps | release 1.1.1, top |
| hold at FF, top | no violation | +6.3 ps | release 1.1.1, top |
| scan shift | 100 MHz | passes in both runs; flat hold +6.1 ps at FF | release 1.1.1, both; flat |
| flat timing across both levels | closes in both modes at SS and FF | setup +29.5 ps at SS, hold +6.1 ps at FF in both modes; edges of a row 4 slice +173.7 ps setup, +10.1 ps hold | flat |
| tap hop budgets | top 220 ps, lower slice 140 ps, channel 10 ps; tap_in 60 to 670 ps | top 215.0 ps, slice 124.9 ps, channel 8.8 ps; every lane pin within its slice's port budgets at SS and FF | flat |
| slice clock offset | within 5% of the period (44 ps) | at most 29.7 ps at SS (row 3) and 37.6 ps at FF (row 4) | flat |
| setup uncertainty, hold uncertainty | 27 ps core, 75 ps fabric; 8 ps | in the constraints and every run | |
| tap, tick, AHB and alarm budgets | 320, 480, 1,100 and 355 ps | judged by sign-off's slack check at the top | release 1.1.1, top |
| slice utilization | 46% | 45.2% | release 1.1.1, slice |
| die area | at most 23,680 um2 a slice, 230,240 um2 the die | 23,679 um2 (144.72 x 163.62 um), 230,239 um2 (301.32 x 764.10 um) | release 1.1.1, both |
| channels between slices | at most 12 um | 11.88 um centre, 9.18 um between rows | floorplan check |
| routing layers | M1 to M6 slice, M1 to M7 top, M8 and M9 power | as specified; routing, DRC and LVS pass at both levels | release 1.1.1, both |
| SLVT cells | at most 35% | 6.7% slice, 6.0% top | floorplan checks |
| static IR drop | 3% per rail (2% slice, 1% top) | slice 1.61% on both rails (11.3 mV); top 0.90% on VDD (6.28 mV) and 0.63% on VSS (4.44 mV); slice plus top at the worst slice 2.51% on VDD and 2.24% on VSS | release 1.1.1, both |
| power | estimate | slice 81.3 mW, 61.2 mW of it in its six memories; die 664.9 mW with each slice at its own run's figure | release 1.1.1, both |
| line and branch coverage | at least 90% | slice 99.29% and 98.10%; top 99.38% and 98.38% | release 1.1.1, both |
| mutants caught | 85% (70% in control) | slice 28 of 30 (19 of 20); top 26 of 30 (19 of 20) | release 1.1.1, both |
| slice throughput | at least 148 Gb/s | 148.55 Gb/s, slowest slice | bench `test=workload` |
| tap latency | exactly 3 cycles, all slices | 3 cycles at all eight slices | tap latency check |
| alarm latency | at most 3 cycles | 2 cycles | tap latency check |
| cells | 26,000 a slice, 10,000 top (estimates) | 49,174 a slice (the netlist of record: release 1.0's 49,171 with the ECO's patch) and 9,408 top, synthesized | release 1.1.1, both |
| hold buffers | aim: under 1,500 a slice, 2,000 top | 173 a slice; 2,226 top, over the aim | hold-report of the release 1.1.1 build |
| memories | 64 | 48 (two counter banks a slice) | synth-1 |
| netlists equal to the RTL | proved | sign-off's `rtl` passes at both levels and `equiv` proves each final netlist equal to its synthesized one (the slice's netlist of record); the slice's `rtl` leaves 44 of 37,495 compare points, the CRC-32 register `data_part_q`, to 20,000 random cycles, and `make check-equiv-final` proves them in full, from reset with `scan_en` and `scan_mode` at 0; neither proves states that reset does not reach or the scan modes; placed slice in `make ci` | release 1.1.1, both; check-equiv-final |

The slice is about twice the planned size, so the die is 301.32 x 764.10 um
rather than 240 x 610 um (plan, section Floorplan). The pictures are the
routed slice and the routed top of release 1.1, which release 1.1.1 keeps,
made by `make images ECO=eco-1`; on the build of the release 1.1 run they
gave the same pixels as the committed files, which were first drawn from the
candidate build of runs/signoff-1.1.rst (commit f0ad165) with the same
layouts.

![Routed slice](doc/images/pmon_slice.png) ![Routed top](doc/images/pmon_top.png)

## Open items and known weaknesses

- The ECO's patch (`flow/eco_patch.py`) names each net that a new gate
  reads by all the routed nets with the same random-pattern signature, and
  such signatures are no proof: in release 1.1's patch the list for the
  inverted reset term also holds a net that differs from it only when bits 4
  to 9 of the interval's guard count, and more, are all one at once. The ECO stage
  connected the right nets, which sign-off's `rtl` and `make
  check-equiv-final` prove, and the netlist of record takes the nets that
  the layout connected. A later ECO whose stage picked a wrong copy would be
  caught by those proofs, not by the patch script (plan, section Release
  1.1 as an ECO).

- The top misses its aim of 2,000 hold buffers with 2,226 on the release
  layout. 1,697 of them pad the tap inputs to the edge registers, whose hold
  counts from the early clock of the top's reference register while they
  capture on their own late clock, so the class grows with the depth of the
  top's tree (hold-1).
- The top's layout flow holds the 220 ps share and the 60 ps earliest tap_in
  arrival on the row 1 lanes itself, in place of the slice views' checks
  there, with a few ps of margin. On the release layout that flow-only check
  reads -3.3 ps of hold, while flat timing, which judges the budgets, finds
  no lane pin early for its slice's budget and the top's share at 215.0 ps.
  The launch registers still stand up to about 130 um from their lanes
  (share-1).
- Row 4 of the slices lands on time only when the top's clock tree comes out
  deep enough: at 37.6 ps after the top's registers at FF on the release
  layout, and 71.5 ps on an earlier build (flat-11). The plan, section
  Clocking, gives why such an offset is accepted.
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
  power-up; the specification asks the bus to drive `ahb_hready` high
  during reset, and the four-state check (`make check-xprop`) shows no
  control output of the slave unknown after reset when it does.
- The slice's mutant draw catches 28 of 30 and 19 of 20 in control
  (runs/mutants-1.rst). Of its survivors, the alignment's restart flush is
  equivalent at every port (argument there, with the deskew lemmas proved),
  bit 4 of counter 15's pending update needs 16 frames between two grants of
  that counter, a wait of 75 cycles or more against at most 14 in the bench's
  runs, which no run builds and no proof rules out, and interval bit 14 lies
  16,384 intervals away. The top's draw leaves a pending update's wait flag, a BER
  window count, the interval number's bit 15 (65,536 ticks away), a memory
  write clock inverted, which a simulation without delays cannot see, and a
  counter's active flag under an inverted frame-parser reset. Mutant 27 of
  the slice's draw (a slot 0 spacing record) is caught only through the
  timing of a spacing fault in the workload run.
- The bench's eleven runs took 24.1 s of simulation in the slice's whole
  run of release 1.1.1 (22.9 s in the top's), against the 40 s of the
  design description. At release 1.0 ten runs took 44 s, and under the full
  load of CI the slice's bench check has read up to 44.5 s and the top's
  38.9 s, so the 40 s holds only on a machine that is not fully loaded.
- The round-half rule relies on at most one tick in a skew window, which the
  512-cycle drain guard gives. The review runs use fixed reset phases and
  delays (design review, C1 to C4), not random ones.
- Flat timing covers both modes at SS and FF; the TT corner and crosstalk
  are not run, and the three corners' SPEF are one extraction.
- The DRC deck runs on a drawn sample of each level's windows (51 of the slice's 255 windows and 478 of the top's 2,387),
  as sign-off draws them; the other windows were not checked.

## Building and testing

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the sign-off checks of the sources (`lock`, `design`, `bench`,
`coverage`, `mutants`) on both levels of the current release, release 1.1.1,
through its configurations in `signoff/eco-1`, so on the ECO's patched copy
of the sources; the unit benches, the tap latency check and the directed
review runs on that copy; and on the frozen design in `rtl/` it synthesizes
both levels, takes the slice through placement with the placement, floorplan
and scan checks, runs the early sign-off on both levels, and proves the
placed slice netlist equal to the RTL. It takes about 20 minutes on 15
cores.

The sign-off of the current release:

    make signoff

It builds the release 1.0 layouts from `rtl/` (stages whose inputs have not
changed are kept), applies the release 1.1 ECO to them, writes the slice's
netlist of record and the hand-off views, runs `signoff run` on the slice
and then on the top with the configurations of `signoff/eco-1`, and then
the project's own checks on the routed layouts: those of the current
release (its layouts against the digests of release 1.1's record, the kept
top, the netlist of record's test, the final slice netlist against the
patched RTL, flat timing, scan, unknown values, latency, review runs and
floorplan) and those of the release 1.0 layouts it starts from (`make
check-base`). From a clean checkout, on 15 cores, the layouts of both
releases and the hand-off views took 7 minutes in the release run of
release 1.1.1, the slice's whole sign-off run 20, the top's 59 and the own
checks 7. `SIGNOFF_LEVELS=pmon_top` runs one level.

### ECO releases

Release 1.0 is the frozen design: `rtl/`, `model/`, `tb/` and `tests/` hold
its sources and the tests that it passes, and make builds its layouts in
`build/flow` from them with the release's own scripts and thread counts,
which give its DEF digests (`make check-base`). A later release is an ECO on
those routed layouts. Its change stands in `eco/` under the change request's
name, as a patch of the RTL and a patch of the model, bench and review runs.
With `ECO=eco-1`, any target works on release 1.1 and 1.1.1, which share the
ECO and its layouts: make applies the patches
to a copy of the sources in `build/eco-1/src`, synthesizes that copy, runs
the ECO stage (`flow/func_eco.tcl`) on the routed release 1.0 slice, writes
the slice's netlist of record (`flow/eco_netlist.py`: release 1.0's
synthesis with the same patch), keeps the routed top and times it on the
new slice views (`flow/top_relink.tcl`), and writes everything under
`build/eco-1`. `make signoff`, `make record` and
`make ci` judge the current release, which the Makefile names
(`RELEASE_ECO`). Nothing outside the checkout is needed.

A release is made in this order, because the top's `levels` check reads the
slice's whole run, the top counts each slice with the power of that run, and
sign-off refuses `--record` and `--release` together:

1. `make record` runs the slice's whole sign-off with `--record` into
   `build/signoff/eco-1/pmon_slice`, whose report the top reads for the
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
| `make ... ECO=eco-1` | the same target on releases 1.1 and 1.1.1: the ECO's patched sources, netlists and layouts under `build/eco-1/` |
| `make release-top ECO=eco-1`, `make func-eco-slice ECO=eco-1` | the routed release 1.0 layouts that the ECO starts from; the ECO stage on the slice |
| `make eco-netlist-slice ECO=eco-1`, `make eco-netlist-test ECO=eco-1` | the slice's netlist of record; its script failing on an ECO stage log that removes other cells |
| `make check-eco-layouts ECO=eco-1`, `make check-top-kept ECO=eco-1`, `make check-base` | release 1.1's layouts against the digests of its record; its top against release 1.0's; the release 1.0 layouts against theirs |
| `make check-equiv-final ECO=eco-1` | the flow's own proof of the routed release 1.1 slice against the patched RTL |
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
| `rtl/` | SystemVerilog of release 1.0, the frozen design: `common/` wrappers and package, `slice/`, `top/` |
| `eco/` | the change of release 1.1 (change request disabled-client-alarms): its RTL patch and its model, bench and review patch |
| `macros/` | simulation models of the two-port register files |
| `model/`, `tb/` | reference model and the top-level testbench |
| `tests/` | unit benches, the tap latency check, models and test inputs |
| `constraints/` | SDC of each level, by mode and interface |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations (release 1.0's, and the ECO's in `eco-1/`, release 1.1.1's since it names the netlist of record), locked limits and the pending list |
| `designs/` | design descriptions for sign-off, generated by `make designs` (and `make designs ECO=eco-1` for `designs/eco-1/`) |
| `runs/` | the run table and a record of each run that decided something |
