# Abstract stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
set corner [flow_env FLOW_CORNER ""]
file mkdir $out_dir/abstract

# Write the layout view and the netlist
# Every timing view needs a session of its own, since a view written with
# several corners loaded takes the slow clock-to-output at the fast one.
if {$corner eq ""} {
  flow_read_liberty SS
  read_db $out_dir/4_detail_place.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
  write_verilog $out_dir/abstract/$design.v
  exit
}

# Write the timing view of one corner
# The SDC leaves out its port drivers here, because a driver on the clock
# port adds its delay to every arc of the view.
flow_read_liberty $corner
read_db $out_dir/4_detail_place.odb
set ::PMON_WITHOUT_DRIVERS 1
read_sdc $sdc_file
flow_timing_setup
estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] $out_dir/abstract/${design}_$corner.lib
