# Floorplan stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl

# Read the design
flow_read_lef
flow_read_liberty SS
read_verilog $netlist
link_design $design
read_sdc $sdc_file
flow_timing_setup

source $flow_dir/$block/floorplan.tcl

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow_save 1_floorplan
