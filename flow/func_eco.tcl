# Functional ECO on a routed layout

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/route.tcl
source $flow_dir/corners.tcl

# Open the routed layout that the change starts from
set start_db [flow_env FLOW_ECO_START ""]
set patch_file [flow_env FLOW_ECO_PATCH ""]
if {$start_db eq "" || $patch_file eq ""} {
  puts "func_eco: FLOW_ECO_START and FLOW_ECO_PATCH must name the start layout and the patch"
  exit 1
}
define_corners SS FF
foreach corner {SS FF} {
  foreach file [flow_lib_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $start_db
set ::clock_tree_built 1
flow_read_sdc
flow_timing_setup
set_wire_rc -clock -layer $::clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
source $patch_file
puts "func_eco: [llength $eco_registers] registers change, [llength $eco_cells] cells in the patch"

# Where a pin sits
proc eco_pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of the routed copies of one signal, the one with a pin nearest the point
proc eco_nearest_net {names point} {
  set best ""
  set best_distance 0
  foreach name $names {
    set net [$::block_db findNet $name]
    if {$net eq "NULL"} {
      puts "func_eco: net $name of the patch is not in the layout"
      exit 1
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    foreach term $terms {
      set distance [eco_distance [eco_pin_point $term] $point]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Note every cell and where it stands
foreach inst [$block_db getInsts] {
  set start_place([$inst getName]) [$inst getLocation]
}

# Let the global router follow the edits
flow_block_macro_pins
global_route -start_incremental

# Take the changed registers off their old data nets
set touched {}
set old_inputs {}
foreach entry $eco_registers {
  lassign $entry name reference
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    puts "func_eco: register $name is not in the layout"
    exit 1
  }
  set term [$inst findITerm D]
  lappend old_inputs [$term getNet]
  lappend touched [[$term getNet] getName]
  $term disconnect
  set register_term($name) $term
}

# Make the new nets
proc eco_new_net {name} {
  set net [$::block_db findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block_db $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Place new cells next to their loads, loads first
# A cell goes where its load is, the registers' data pins first. Each cell
# takes a run of filler cells in one row near that point, and those fillers
# are removed by name, so that no cell of the start layout moves.
set fill_masters $fill_cells
proc eco_filler_runs {point reach} {
  set runs {}
  set x0 [expr {[lindex $point 0] - $reach}]
  set x1 [expr {[lindex $point 0] + $reach}]
  set y0 [expr {[lindex $point 1] - $reach}]
  set y1 [expr {[lindex $point 1] + $reach}]
  set by_row [dict create]
  foreach inst [$::block_db getInsts] {
    if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMin] < $y0 || [$box yMin] > $y1} {
      continue
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y fillers} $by_row {
    set run {}
    set run_end ""
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler xmin xmax inst
      if {$run_end ne "" && $xmin != $run_end} {
        lappend runs [list $y $run]
        set run {}
      }
      lappend run $filler
      set run_end $xmax
    }
    if {[llength $run]} {
      lappend runs [list $y $run]
    }
  }
  return $runs
}

proc eco_place_cell {inst point} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach run [eco_filler_runs $point [expr {20 * $::units}]] {
    lassign $run y fillers
    set start [lindex $fillers 0 0]
    set end [lindex $fillers end 1]
    if {$end - $start < $width} {
      continue
    }
    set x [expr {max($start, min([lindex $point 0] - $width / 2, $end - $width))}]
    set distance [eco_distance [list $x $y] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y $fillers]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "func_eco: no free run for [$inst getName] within 20 um"
    exit 1
  }
  lassign $best x y fillers
  set site_width [[[lindex [$::block_db getRows] 0] getSite] getWidth]
  set x [expr {[lindex $fillers 0 0] + (($x - [lindex $fillers 0 0]) / $site_width) * $site_width}]
  set orient ""
  foreach filler $fillers {
    lassign $filler xmin xmax filler_inst
    if {$xmax > $x && $xmin < $x + $width} {
      set orient [$filler_inst getOrient]
      lappend ::removed_fillers [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set removed_fillers {}
set pending $eco_cells
set placed {}
while {[llength $pending]} {
  set next {}
  foreach entry $pending {
    lassign $entry name master pins
    set output ""
    foreach {pin reference} $pins {
      if {[lindex $reference 0] eq "new" && [[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
        set output [lindex $reference 1]
      }
    }
    # the point of a load that is placed already
    set point ""
    foreach other $eco_registers {
      if {[lindex $other 1] eq [list new $output]} {
        set point [eco_pin_point $register_term([lindex $other 0])]
      }
    }
    foreach other $placed {
      foreach {pin reference} [lindex $other 2] {
        if {$point eq "" && $reference eq [list new $output]} {
          set point [eco_pin_point [[$block_db findInst [lindex $other 0]] findITerm $pin]]
        }
      }
    }
    if {$point eq ""} {
      lappend next $entry
      continue
    }
    set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
    eco_place_cell $inst $point
    lappend placed $entry
    set cell_point($name) $point
  }
  if {[llength $next] == [llength $pending]} {
    puts "func_eco: [llength $next] cells of the patch drive no placed load"
    exit 1
  }
  set pending $next
}
puts "func_eco: placed [llength $placed] cells, removed [llength $removed_fillers] fillers: $removed_fillers"

# Connect the new cells and the registers
foreach entry $placed {
  lassign $entry name master pins
  set inst [$block_db findInst $name]
  foreach {pin reference} $pins {
    lassign $reference kind names
    if {$kind eq "new"} {
      set net [eco_new_net $names]
    } else {
      set net [eco_nearest_net $names [eco_pin_point [$inst findITerm $pin]]]
    }
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}
foreach entry $eco_registers {
  lassign $entry name reference
  lassign $reference kind names
  if {$kind eq "new"} {
    set net [eco_new_net $names]
  } else {
    set net [eco_nearest_net $names [eco_pin_point $register_term($name)]]
  }
  $register_term($name) connect $net
  lappend touched [$net getName]
}

# Sweep the cells that drive nothing now
# Each old data net is followed back through cells whose outputs have no
# load left, and those cells go, with the nets that only they drove.
set removed_cells {}
set queue $old_inputs
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || [regexp {DFF|SDF|ICG} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other ne "NULL" && ![$other isSpecial] && [$term isInputSignal]} {
      lappend queue $other
      lappend touched [$other getName]
    }
  }
  lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "func_eco: removed [llength $removed_cells] cells that drive nothing: $removed_cells"

# Check that no cell of the start layout moved
set moved 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] && $start_place($name) ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  puts "func_eco: $moved cells of the start layout moved"
  exit 1
}

# Route the nets whose pins changed
# A net that the sweep removed is gone from the layout and is skipped.
set routed {}
foreach name [lsort -unique $touched] {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}
puts "func_eco: [llength $routed] nets routed again: $routed"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/9_func_eco.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
flow_lift_macro_pin_blockages

# Fill the sites that the change left free, and join the supplies
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $out_dir/reports/9_func_eco.drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $out_dir/reports/9_func_eco.drc.rpt]]]
}
puts "func_eco: $markers router violations"
flow_save 9_func_eco
