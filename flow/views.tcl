# Hand-off views of the routed slice

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
set corner [flow_env FLOW_CORNER ""]
set view_dir $out_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# Write the layout view, the netlist and the constraints
# The SDC is written with its port drivers and with the budgets resolved
# against the routed tree.
if {$corner eq ""} {
  flow_read_liberty SS
  read_db $out_dir/final.odb
  read_spef $out_dir/spef/${design}_SS.spef
  read_sdc $sdc_file
  flow_timing_setup
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc -digits 3 $view_dir/$design.sdc
  foreach spef_corner {SS TT FF} {
    file copy -force $out_dir/spef/${design}_$spef_corner.spef $view_dir/${design}_$spef_corner.spef
  }
  puts "views: wrote the abstract, netlist, SDC and SPEF of $design"
  exit
}

# Write the timing view of one corner
# Each corner has a session of its own, since a view written with several
# corners loaded takes the slow clock-to-output at the fast one. The SDC
# leaves out its port drivers here, because a driver on the clock port adds
# its delay to every arc of the view.
flow_read_liberty $corner
read_db $out_dir/final.odb
read_spef $out_dir/spef/${design}_$corner.spef
set ::PMON_WITHOUT_DRIVERS 1
read_sdc $sdc_file
flow_timing_setup
write_timing_model -library_name ${design}_[string tolower $corner] $view_dir/${design}_$corner.lib
puts "views: wrote the $corner timing view of $design"
