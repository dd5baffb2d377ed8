# Timing report of one mode

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
set stage [flow_env FLOW_STAGE 4_detail_place]
set mode [flow_env FLOW_MODE func]

# Open the stage in the mode
set ::SIGNOFF_MODE $mode
flow_open $stage
estimate_parasitics -placement
flow_report ${stage}_$mode

# Find the worst endpoint of each unit
# A unit is a hardened block, or the first part of a register's name.
# Registers of the level itself and output ports form a unit each.
set worst [dict create]
foreach endpoint [concat [get_pins [all_registers -data_pins]] [get_ports [all_outputs]]] {
  set slack [get_property $endpoint slack_max]
  if {$slack > 1e20} {
    continue
  }
  set name [get_full_name $endpoint]
  if {![regexp {^(.*)/[^/]+$} $name -> instance]} {
    set unit ports
  } elseif {[set inst [[ord::get_db_block] findInst $instance]] ne "NULL" && [[$inst getMaster] isBlock]} {
    set unit $instance
  } elseif {![regexp {^([^./]+)\.} $name -> unit]} {
    set unit $block
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}

# Write them from the worst up
set rows {}
dict for {unit entry} $worst {
  lappend rows [list $unit {*}$entry]
}
set channel [open $out_dir/reports/${stage}_$mode.units.rpt w]
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit slack name
  puts $channel [format "%-24s %8.1f ps  %s" $unit $slack $name]
}
close $channel
puts "units: worst endpoint of each unit in reports/${stage}_$mode.units.rpt"
