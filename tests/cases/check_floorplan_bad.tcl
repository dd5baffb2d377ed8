# Bad layouts for the floorplan check

source [file dirname [info script]]/../../flow/lib/common.tcl
source $flow_dir/$block/setup.tcl
file mkdir $out_dir/check_bad
flow_read_lef
read_def $out_dir/4_detail_place.def
set block_db [ord::get_db_block]

# Shift the pin shapes of a port
proc shift_pin {name distance} {
  set block_db [ord::get_db_block]
  set shift [expr {int($distance * [$block_db getDbUnitsPerMicron])}]
  foreach pin [[$block_db findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      lassign $corners x0 y0 x1 y1
      odb::dbBox_create $pin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    }
  }
}

# Move one feedthrough pin out of its slot
puts "case: pin"
shift_pin "ft_out\[0\]" 30.0
write_def $out_dir/check_bad/pin.def
shift_pin "ft_out\[0\]" -30.0

# Turn one deskew memory so that its pins face its neighbour
puts "case: macro"
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock] && [string match [lindex $deskew_macros 1] [$inst getName]] && [$inst getOrient] eq "R0"} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    write_def $out_dir/check_bad/macro.def
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    break
  }
}

# Break one scan chain in the middle
puts "case: chain"
set count 0
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 1000} {
    set chain_net [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
    write_def $out_dir/check_bad/chain.def
    [$inst findITerm SI] connect $chain_net
    break
  }
}

# Move one counter memory down to the middle of the slice
puts "case: counter"
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock] && [string match [lindex $counter_macros 1] [$inst getName]]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {[[$block_db getDieArea] yMax] / 2}]
    write_def $out_dir/check_bad/counter.def
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    break
  }
}

# Swap every cell that has an SLVT twin to it
puts "case: slvt"
set swapped {}
foreach inst [$block_db getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_(R|L)$} $name -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
  }
}
write_def $out_dir/check_bad/slvt.def
foreach entry $swapped {
  [lindex $entry 0] swapMaster [lindex $entry 1]
}

# Drop every fourth standard cell, which takes utilization out of its band
puts "case: utilization"
set count 0
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock] && [incr count] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_def $out_dir/check_bad/utilization.def
