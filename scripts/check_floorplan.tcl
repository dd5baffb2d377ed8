# Floorplan and scan check

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/common.tcl
source $root/flow/$block/setup.tcl
set def_file [flow_env CHECK_DEF $out_dir/4_detail_place.def]
set failures 0
set checks 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  global checks
  puts "check: ok   $message"
  incr checks
}

proc judge {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the layout
flow_read_lef
puts "check: reading $def_file"
read_def $def_file
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Centre and layer of a port's pin
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {name} {
  global die_width die_height
  lassign [pin_box $name] x y layer
  if {$x eq ""} {
    return none
  }
  if {$y < 0.5} {
    return south
  }
  if {$y > $die_height - 0.5} {
    return north
  }
  if {$x < 0.5} {
    return west
  }
  if {$x > $die_width - 0.5} {
    return east
  }
  return inside
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Ports that are not on their edge and layer
proc misplaced {names edge layer} {
  set wrong {}
  foreach name $names {
    if {[pin_edge $name] ne $edge || [lindex [pin_box $name] 2] ne $layer} {
      lappend wrong $name
    }
  }
  return $wrong
}

proc check_side {names edge layer what} {
  set wrong [misplaced $names $edge $layer]
  judge {[llength $names] > 0 && [llength $wrong] == 0} \
    "$what: [llength $names] pins on the $edge edge on $layer[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}

# Check the routing layers
set layer_limit [expr {$block eq "pmon_slice" ? "M6" : "M7"}]
set supply_limit [expr {$block eq "pmon_slice" ? "M7" : "M9"}]
judge {$max_routing_layer eq $layer_limit} "signals route up to $max_routing_layer, limit $layer_limit"
judge {$supply_pin_layer eq $supply_limit} "supply pins on $supply_pin_layer, expected $supply_limit"
set top_number [string range $layer_limit 1 end]
set wrong {}
foreach bterm [$block_db getBTerms] {
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {$layer ne $supply_pin_layer} {
          lappend wrong "[$bterm getName] on $layer"
        }
      } elseif {[string range $layer 1 end] > $top_number} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
  }
}
judge {[llength $wrong] == 0} "pins within their layers[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"

# Check utilization
set core [$block_db getCoreArea]
set used 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
if {[info exists target_utilization]} {
  judge {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "utilization %.1f%%, target %.1f%% +/- %.1f" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  pass [format "utilization %.1f%%, no target at this level" [expr {100 * $utilization}]]
}

# Check the SLVT share
# The specification allows at most 35% of a level's standard cells in SLVT,
# whose masters end in _SL. Taps and fillers are not counted.
set cells 0
set slvt 0
foreach inst [$block_db getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 1.0}]
judge {$cells > 0 && $slvt_share <= 0.35} [format "SLVT share %.1f%% of %d cells, at most 35%%" [expr {100 * $slvt_share}] $cells]

# Check macros and their keep-outs
# A macro's pins face the logic: the strip in front of its pin edge lies in
# the die, holds no other macro, and carries its soft keep-out. No cell lies
# in its halo.
set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {$block eq "pmon_slice"} {
  set soft {}
  foreach blockage [$block_db getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [box_um [$blockage getBBox]]
    }
  }
  set cells {}
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells [list [$inst getName] [box_um [$inst getBBox]]]
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    judge {$orient in {R0 MY}} "$name stands $orient"
    set reach [expr {$macro_halo + $macro_pin_keepout}]
    if {$orient eq "R0"} {
      set front [list [expr {$x0 - $reach}] $y0 [expr {$x0 - $macro_halo}] $y1]
    } else {
      set front [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $reach}] $y1]
    }
    set blocked 0
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_um [$other getBBox]]]} {
        set blocked 1
      }
    }
    lassign $front fx0 fy0 fx1 fy1
    set inside [expr {$fx0 >= 0 && $fx1 <= $die_width}]
    set kept [expr {[lsearch -exact $soft [lmap value $front {format %.3f $value}]] >= 0}]
    foreach box $soft {
      if {abs([lindex $box 0] - $fx0) < 0.06 && abs([lindex $box 2] - $fx1) < 0.06 && abs([lindex $box 1] - $fy0) < 0.06} {
        set kept 1
      }
    }
    judge {!$blocked && $inside && $kept} "$name faces free logic area with its keep-out"
    set halo [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
      [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    set intruders {}
    foreach cell $cells {
      if {[overlaps $halo [lindex $cell 1]]} {
        lappend intruders [lindex $cell 0]
      }
    }
    judge {[llength $intruders] == 0} "$name halo of $macro_halo um is clear[expr {[llength $intruders] ? " but for [lrange $intruders 0 2]" : ""}]"
  }

  # Check the macro groups
  set low 0
  set high 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[string match [lindex $deskew_macros 1] [$inst getName]] && $y1 <= $die_height / 2 + 10} {
      incr low
    }
    if {[string match [lindex $counter_macros 1] [$inst getName]] && $y1 >= $die_height - $macro_halo} {
      incr high
    }
  }
  judge {[llength $macros] == $deskew_memories + $counter_memories} \
    "[llength $macros] memories, planned [expr {$deskew_memories + $counter_memories}]"
  judge {$low == $deskew_memories} "$low of $deskew_memories deskew memories in the lower half"
  judge {$high == $counter_memories} "$high of $counter_memories counter memories at the north edge"

  # Check pin sides and slots
  set lane_ports {}
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    lappend lane_ports "tap_in\[$bit\]"
  }
  check_side $lane_ports south $edge_pin_layer "tap_in in slot 0"
  check_side [port_names ft_in*] south $edge_pin_layer ft_in
  check_side [port_names ft_out*] north $edge_pin_layer ft_out
  check_side [concat [port_names reg_req_in*] [port_names reg_rsp_out*]] north $edge_pin_layer "register chain, north"
  check_side [concat [port_names reg_req_out*] [port_names reg_rsp_in*]] south $edge_pin_layer "register chain, south"
  set side {}
  foreach pattern $side_pins {
    set side [concat $side [port_names $pattern]]
  }
  check_side $side east $side_pin_layer "centre side"

  # Slot j of the north edge lies straight above slot j of the south edge
  set off 0
  set order_wrong 0
  for {set lane 0} {$lane < 3} {incr lane} {
    for {set bit 0} {$bit < $lane_width} {incr bit} {
      set north "ft_out\[[expr {$lane * $lane_width + $bit}]\]"
      set south [expr {$lane == 0 ? "tap_in\[$bit\]" : "ft_in\[[expr {($lane - 1) * $lane_width + $bit}]\]"}]
      if {abs([lindex [pin_box $north] 0] - [lindex [pin_box $south] 0]) > 0.001} {
        incr off
      }
    }
  }
  foreach {north south count} {reg_req_in reg_req_out 47 reg_rsp_out reg_rsp_in 83} {
    for {set bit 0} {$bit < $count} {incr bit} {
      if {abs([lindex [pin_box "$north\[$bit\]"] 0] - [lindex [pin_box "$south\[$bit\]"] 0]) > 0.001} {
        incr off
      }
    }
  }
  judge {$off == 0} "north pins straight above their south slots, $off off"
  set previous -1
  foreach first {tap_in ft_in ft_in ft_in} last {tap_in ft_in ft_in ft_in} slot {0 1 2 3} {
    set low_bit [expr {$slot == 0 ? 0 : ($slot - 1) * $lane_width}]
    set west [lindex [pin_box "$first\[$low_bit\]"] 0]
    set east [lindex [pin_box "$last\[[expr {$low_bit + $lane_width - 1}]\]"] 0]
    if {$west <= $previous || $east <= $west} {
      set order_wrong 1
    }
    set previous $east
  }
  judge {!$order_wrong} "south slots 0 to 3 in order from west to east"
} else {
  # Check the slice copies
  set columns {rx R0 tx MY}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_slice_(rx|tx)([0-3])$} $name -> direction row]} {
      fail "$name is not a slice copy"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    set flush [expr {$direction eq "rx" ? abs($x0) < 0.001 : abs($x1 - $die_width) < 0.001}]
    judge {$orient eq [dict get $columns $direction] && $flush} \
      "$name stands $orient, flush with the [expr {$direction eq "rx" ? "west" : "east"}] edge"
    set row_y($row) $y0
    set row_top($row) $y1
    set column_x($direction) [list $x0 $x1]
  }
  set channel [expr {[lindex $column_x(tx) 0] - [lindex $column_x(rx) 1]}]
  judge {$channel > 0 && $channel <= $channel_width + 0.001} [format "centre channel %.3f um" $channel]
  for {set row 1} {$row < 4} {incr row} {
    set gap [expr {$row_y($row) - $row_top([expr {$row - 1}])}]
    judge {$gap > 0 && $gap <= $channel_width + 0.001} [format "channel above row %d %.3f um" $row $gap]
  }
  judge {$row_y(0) >= $south_region - 1.0} [format "south region %.1f um" $row_y(0)]
  judge {$die_height - $row_top(3) >= $north_region - 1.0} [format "north region %.1f um" [expr {$die_height - $row_top(3)}]]

  # Check the south edge order
  set order {}
  for {set byte 0} {$byte <= 20} {incr byte} {
    set high_bit [expr {min(8 * $byte + 7, 165)}]
    foreach client {0 1 2 3} {
      foreach direction {rx tx} {
        for {set bit [expr {8 * $byte}]} {$bit <= $high_bit} {incr bit} {
          lappend order "tap_$direction$client\[$bit\]"
        }
      }
    }
  }
  foreach client {0 1 2 3} {
    foreach direction {rx tx} {
      for {set bit 0} {$bit < 3} {incr bit} {
        lappend order "alarm_$direction$client\[$bit\]"
      }
    }
  }
  check_side $order south $edge_pin_layer "taps and alarms"
  set previous -1
  set out_of_order 0
  foreach name $order {
    set x [lindex [pin_box $name] 0]
    if {$x eq "" || $x <= $previous} {
      incr out_of_order
    }
    set previous $x
  }
  judge {$out_of_order == 0} "south edge in the cluster's byte-interleaved order, $out_of_order out of order"
  check_side [concat [port_names ahb_*] pm_tick clk_fab rst_fab_n scan_en scan_mode [port_names scan_in*] [port_names scan_out*]] \
    north $edge_pin_layer "AHB, tick, fabric clock and scan"
  check_side {clk_core rst_core_n} south $edge_pin_layer "core clock and reset"

  # Check the registers held beside their pins
  set held [flow_pinned_registers]
  set far {}
  foreach entry $held {
    lassign $entry inst port
    lassign [pin_box $port] pin_x pin_y
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
    if {$distance > $pinned_distance} {
      lappend far "[$inst getName] at [format %.1f $distance] um"
    }
  }
  judge {[llength $held] > 0 && [llength $far] == 0} \
    "[llength $held] edge registers within $pinned_distance um of their pins[expr {[llength $far] ? ", not [lrange $far 0 2]" : ""}]"
  set middle [expr {$die_width / 2}]
  judge {abs([lindex [pin_box clk_core] 0] - $middle) < 15 && abs([lindex [pin_box rst_core_n] 0] - $middle) < 15} \
    "core clock and reset at the centre of the south edge"
}

