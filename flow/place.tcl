# Global placement stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl
flow_open 2_scan

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

# Stitch chains by location
set in_ports {}
set out_ports {}
foreach chain $scan_chain_ports {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
set stitched [scan_stitch $in_ports $out_ports $sync_first_stage]
puts "scan: $stitched flops stitched into [llength $in_ports] chains"

# Put the new scan output buffers beside their chain ends
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    continue
  }
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      $inst setLocation {*}[[$term getInst] getLocation]
      $inst setPlacementStatus PLACED
    }
  }
}

# Repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

flow_report 3_place
flow_save 3_place
