# Detailed routing stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
source $flow_dir/corners.tcl
flow_open_corners 6_global_route

# Route on the tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
read_guides $out_dir/6_global_route.guide
detailed_route -output_drc $out_dir/reports/7_route.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Lift the blockages over the memory pins
flow_lift_macro_pin_blockages

# Check antennas on the wires
set antennas [check_antennas -report_file $out_dir/reports/7_route.antenna.rpt]
puts "route: $antennas antenna violations on the wires"

# Fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
set markers 0
if {[file exists $out_dir/reports/7_route.drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $out_dir/reports/7_route.drc.rpt]]]
}
puts "route: $markers router violations"

flow_save 7_route
