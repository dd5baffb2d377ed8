# Scan chains by clock leaf

# Walk a clock tree depth first from one net
# Flop clock pins are taken as they come, and each buffer or clock gate
# leads into its own subtree. From where the walk stands, the nearest flop
# or subtree comes next.
proc scan_tree_walk {net} {
  set items {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "CLK"} {
      lappend items [list flop $inst]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend items [list tree $inst [$output getNet]]
      }
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign [[lindex $item 1] getLocation] x y
      set distance [expr {abs($x - [lindex $::scan_here 0]) + abs($y - [lindex $::scan_here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    set ::scan_here [[lindex $item 1] getLocation]
    if {[lindex $item 0] eq "flop"} {
      lappend ::scan_walk [lindex $item 1]
    } else {
      scan_tree_walk [lindex $item 2]
    }
  }
}

# Net behind a scan input port's own buffer
# The old chain's first flop may stand far from the port, behind buffers
# that only fed it. The new first flop takes the port buffer's output, and
# those buffers are left without loads.
proc scan_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Buffer that drives a scan output port
proc scan_tail_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  error "scan: no buffer drives $port"
}

# Last flop of a chain, behind the buffers and inverter pairs that placement
# repair may put on its scan output
proc scan_chain_end {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set inst $driver
  }
  error "scan: no flop behind [$buffer getName]"
}

# Restitch the chains in the order of the clock tree
# Stitched by place, neighbours on a chain often share only the top of a
# tree several hundred ps deep, and shift hold then needs padding for its
# derate. Once the tree is built, each clock's flops are taken leaf by leaf
# and cut into that clock's chains again, each chain runs towards its scan
# output, and no chain ends on a synchronizer's first stage. Buffers that
# only fed the old scan inputs, and buffers and inverters left on the old
# chain ends, are removed.
proc scan_restitch {in_ports out_ports first_stage} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach in_port $in_ports out_port $out_ports {
    set head [scan_head_net $in_port]
    set buffer [scan_tail_buffer $out_port]
    set root [scan_clock_root [[[scan_chain_end $buffer] findITerm CLK] getNet]]
    dict lappend chains $root [list $head $buffer $out_port]
  }

  # Take every scan input off its old net
  set old_nets {}
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set term [$inst findITerm SI]
      if {[$term getNet] ne "NULL"} {
        lappend old_nets [$term getNet]
      }
      $term disconnect
      incr total
    }
  }
  dict for {root entries} $chains {
    foreach entry $entries {
      set term [[lindex $entry 1] findITerm A]
      lappend old_nets [$term getNet]
      $term disconnect
    }
  }

  # Walk each clock and cut its flops into chains
  set walked 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {root entries} $chains {
    set ::scan_walk {}
    set port_box [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]
    set ::scan_here [list [$port_box xCenter] [$port_box yCenter]]
    scan_tree_walk [[$block findBTerm $root] getNet]
    set flops $::scan_walk
    incr walked [llength $flops]
    set per_chain [expr {int(ceil(double([llength $flops]) / [llength $entries]))}]
    set part 0
    foreach entry $entries {
      lassign $entry head buffer out_port
      set members [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
      incr part
      set out_box [[lindex [[$block findBTerm $out_port] getBPins] 0] getBBox]
      lassign [[lindex $members 0] getLocation] first_x first_y
      lassign [[lindex $members end] getLocation] last_x last_y
      set to_first [expr {abs($first_x - [$out_box xCenter]) + abs($first_y - [$out_box yCenter])}]
      set to_last [expr {abs($last_x - [$out_box xCenter]) + abs($last_y - [$out_box yCenter])}]
      if {$to_first < $to_last} {
        set members [lreverse $members]
      }
      if {[string match $first_stage [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
      set previous $head
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
      }
      [$buffer findITerm A] connect $previous
      puts [format "scan: %s restitched on %s, %d flops, ends %.1f um from its port" $out_port $root \
        [llength $members] [expr {double(min($to_first, $to_last)) / $dbu}]]
    }
  }
  if {$walked != $total} {
    error "scan: the clock trees reach $walked of $total scan flops"
  }

  # Remove buffers left without loads
  set removed 0
  set names [lsort -unique [lmap net $old_nets {$net getName}]]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      } elseif {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
    incr removed
  }
  puts "scan: $total flops restitched by clock leaf, $removed buffers left without loads removed"
  return $total
}
