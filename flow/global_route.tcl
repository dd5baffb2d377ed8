# Global routing stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
source $flow_dir/corners.tcl
flow_open_corners 5_cts

# Block M5 over the memory pin edges
flow_block_macro_pins

# Route on the grid
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $out_dir/reports/6_global_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
flow_repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental

# Check antennas on the guides
estimate_parasitics -global_routing
set antennas [check_antennas -report_file $out_dir/reports/6_global_route.antenna.rpt]
puts "route: $antennas antenna violations on the global routes"

flow_clock_report 6_global_route
flow_report 6_global_route
write_guides $out_dir/6_global_route.guide
flow_save 6_global_route
