# Bad top layout for the floorplan check

source [file dirname [info script]]/../../flow/lib/common.tcl
source $flow_dir/$block/setup.tcl
file mkdir $out_dir/check_bad
flow_read_lef
read_def $out_dir/4_detail_place.def

# Move one alarm edge register to the middle of the south region
puts "case: register"
set inst [lindex [lindex [flow_pinned_registers] 0] 0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x / 2}] $y
write_def $out_dir/check_bad/register.def
