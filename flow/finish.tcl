# Finish stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
source $flow_dir/$block/eco.tcl
source $flow_dir/corners.tcl
flow_open_corners [flow_env FLOW_FINISH_FROM 8_eco]

# Write the routed layout and netlist
# The DEF is written ahead of extraction, which drops the router's patches.
flow_save final
write_verilog $out_dir/final.v

# Extract the wires
# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction under its own name.
file mkdir $out_dir/spef
flow_extract $out_dir/spef/${design}_SS.spef
foreach corner {TT FF} {
  file copy -force $out_dir/spef/${design}_SS.spef $out_dir/spef/${design}_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/spef/${design}_$corner.spef
}
flow_update_budgets

# Report on the extracted wires
flow_clock_report final
flow_report final
flow_mode scan_shift
set shift_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set shift_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/reports/final_scan_shift.hold.rpt
puts [format "final: scan_shift setup %.1f ps, hold %.1f ps" $shift_setup $shift_hold]
flow_mode func

# Check slew and load with the scan controls free
# Case analysis would hide the scan control trees from the check.
foreach port $eco_constant_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/final.electrical.rpt
puts "final: [llength [regexp -all -inline -line {VIOLATED} [exec cat $out_dir/reports/final.electrical.rpt]]] slew, load and fanout violations"
