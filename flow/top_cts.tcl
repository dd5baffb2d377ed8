# Clock tree stage of the top

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/restitch.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/corners.tcl
flow_open_corners 4_detail_place 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# Take the slice clock pins off the net
# Given the slices as sinks, the tree builder spread their pins over 92 ps
# at SS and made the flops' tree 90 ps deeper. The pins leave the net here
# and get a trunk of their own once the flops' tree is built.
set slice_clocks {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $clock_macro_pins {
    set term [$inst findITerm $name]
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      lappend slice_clocks [list $term [[lindex [$net getBTerms] 0] getName]]
      $term disconnect
    }
  }
}
puts "clock: [llength $slice_clocks] slice clock pins taken off the tree"

# Build both trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter
report_cts -out_file $out_dir/reports/5_cts.cts.rpt

# Read the budgets against the tree
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement

# Report the flops' tree alone
# The report skips the slice pins while they hang free.
set clock_macro_pins {}
flow_clock_report 5_cts_flops
set clock_macro_pins {clk_core}

# Feed the slices from a trunk of their own
# A slice pin should arrive one slice insertion delay before the top's mean
# flop latency. Tapping the flops' tree for that loaded its nets and spread
# the flops by 90 ps, so the slices get a trunk up the centre channel, and
# each row a branch of delay buffers whose last stage drives the row's two
# pins.
set port [$block_db findBTerm [lindex $slice_clocks 0 1]]
set port_box [[lindex [$port getBPins] 0] getBBox]
set centre_x [expr {[[$block_db getDieArea] xCenter]}]
set rows [dict create]
foreach entry $slice_clocks {
  set term [lindex $entry 0]
  set box [$term getBBox]
  dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $term
}

# Add a clock buffer on a net of its own
proc clock_buffer {name master feed x y} {
  global block_db
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block_db "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Build the trunk
# Its first buffer stands at the port, since four more loads on the port
# net made the flops' tree 120 ps later. Its stages stand evenly up to the
# last row, and each row taps the highest stage below its pins.
set feed [$port getNet]
set first_y [expr {[$port_box yMax] + round(2 * $dbu)}]
set feed [clock_buffer clkbuf_slice_trunk_0 $clock_trunk_buffer $feed $centre_x $first_y]
set row_ys [lsort -integer [dict keys $rows]]
set last_y [lindex $row_ys end]
set pieces [expr {int(ceil(double($last_y - $first_y) / $dbu / $clock_stage_length))}]
set trunk [dict create]
foreach row_y $row_ys {
  dict set trunk $row_y $feed
}
for {set piece 1} {$piece <= $pieces} {incr piece} {
  set y [expr {$first_y + ($last_y - $first_y) * double($piece) / $pieces}]
  set feed [clock_buffer clkbuf_slice_trunk_$piece $clock_trunk_buffer $feed $centre_x $y]
  foreach row_y $row_ys {
    if {$y <= $row_y + 1} {
      dict set trunk $row_y $feed
    }
  }
}

# Build or remove the branch of one row
proc build_branch {row_y terms stages} {
  global trunk centre_x clock_chain_buffer clock_tap_buffer
  set feed [dict get $trunk $row_y]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == $stages ? $clock_tap_buffer : $clock_chain_buffer}]
    set feed [clock_buffer clkbuf_slice_row_${row_y}_$stage $master $feed $centre_x $row_y]
  }
  foreach term $terms {
    $term connect $feed
  }
}

proc remove_branch {row_y terms} {
  global block_db
  foreach term $terms {
    $term disconnect
  }
  foreach inst [$block_db getInsts] {
    if {[string match "clkbuf_slice_row_${row_y}_*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Build the branches and correct their lengths
# Each round measures the rows at the corner that the clock plan names and
# moves each branch by the stages that its error asks for. A row that comes
# back to a length already tried keeps the best one.
set stages [dict create]
set tried [dict create]
dict for {row_y terms} $rows {
  dict set stages $row_y 1
  build_branch $row_y $terms 1
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set figures [flow_clock_report 5_cts_round_$round]
  set target [expr {[lindex [dict get $figures $clock_balance_corner] 0] - [slice_insertion $clock_balance_corner]}]
  set changed 0
  dict for {row_y terms} $rows {
    set times {}
    foreach term $terms {
      lassign [flow_clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $clock_balance_corner] early late
      lappend times [expr {($early + $late) / 2.0}]
    }
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [dict get $stages $row_y]
    dict set tried $row_y $count [expr {abs($arrival - $target)}]
    set better [expr {max(1, $count + round(($target - $arrival) / $clock_stage_delay))}]
    if {[dict exists $tried $row_y $better]} {
      set better [lindex [lsort -real -stride 2 -index 1 [dict get $tried $row_y]] 0]
    }
    puts [format "clock: round %d, slices at %.2f um, %d branch stages reach %.1f ps against %.1f ps at %s" \
      $round [expr {double($row_y) / $dbu}] $count $arrival $target $clock_balance_corner]
    if {$better != $count && $round < 4} {
      remove_branch $row_y $terms
      dict set stages $row_y $better
      build_branch $row_y $terms $better
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
flow_update_budgets
top_slice_report 5_cts_tree [flow_clock_report 5_cts_tree]

# Restitch the chains by clock leaf
set in_ports [lmap chain $scan_chain_ports {string cat "scan_in\[" $chain "\]"}]
set out_ports [lmap chain $scan_chain_ports {string cat "scan_out\[" $chain "\]"}]
scan_restitch $in_ports $out_ports $sync_first_stage

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $clock_setup_margin
flow_repair_hold $clock_hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
top_slice_report 5_cts [flow_clock_report 5_cts]
flow_report 5_cts
flow_save 5_cts
