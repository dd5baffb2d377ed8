# Global placement stage

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl
flow_open 2_scan

# Hold registers beside their pins
# A register that faces a port from across the die takes the first free site
# next to that port's pin, row by row away from the edge, and stays fixed
# there. Left to the legalizer, the 24 alarm registers and their port buffers
# crowd 5 um of rows and one of them was pushed 40 um away.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set die [$block_db getDieArea]
set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
set edge_band [expr {20 * [[[lindex [$block_db getRows] 0] getSite] getHeight]}]
set rows {}
set taken {}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $edge_band || [$box yMax] > [$die yMax] - $edge_band} {
    lappend rows [list [$box yMin] [$row getOrient]]
  }
}
foreach inst [$block_db getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ([$box yMin] < [$die yMin] + $edge_band || [$box yMax] > [$die yMax] - $edge_band)} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pinned {}
foreach entry [flow_pinned_registers] {
  lassign $entry inst port
  set bterm [$block_db findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port beside [$inst getName]"
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set x [expr {$x - $x % $site_width}]
  set edge_rows [lsort -integer -index 0 $rows]
  if {[$pin yMin] > [$die yCenter]} {
    set edge_rows [lreverse $edge_rows]
  }
  set placed 0
  foreach row $edge_rows {
    lassign $row y orient
    set free 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
        set free 0
        break
      }
    }
    if {$free} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no free site beside $port for [$inst getName]"
  }
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend pinned $inst
  puts "place: [$inst getName] held at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] beside $port"
}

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
# Repair must not resize the held registers, whose sites are fixed, but the
# ports beside them still get their buffers first.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach inst $pinned {
  $inst setDoNotTouch 1
}

# Keep the port buffers
# At the top, repair rebuffered a tap input and timing repair then took the
# new buffer out, leaving the port on an AND gate. The nets between the
# data ports that keep_port_buffers names and their buffers are therefore
# left alone.
if {[info exists keep_port_buffers]} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    foreach pattern $keep_port_buffers {
      if {$net ne "NULL" && [string match $pattern [$bterm getName]]} {
        $net setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  puts "place: $kept port nets kept as buffered"
}

# Bring port buffers to their pins
# Timing-driven placement buffered some slice inputs itself and left the
# buffer up to 40 um inside, so the wire from the pin to it counted in the
# channel between slices. The buffers of the ports that port_buffers_at_pins
# names move beside their pins, and detailed placement legalizes them.
if {[info exists port_buffers_at_pins]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set named 0
    foreach pattern $port_buffers_at_pins {
      if {[string match $pattern [$bterm getName]]} {
        set named 1
      }
    }
    if {$net eq "NULL" || !$named} {
      continue
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < 5 * $dbu} {
        continue
      }
      set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $pin_x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $pin_y))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: $moved port buffers moved beside their pins"
}

repair_design
global_connect

flow_report 3_place
flow_save 3_place
