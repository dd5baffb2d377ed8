name,figure,value
pmon_slice,bench_slice_gbps,148.48
pmon_slice,cell_area_um2,8874.57
pmon_slice,core_area_um2,23522.8
pmon_slice,die_area_um2,23679.1
pmon_slice,excepted_endpoints,4
pmon_slice,exceptions,6
pmon_slice,hold_slack_ns,0.005039
pmon_slice,max_delays_ns,0.889
pmon_slice,period_ns,0.889
pmon_slice,power_mw,81.8107
pmon_slice,setup_slack_ns,0.013869
pmon_slice,synth_cells,49841
pmon_slice,timed_endpoints,50652
pmon_slice,wire_length_um,427176
pmon_top,bench_slice_gbps,148.48
pmon_top,cell_area_um2,2568.14
pmon_top,core_area_um2,230076
pmon_top,die_area_um2,230239
pmon_top,excepted_endpoints,920
pmon_top,exceptions,12
pmon_top,hold_slack_ns,0.006143
pmon_top,max_delays_ns,13.389
pmon_top,period_ns,0.889
pmon_top,power_mw,668.983
pmon_top,setup_slack_ns,0.053675
pmon_top,synth_cells,9413
pmon_top,timed_endpoints,22896
pmon_top,wire_length_um,332630
