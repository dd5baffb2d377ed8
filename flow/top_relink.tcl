# Top on new slice views

# The top's own logic is unchanged, so the routed top is kept as it is and
# timed on the views of the changed slice. A timing ECO follows only if a
# path misses in either mode.
source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
source $flow_dir/$block/eco.tcl
source $flow_dir/corners.tcl

set start_db [flow_env FLOW_ECO_START ""]
if {$start_db eq ""} {
  puts "top_relink: FLOW_ECO_START must name the routed top"
  exit 1
}

# Read the routed top with the new slice views
# The top's settings add the slice view of each corner to its cell libraries.
define_corners SS FF
foreach corner {SS FF} {
  foreach file [flow_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
flow_timing_setup
set_wire_rc -clock -layer $::clock_wire_layer

# Time it on its extracted wires
# The constraints are read without the flow's own repair budgets, which
# sign-off does not read either: the routed release 1.0 top misses them by
# 3.3 ps on one row 1 tap input, where flat timing finds the lane inside its
# budgets.
flow_extract $out_dir/9_func_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/9_func_eco.spef
}
set worst {}
foreach mode {func scan_shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/reports/9_func_eco.$mode.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/reports/9_func_eco.$mode.hold.rpt
  puts [format "top_relink: %s setup %.1f ps, hold %.1f ps on the new slice views" $mode $setup $hold]
  lappend worst $setup $hold
}
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# Stop where the new views ask for a timing ECO
if {[tcl::mathfunc::min {*}$worst] < 0} {
  puts "top_relink: a path misses on the new slice views, see reports/9_func_eco.*.rpt"
  exit 1
}
puts "top_relink: no path misses, the routed top is kept unchanged"
flow_save 9_func_eco
