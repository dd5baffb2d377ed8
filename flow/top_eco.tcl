# ECO stage of the top on the routed layout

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
# The first round reads the sign-off SPEF when given, later rounds extract
# their own.
proc eco_parasitics {round} {
  global eco_spef_dir eco_corners out_dir platform_dir
  if {$eco_spef_dir ne "" && $round == 1} {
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
}

# Worst hold slack of both modes, in ps
proc eco_hold {} {
  set hold [sta::worst_slack_cmd min]
  flow_mode scan_shift
  set hold [expr {min($hold, [sta::worst_slack_cmd min])}]
  flow_mode func
  return [expr {1e12 * $hold}]
}

# Slice clock pins of each row and the stages of its branch
proc eco_branches {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_slice_row_(\d+)_(\d+)$} [$inst getName] -> row_y stage]} {
      dict set rows $row_y $stage $inst
    }
  }
  return $rows
}

# Mean clock arrival at a row's slice pins, at one corner
proc eco_row_arrival {terms corner} {
  set times {}
  foreach term $terms {
    lassign [flow_clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $corner] early late
    lappend times [expr {($early + $late) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Balance the slice branches on the extracted wires
# The branches were set at FF on placement wires, where the top's flops read
# about 40 ps later than once routed, and a branch of buffers scales from FF
# to SS unlike the flops' tree. Each row now takes the number of stages
# whose worse error of SS and FF is the smallest, down to none at all, when
# the slice pins hang on the trunk itself.
proc eco_balance_branches {} {
  global block_db clock_chain_buffer clock_tap_buffer clock_stage_delays
  set figures [flow_clock_report 8_eco_balance]
  foreach corner {SS FF} {
    dict set targets $corner [expr {[lindex [dict get $figures $corner] 0] - [slice_insertion $corner]}]
  }
  set changed 0
  dict for {row_y stages} [eco_branches] {
    set count [dict size $stages]
    set first [dict get $stages 1]
    set last [dict get $stages $count]
    set trunk [[$first findITerm A] getNet]
    set terms {}
    foreach term [[[$last findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
        lappend terms $term
      }
    }
    set best $count
    set best_error -1
    for {set stages_new 0} {$stages_new <= $count + 3} {incr stages_new} {
      set error 0.0
      foreach corner {SS FF} {
        set arrival [eco_row_arrival $terms $corner]
        set moved [expr {$arrival + ($stages_new - $count) * [dict get $clock_stage_delays $corner]}]
        set error [expr {max($error, abs($moved - [dict get $targets $corner]))}]
      }
      if {$best_error < 0 || $error < $best_error - 1.0} {
        set best $stages_new
        set best_error $error
      }
    }
    set line [format "eco: slices at %.2f um, %d branch stages" [expr {double($row_y) / [$block_db getDbUnitsPerMicron]}] $count]
    foreach corner {SS FF} {
      append line [format ", %s %.1f ps against %.1f" $corner [eco_row_arrival $terms $corner] [dict get $targets $corner]]
    }
    puts "$line, $best stages best, within [format %.1f $best_error] ps"
    if {$best == $count} {
      continue
    }

    # Rebuild the row's branch from the trunk
    foreach term $terms {
      $term disconnect
    }
    lassign [$first getLocation] x y
    dict for {stage inst} $stages {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set feed $trunk
    for {set stage 1} {$stage <= $best} {incr stage} {
      set master [expr {$stage == $best ? $clock_tap_buffer : $clock_chain_buffer}]
      set name clkbuf_slice_row_${row_y}_$stage
      set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block_db "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    foreach term $terms {
      $term connect $feed
    }
    incr changed
  }
  return $changed
}

# Repair in rounds
# Routing the repaired nets again moves hold by a few ps, so a round that
# leaves a hold miss on the new wires is followed by one more.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_parasitics $round
  set hold [eco_hold]
  puts [format "eco: round %d before repair WNS %.1f ps, hold %.1f ps" \
    $round [expr {1e12 * [sta::worst_slack_cmd max]}] $hold]
  if {$round > 1 && $hold >= 0} {
    break
  }

  # Note every cell and its nets as they stand
  array unset before
  array unset pins
  foreach inst [$block_db getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set before([$inst getName]) [[$inst getMaster] getName]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    set pins([$inst getName]) $nets
  }

  # Repair slew and load with the scan controls free
  remove_fillers
  global_route -start_incremental
  if {$round == 1} {
    puts "eco: [eco_balance_branches] slice branches rebuilt"
  }
  foreach port $eco_constant_ports {
    unset_case_analysis [get_ports $port]
  }
  report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/8_eco.before.rpt
  repair_design
  flow_read_sdc

  # Repair setup on the extracted wires
  # Hold repair on placement wires judged the clock of the north region up to
  # 50 ps late and padded the pm_tick input with seven buffers, which cost
  # setup once the wires were extracted. Setup repair here may take such
  # buffers out again where hold allows.
  repair_timing -setup -setup_margin $eco_setup_margin

  # Repair hold at FF in both modes
  # The extracted wires can take a short scan hop below zero, which the
  # placement estimate had passed.
  flow_repair_hold $eco_hold_margin

  # Find what changed
  set changed {}
  set touched {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
    unset -nocomplain before($name)
  }
  foreach name [array names before] {
    foreach net_name $pins($name) {
      set net [$block_db findNet $net_name]
      if {$net ne "NULL"} {
        lappend touched $net
      }
    }
  }
  puts "eco: [llength $changed] cells new or resized, [array size before] removed"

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

  # Fill again
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  set markers 0
  if {[file exists $out_dir/reports/8_eco.drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^violation type} [exec cat $out_dir/reports/8_eco.drc.rpt]]]
  }
  puts "eco: $markers router violations"
}

flow_save 8_eco
