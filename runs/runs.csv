name,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct
slice-place-1,2026-12-20,df3a624 (flow uncommitted),pmon_slice,detailed placement,-27.2,-9350.5,19.2,not run,not run,10710,44.0
slice-place-2,2026-12-20,df3a624 (flow uncommitted),pmon_slice,detailed placement,-36.9,-12278.3,19.2,not run,not run,10772,44.4
top-place-1,2026-12-20,df3a624 (flow uncommitted),pmon_top,detailed placement,-242.7,-4315.7,21.4,not run,not run,197920,83.0
