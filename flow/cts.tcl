# Clock tree stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/restitch.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/corners.tcl
flow_open_corners 4_detail_place 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set block_db [ord::get_db_block]

# Take the memory clock pins off the net
set macro_clocks {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $clock_macro_pins {
    set term [$inst findITerm $name]
    if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq $clock_port} {
      $term disconnect
      lappend macro_clocks $term
    }
  }
}
puts "clock: [llength $macro_clocks] memory clock pins taken off $clock_port"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter
report_cts -out_file $out_dir/reports/5_cts.cts.rpt

# Find the ungated leaf buffers
# A leaf drives flop clock pins, and no clock gate stands between it and
# the port.
proc ungated {inst} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block_db getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated $inst]} {
    lappend leaves $inst
  }
}
puts "clock: [llength $leaves] ungated leaf buffers"

# Give each memory a buffer beside the nearest leaf
# Its two clock pins load 50 fF, which would slow a leaf and every flop on
# it by about 60 ps, so the memory gets a buffer of its own on the net that
# feeds that leaf, one level up, and arrives with the leaf's flops.
set dbu [$block_db getDbUnitsPerMicron]
foreach inst [lsort -unique [lmap term $macro_clocks {$term getInst}]] {
  set terms [lsearch -all -inline -exact -index 0 [lmap term $macro_clocks {list [$term getInst] $term}] $inst]
  set box [[lindex $terms 0 1] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $clock_macro_buffer] $name]
  set net [odb::dbNet_create $block_db "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $terms {
    [lindex $entry 1] connect $net
  }
  set offset [expr {round($clock_macro_buffer_offset * $dbu)}]
  set macro_box [$inst getBBox]
  set buffer_x [expr {[$inst getOrient] eq "R0" ? [$macro_box xMin] - $offset : [$macro_box xMax] + $offset}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s beside %s, %.1f um from the leaf" $name [$feed getName] [$inst getName] \
    [expr {double($best) / $dbu}]]
}

# Restitch the chains by clock leaf
set in_ports [lmap chain $scan_chain_ports {string cat "scan_in\[" $chain "\]"}]
set out_ports [lmap chain $scan_chain_ports {string cat "scan_out\[" $chain "\]"}]
scan_restitch $in_ports $out_ports $sync_first_stage

# Read the budgets against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
lassign [dict get [flow_clock_report 5_cts_tree] SS] latency spread

# Hold the tree to its targets
if {$latency > $clock_latency_target || $spread > $clock_spread_target} {
  error [format "clock: mean latency %.1f ps and spread %.1f ps at SS, targets %d and %d ps" \
    $latency $spread $clock_latency_target $clock_spread_target]
}
puts [format "clock: mean latency %.1f ps and spread %.1f ps at SS meet the targets" $latency $spread]

# Give each memory input a net of its own
if {[info exists memory_input_buffer]} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      insert_buffer -buffer_cell $memory_input_buffer -load_pins [get_pins [$inst getName]/[[$term getMTerm] getName]] \
        -buffer_name memory_input -net_name memory_input
      incr buffered
    }
  }
  puts "clock: $buffered memory inputs buffered"
}

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $clock_setup_margin
flow_repair_hold $clock_hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_clock_report 5_cts
flow_report 5_cts
flow_save 5_cts
