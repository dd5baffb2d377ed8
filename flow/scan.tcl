# Scan swap stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl
flow_open 1_floorplan

# Swap plain flops for scan flops
lassign [scan_swap scan_en] swapped inverted
puts "scan: $swapped flops swapped, $inverted of them with an inverter on D"
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] is still a plain flop"
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
global_connect

flow_save 2_scan
