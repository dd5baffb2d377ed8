# ECO stage on the routed layout

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
source $flow_dir/$block/eco.tcl
source $flow_dir/corners.tcl
flow_open_corners 7_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set block_db [ord::get_db_block]

# Read the parasitics of each corner
if {$eco_spef_dir ne ""} {
  foreach corner $eco_corners {
    read_spef -corner $corner $eco_spef_dir/$corner.spef
  }
  puts "eco: sign-off parasitics from $eco_spef_dir"
} else {
  flow_extract $out_dir/8_eco.before.spef
  foreach corner $eco_corners {
    read_spef -corner $corner $out_dir/8_eco.before.spef
  }
  puts "eco: own extraction, no sign-off parasitics in $eco_spef_dir"
}

# Note every cell as it stands
foreach inst [$block_db getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Repair slew and load with the scan controls free
flow_block_macro_pins
remove_fillers
global_route -start_incremental
foreach port $eco_constant_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/8_eco.before.rpt
repair_design
read_sdc $sdc_file

# Repair hold on the extracted wires
flow_repair_hold $eco_hold_margin

# Find what changed
set changed {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or resized"

# Legalize the changed cells alone
set locked {}
if {$eco_lock_unchanged} {
  foreach inst [$block_db getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/8_eco.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
flow_lift_macro_pin_blockages

# Fill again
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $out_dir/reports/8_eco.drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $out_dir/reports/8_eco.drc.rpt]]]
}
puts "eco: $markers router violations"
flow_save 8_eco