# Check scan
set plain {}
set scan_flops {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
judge {[llength $plain] == 0} "[llength $scan_flops] scan flops, [llength $plain] plain flops"

# Loads of a net, followed through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend found $term
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_loads [$output getNet]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  pass "scan chains not stitched yet"
} else {
  set seen 0
  set lengths {}
  set broken {}
  foreach chain $scan_chain_ports {
    set in_port "scan_in\[$chain\]"
    set net [[$block_db findBTerm $in_port] getNet]
    set length 0
    set last ""
    while {1} {
      set loads [scan_loads $net]
      set flops {}
      set ports {}
      foreach load $loads {
        if {[string match *dbBTerm* $load]} {
          lappend ports [$load getName]
        } else {
          lappend flops $load
        }
      }
      if {[llength $flops] == 1} {
        set last [[lindex $flops 0] getInst]
        set net [[$last findITerm QN] getNet]
        incr length
        if {$net eq "NULL" || $length > [llength $scan_flops]} {
          lappend broken $in_port
          break
        }
      } elseif {[llength $flops] == 0 && [llength [lsearch -all -inline $ports scan_out*]] == 1} {
        # the last flop may also drive a functional output
        set chain_end([lsearch -inline $ports scan_out*]) $last
        break
      } else {
        lappend broken $in_port
        break
      }
    }
    lappend lengths $length
    incr seen $length
  }
  set ends_on_first 0
  foreach {port last} [array get chain_end] {
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      incr ends_on_first
    }
  }
  judge {[llength $broken] == 0} "chains trace from scan_in to scan_out[expr {[llength $broken] ? ", broken: $broken" : ""}]"
  judge {$seen == [llength $scan_flops]} "chains hold $seen of [llength $scan_flops] scan flops, lengths $lengths"
  judge {[llength $lengths] == [llength $scan_chain_ports]} "[llength $lengths] chains of this level's own flops"
  judge {$ends_on_first == 0} "no chain ends on a synchronizer's first stage"
}

puts "check: $checks passed, $failures failed"
if {$failures > 0} {
  exit 1
}
