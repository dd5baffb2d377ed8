# Two-corner sessions

# Open a stage with the slow corner for setup and the fast one for hold
# Every stage after the tree reads the SDC with the tree built, so that the
# port budgets count from the registers' mean clock arrival.
proc flow_open_corners {stage {tree_built 1}} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [flow_lib_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::out_dir/$stage.odb
  set ::clock_tree_built $tree_built
  flow_read_sdc
  flow_timing_setup
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Read the constraints of another mode
# Shift mode opens every clock gate and selects the scan inputs, which moves
# the hold checks of the chains, so hold repair runs in that mode as well.
proc flow_mode {mode} {
  set ::SIGNOFF_MODE $mode
  flow_read_sdc
}

# Read the constraints and the block's own repair budgets
# A block may add budgets that only its repair sees, in a procedure named
# flow_budget_constraints. Sign-off reads the constraints alone.
proc flow_read_sdc {} {
  read_sdc $::sdc_file
  flow_update_budgets
}

# Set the block's repair budgets again
# Budgets that count from clock arrivals are set anew once the wires of a
# stage are estimated or extracted.
proc flow_update_budgets {} {
  if {[llength [info procs ::flow_budget_constraints]]} {
    flow_budget_constraints
  }
}

# Clock pins of the memories, as timing pins
proc flow_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::clock_macro_pins {
      lappend pins [get_pins "[$inst getName]/$name"]
    }
  }
  return $pins
}

# Clock arrival at a pin, early and late, at one corner
proc flow_clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 1 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Clock latency and skew at each corner
# Latency is taken midway between early and late at every flop clock pin,
# and clock gates and memories are left out. Returns the mean and spread of
# each corner.
proc flow_clock_report {stage} {
  set channel [open $::out_dir/reports/$stage.clock.rpt w]
  set summary {}
  set flops {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
      lappend flops $pin
    }
  }
  foreach corner {SS FF} {
    set times {}
    foreach pin $flops {
      set arrival [flow_clock_arrival $pin $corner]
      if {[llength $arrival] == 2} {
        lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s: %d flop clock pins, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    puts $channel $line
    lappend summary [format "%s %.1f/%.1f ps" $corner $mean [expr {$high - $low}]]
    dict set figures $corner [list $mean [expr {$high - $low}]]
  }
  foreach pin [flow_macro_clock_pins] {
    foreach corner {SS FF} {
      lassign [flow_clock_arrival $pin $corner] early late
      puts $channel [format "%s %s: %.1f to %.1f ps" $corner [get_full_name $pin] $early $late]
    }
  }
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set skew [sta::redirect_string_end]
  puts $channel $skew
  close $channel
  puts "clock: $stage latency mean and spread [join $summary {, }]"
  return $figures
}

# Repair hold in both modes
# Shift mode opens every clock gate and selects the scan inputs, so the
# chains get their hold repair there. Only ends that miss the margin are
# padded. The kit's delay cells are freed for the padding alone, since one
# HB4xp67 gives about as much delay at FF as three BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc flow_repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  flow_mode scan_shift
  repair_timing -hold -hold_margin $margin -hold_missed_only
  flow_mode func
  set_dont_use $::hold_cells
}

# Extract the routed wires into a SPEF
# The layout tool's own extraction read the top's long clock wires up to
# 14 ps a stage faster than sign-off's, so that hold which the flow passed
# by 9 ps missed at sign-off by 7.5 ps. The routed layout is written as a
# DEF and extracted in a session of the extraction tool that sign-off uses,
# with the kit's cut resistances.
proc flow_extract {spef} {
  set def $::out_dir/extract.def
  write_def $def
  set lefs [flow_lef_files]
  if {[info exists ::extra_lef]} {
    lappend lefs {*}$::extra_lef
  }
  set log [file rootname $spef].extract.log
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_PLATFORM=$::platform_dir \
      {*}$::env(FLOW_EXTRACT_TOOL) -exit -no_splash $::flow_dir/extract.tcl > $log 2>@1} message]} {
    error "flow: extraction failed, see $log: $message"
  }
  if {![file isfile $spef]} {
    error "flow: extraction wrote no $spef, see $log"
  }
  file delete $def
}

# Block the routing layer over the memory pin edges
# Left to itself the router climbs just inside a memory's pin edge and
# stretches the pin inward to reach it, onto the memory's own supply
# strips. Every stage that routes does so under these blockages.
proc flow_block_macro_pins {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::macro_pin_blockage_layer]
  set reach [expr {round($::macro_pin_blockage_width * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $reach}]
    } else {
      set x0 [expr {[$box xMax] - $reach}]
      set x1 [$box xMax]
    }
    odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
  }
}

proc flow_lift_macro_pin_blockages {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::macro_pin_blockage_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
