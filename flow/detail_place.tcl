# Detailed placement stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
flow_open 3_place

# Legalize
detailed_placement
improve_placement
optimize_mirroring

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Free the registers held beside their pins for the clock tree
foreach entry [flow_pinned_registers] {
  [lindex $entry 0] setDoNotTouch 0
}

flow_report 4_detail_place
flow_save 4_detail_place
