signoff-slice-2: whole sign-off run of the slice from make signoff
===================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` was run in a
clean clone of commit f33b2a8, with an empty build folder. It synthesized
and laid out both levels, wrote the hand-off views and ran the sign-off
command on the slice, on 12 threads, in 31 minutes. The slice's layout
carries the budgets of budget-1, the memory input buffers of slice-route-4
and the planned outline. Its final DEF is byte for byte the one that the
separate stage targets had built in another work tree.

26 checks pass, 2 stay open on the pending list, and 5 do not apply::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  crossings    3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row pmon_slice:record: remove the row
  figures: bench_slice_gbps=148.55 synth_cells=49171 die_area_um2=23679 core_area_um2=23523
           cell_area_um2=9054.4 period_ns=0.889 setup_slack_ns=0.016796 hold_slack_ns=0.009857

The other passes are lock, size, structure, design, grid, equiv, placement,
bench, parasitics, corners, macros, rtl, exceptions, constrained, sdc and
goals. The record check failed only because the run wrote the figures
(``--record``) while the pending list still held a row for them; the row is
removed and ``runs/signoff.csv`` is committed. Power and IR stop on the
locked power of a 64x64 memory that this slice does not contain, as in
signoff-slice-1.

=============================== ================= =================
figure                          signoff-slice-1   signoff-slice-2
=============================== ================= =================
setup at SS                     20.1 ps           16.8 ps
hold at FF                      8.1 ps            9.9 ps
line and branch coverage        98.84%, 97.38%    99.29%, 98.10%
mutants, all and control        27 of 30, 16/20   27 of 30, 16/20
synthesized cells               49,467            49,171
cell area                       9,134 um2         9,054 um2
utilization                     46.4%             46.1%
clock latency, skew at SS       258.9, 40.3 ps    259.5, 31.0 ps
DRC markers of stock rules      25,925            25,887
=============================== ================= =================

The worst setup path is a feedthrough lane (``ft_in[269]`` to
``ft_out[269]``, 16.8 ps), then the counter bank's read-modify-write from
the memory (``rdata_out[0]`` to ``write_sum[63]``, 20.7 ps). The bench's
ten runs took 41 s of simulation in all, one above the 40 s that the
design description allows for them; sign-off notes that this slows the
gate simulation and mutant runs, and passes them.
