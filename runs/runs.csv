name,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct
slice-place-1,2026-12-20,df3a624 (flow uncommitted),pmon_slice,detailed placement,-27.2,-9350.5,19.2,not run,not run,10710,44.0
slice-place-2,2026-12-20,df3a624 (flow uncommitted),pmon_slice,detailed placement,-36.9,-12278.3,19.2,not run,not run,10772,44.4
top-place-1,2026-12-20,df3a624 (flow uncommitted),pmon_top,detailed placement,-242.7,-4315.7,21.4,not run,not run,197920,83.0
synth-1-banks4,2026-12-20,d84fb47,pmon_slice,synthesis,-36.5,-1029.1,not run,not run,not run,9330,
synth-1-banks2,2026-12-20,f66678e,pmon_slice,synthesis,-201.8,-13109.8,not run,not run,not run,8785,
synth-1-fixed,2026-12-20,eae9a2c,pmon_slice,synthesis,1.0,not recorded,not run,not run,not run,8953,
synth-1-top,2026-12-20,eae9a2c,pmon_top,synthesis,11.0,not recorded,not run,not run,not run,1573,
slice-place-3,2026-12-20,eae9a2c (flow uncommitted),pmon_slice,detailed placement,3.4,0.0,19.2,not run,not run,10423,44.4
slice-place-4,2026-12-20,eae9a2c (flow uncommitted),pmon_slice,detailed placement,10.5,0.0,19.2,not run,not run,10444,44.4
top-place-2-zero-budget,2026-12-20,eae9a2c (flow uncommitted),pmon_top,detailed placement,48.0,0.0,21.7,not run,not run,not kept,not kept
top-place-2,2026-12-20,eae9a2c (flow uncommitted),pmon_top,detailed placement,-8.6,-8.6,19.5,not run,not run,not kept,not kept
slice-place-5,2026-12-20,eae9a2c (flow uncommitted),pmon_slice,detailed placement,11.0,0.0,19.2,not run,not run,10450,44.5
top-place-3,2026-12-20,f81107a (flow uncommitted),pmon_top,detailed placement,23.9,0.0,9.4,not run,not run,191918,83.4
place-6-slice,2026-12-20,35fd107 (slice scan_out budget uncommitted),pmon_slice,detailed placement,10.5,0.0,19.1,not run,not run,10445,44
place-6-top,2026-12-20,35fd107 (slice scan_out budget uncommitted),pmon_top,detailed placement,107.7,0.0,9.4,not run,not run,191919,83
slice-cts-1,2026-12-20,e69ebb6 (flow uncommitted),pmon_slice,clock tree,-29.5,-10551.4,10.0,not run,not run,not kept,46
slice-cts-2,2026-12-20,e69ebb6 (flow uncommitted),pmon_slice,global route,-27.6,-6334.6,10.8,0,not run,10924,46.5
slice-route-1,2026-12-20,e69ebb6 (flow uncommitted),pmon_slice,detailed route,-31.0,-7024.8,12.1,0,854,10969,47
slice-route-2,2026-12-20,e69ebb6 (flow uncommitted),pmon_slice,routed (sign-off slack),15.8,0.0,9.7,0,0,10968,46.7
slice-eco-1,2026-12-20,e69ebb6 (flow uncommitted),pmon_slice,routed ECO (sign-off slack),15.8,0.0,9.3,0,0,10968,46.7
slice-route-3,2026-12-20,e69ebb6 (flow uncommitted),pmon_slice,routed ECO (sign-off slack),20.1,0.0,8.1,0,0,10916,46
signoff-slice-1,2026-12-20,957fdf8,pmon_slice,whole sign-off run,20.1,0.0,8.1,0,0 (deck; 25925 markers in rules stock blocks break),9134,46.7
top-place-4,2026-12-20,957fdf8 (flow uncommitted),pmon_top,detailed placement,129.3,0.0,18.8,not run,not run,191920,83
top-cts-1-builder,2026-12-20,957fdf8 (flow uncommitted),pmon_top,clock tree,62.7,0.0,9.4,not run,not run,not kept,84
top-cts-1-trunk-ss,2026-12-20,957fdf8 (flow uncommitted),pmon_top,clock tree,26.0,0.0,7.7,not run,not run,192308,84
top-cts-1-trunk-ff,2026-12-20,957fdf8 (flow uncommitted),pmon_top,clock tree,33.3,0.0,7.7,not run,not run,192344,84
top-route-1,2026-12-20,957fdf8 (flow uncommitted),pmon_top,routed (sign-off slack),-42.4,-53.2,-3.9,0,0,192455,84
top-route-2,2026-12-20,957fdf8 (flow uncommitted),pmon_top,routed ECO (sign-off slack),15.6,0.0,11.1,0,0,192610,84
flat-1,2026-12-20,76117f1 (flat timing uncommitted),pmon_top,flat timing of both levels,17.6,0.0,9.4,not run,not run,192610,84
budget-1-slice,2026-12-20,1c52abd (budgets uncommitted),pmon_slice,routed (sign-off slack),11.4,0.0,9.9,not recorded,not run,10852,46
budget-1-top,2026-12-20,1c52abd (budgets uncommitted),pmon_top,routed ECO (sign-off slack),16.4,0.0,10.7,not recorded,not run,192102,83
flat-2,2026-12-20,1c52abd (budgets uncommitted),pmon_top,flat timing of both levels,0.0,0.0,9.4,not run,not run,192102,83
slice-route-4,2026-12-20,169ec5c (flow uncommitted),pmon_slice,routed (sign-off slack),7.2,0.0,10.0,not recorded,not run,10847,46
slice-route-4-top,2026-12-20,169ec5c (flow uncommitted),pmon_top,routed ECO (sign-off slack),11.8,0.0,11.8,not recorded,not run,not recorded,83
flat-4,2026-12-20,169ec5c (flat timing uncommitted),pmon_top,flat timing of both levels,3.9,0.0,10.3,not run,not run,not recorded,83
signoff-top-1,2026-12-20,3eddb38,pmon_top,whole sign-off run (stopped in drc),15.6,0.0,11.1,0,not finished,192610,84
signoff-slice-2,2026-12-20,f33b2a8,pmon_slice,whole sign-off run (make signoff),16.8,0.0,9.9,0,0 (deck; 25887 markers in rules stock blocks break),9054,46.1
flat-10,2026-12-20,1f46b96,pmon_top,flat timing of both levels,17.9,0.0,10.3,not run,not run,192743,84
signoff-top-2,2026-12-20,1f46b96,pmon_top,whole sign-off run (make signoff),38.3,0.0,10.9,0,0 (deck; 279360 markers in rules stock blocks break),3076,83.8
signoff-slice-3,2026-12-21,1f46b96,pmon_slice,whole sign-off run (OPEN),16.8,0.0,9.9,0,0 (deck),9054,46.1
hold-1,2026-12-21,b93d464 and 9ed6f30,both,hold buffers by class (make hold-report),not run,not run,not run,not run,not run,not run,not run
share-1,2026-12-21,b93d464,pmon_top,top's share of the tap hop (flat timing),29.5,0.0,6.3,not run,not run,not run,not run
flat-11,2026-12-21,b93d464,pmon_top,flat timing of both levels in func and scan_shift,29.5,0.0,6.3,not run,not run,not run,not run
flat-12,2026-12-21,9ed6f30,pmon_top,flat timing of the signed-off layouts in func and scan_shift,29.5,0.0,5.8,not run,not run,not run,not run
signoff-slice-4,2026-12-21,9ed6f30,pmon_slice,whole sign-off run (PASS),10.0,0.0,5.0,0,0,8844,45.2
signoff-top-3,2026-12-21,9ed6f30,pmon_top,whole sign-off run (IR open; stopped in DRC),63.9,0.0,5.9,0,not finished,not run,not run
ir-1,2026-12-21,d5697dd,pmon_top,sign-off slack and IR drop on the new grid (--only),32.4,0.0,6.2,not run,not run,not run,not run
flat-13,2026-12-21,579857e,pmon_top,flat timing of the release layouts in func and scan_shift,29.5,0.0,6.1,not run,not run,not run,not run
record-top-1,2026-12-21,579857e,pmon_top,sign-off figures of the release layout (--record --only),83.8,0.0,6.3,0,not run,2572,83.6
release-1.0-slice,2026-12-21,579857e,pmon_slice,release run (SIGNOFF PASS),10.0,0.0,5.0,0,0,8844,45.2
release-1.0-top,2026-12-21,3b2aa0d,pmon_top,release run (SIGNOFF PASS),83.8,0.0,6.3,0,0,2572,83.6
eco-1,2026-12-21,307a738,pmon_slice,functional ECO on the routed release 1.0 slice (--only),10.0,0.0,5.0,0,0,8844,45.2
mutants-1,2026-12-21,f0ad165,pmon_slice,mutant survivors (--only mutants),not run,not run,not run,not run,not run,not run,not run
signoff-1.1-slice,2026-12-21,f0ad165,pmon_slice,whole sign-off of the release 1.1 candidate (SIGNOFF OPEN: equiv),10.0,0.0,5.0,0,0,8844,45.2
signoff-1.1-top,2026-12-21,f0ad165,pmon_top,whole sign-off of the release 1.1 candidate (SIGNOFF OPEN: frozen and levels),83.8,0.0,6.3,0,0,2572,83.6
toolrows-1.1-slice,2026-12-21,f0ad165,pmon_slice,equiv run again (--only; SIGNOFF PARTIAL: equiv open),not run,not run,not run,not run,not run,not run,not run
toolrows-1.1-top,2026-12-21,f0ad165,pmon_top,frozen run again (--only; SIGNOFF PARTIAL: frozen open),not run,not run,not run,not run,not run,not run,not run
record-1.1-slice,2026-12-21,645e551 (documents uncommitted),pmon_slice,whole sign-off with --record (make record; SIGNOFF OPEN: equiv),10.0,0.0,5.0,0,0,8844,45.2
record-1.1-top,2026-12-21,645e551 (documents uncommitted),pmon_top,record runs (--only; SIGNOFF PARTIAL),83.8,0.0,6.3,not read,not run,2572,83.6
release-1.1-slice,2026-12-21,33d65a4,pmon_slice,release run of release 1.1 (make signoff; SIGNOFF OPEN: equiv),10.0,0.0,5.0,0,0,8844,45.2
release-1.1-top,2026-12-21,33d65a4,pmon_top,release run of release 1.1 (make signoff; SIGNOFF OPEN: levels),83.8,0.0,6.3,0,0,2572,83.6
release-1.1-flat,2026-12-21,33d65a4,pmon_top,flat timing of release 1.1 (make flat-timing; both modes at SS and FF),29.5,0.0,6.1,not run,not run,not run,not run
release-1.0-rebuild,2026-12-21,3b2aa0d,both,release 1.0 layouts rebuilt from their commit (DEF digests of the release),not run,not run,not run,not run,not run,not run,not run
record-netlist-1,2026-12-22,3c96d10 (netlist script uncommitted: nets taken by random signature),pmon_slice,equiv and rtl against a first netlist of record (--only; equiv FAIL: alarm_out[0] to [2] differ),not run,not run,not run,not run,not run,not run,not run
record-netlist-2,2026-12-22,d56a660 (run on the same files before the commit),pmon_slice,equiv and rtl against the netlist of record (--only; SIGNOFF PARTIAL: equiv and rtl pass),not run,not run,not run,not run,not run,not run,not run
record-1.1.1-slice,2026-12-22,f8c2050,pmon_slice,whole sign-off with --record (make record; SIGNOFF PASS),10.0,0.0,5.0,0,0,8844,45.2
record-1.1.1-top,2026-12-22,f8c2050,pmon_top,record runs (--only; SIGNOFF PARTIAL),83.8,0.0,6.3,not read,not run,2572,83.6
release-1.1.1-slice,2026-12-22,1f911a3,pmon_slice,release run of release 1.1.1 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS),10.0,0.0,5.0,0,0,8844,45.2
release-1.1.1-top,2026-12-22,1f911a3,pmon_top,release run of release 1.1.1 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS),83.8,0.0,6.3,0,0,2572,83.6
release-1.1.1-flat,2026-12-22,1f911a3,pmon_top,flat timing of release 1.1.1 (make flat-timing; both modes at SS and FF),29.5,0.0,6.1,not run,not run,not run,not run
release-1.0-rebuild-2,2026-12-22,3b2aa0d,both,release 1.0 layouts rebuilt from their commit (DEF digests of the release),not run,not run,not run,not run,not run,not run,not run
release-1.1-rebuild,2026-12-22,33d65a4,both,release 1.1 layouts rebuilt from their commit (make check-eco-layouts ECO=eco-1: PASS),not run,not run,not run,not run,not run,not run,not run
deskew-1-slice,2026-12-22,1bcceec (built from the same files before the commit),pmon_slice,new layout of the release 1.1 sources with the deskew start rule (sign-off --only slack,electrical),13.9,0.0,5.0,0,not run,8875,45.3
deskew-1-top,2026-12-22,1bcceec (built from the same files before the commit),pmon_top,new layout on the new slice views (sign-off --only slack,electrical),53.7,0.0,6.1,not read,not run,2568,83.6
deskew-1-flat,2026-12-22,1bcceec (built from the same files before the commit),pmon_top,flat timing of the new layouts (make flat-timing; both modes at SS and FF),13.6,0.0,6.1,not run,not run,not run,not run
record-1.2-slice,2026-12-22,1bcceec,pmon_slice,whole sign-off with --record (make record; SIGNOFF PASS),13.9,0.0,5.0,0,0,8875,45.3
record-1.2-top,2026-12-22,1bcceec,pmon_top,record runs (--only; SIGNOFF PARTIAL),53.7,0.0,6.1,not read,not run,2568,83.6
release-1.2-slice,2026-12-23,28627b8,pmon_slice,release run of release 1.2 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS),13.9,0.0,5.0,0,0,8875,45.3
release-1.2-top,2026-12-23,28627b8,pmon_top,release run of release 1.2 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS),53.7,0.0,6.1,0,0,2568,83.6
release-1.2-flat,2026-12-23,28627b8,pmon_top,flat timing of release 1.2 (make flat-timing; both modes at SS and FF),13.6,0.0,6.1,not run,not run,not run,not run
mutants-top-2,2026-12-23,024594c,pmon_top,mutant draw of the top on the extended bench (--only mutants; 26 of 30 and 19 of 20 caught),not run,not run,not run,not run,not run,not run,not run
throughput-1,2026-12-23,46a2bdf,pmon_top,bench workload with the throughput taken from BLOCKS (simulator runs of the real RTL and of review case drop_blocks; 148.48 and 147.55 Gb/s),not run,not run,not run,not run,not run,not run,not run
record-1.2.1-slice,2026-12-23,46a2bdf,pmon_slice,whole sign-off with --record (make record; SIGNOFF PASS; layouts of release 1.2 kept),13.9,0.0,5.0,0,0,8875,45.3
record-1.2.1-top,2026-12-23,46a2bdf,pmon_top,record runs (--only; SIGNOFF PARTIAL),53.7,0.0,6.1,not read,not run,2568,83.6
release-1.2.1-slice,2026-12-23,793519a,pmon_slice,release run of release 1.2.1 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS),13.9,0.0,5.0,0,0,8875,45.3
release-1.2.1-top,2026-12-23,793519a,pmon_top,release run of release 1.2.1 (make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS),53.7,0.0,6.1,0,0,2568,83.6
release-1.2.1-flat,2026-12-23,793519a,pmon_top,flat timing of release 1.2.1 (make flat-timing; both modes at SS and FF),13.6,0.0,6.1,not run,not run,not run,not run
