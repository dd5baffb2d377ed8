# Hold buffers by class

set db_file $::env(HOLD_DB)
if {![file isfile $db_file]} {
  puts "hold: FAIL missing $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Follow a hold buffer to the pins it pads
# Buffers and delay cells are walked through, so a chain of hold buffers
# counts once for each of its cells against the same endpoints.
proc hold_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
          continue
        }
        lappend sinks [list [$next getName] [[$load getMTerm] getName] $master [[$next getMaster] isBlock]]
      }
    }
  }
  return $sinks
}

# Class of one endpoint
proc hold_class {sink} {
  lassign $sink inst pin master block
  if {$inst eq "port"} {
    return "output port"
  }
  if {$pin eq "SI"} {
    return "scan shift (SI)"
  }
  if {$block} {
    if {[string match fakeregfile* $master]} {
      return "memory input"
    }
    regsub {\[.*$} $pin {} pin
    return "slice $pin"
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set name [string map {\\ {}} $inst]
    regsub {\$.*$} $name {} name
    set parts [split $name .]
    regsub -all {\[[0-9]+\]} [lindex $parts 0] {} unit
    regsub {(rx|tx)[0-9]$} $unit {*} unit
    regsub -all {\[[0-9]+\]} [lindex $parts end] {} register
    return "flop D, $unit $register"
  }
  return "other ($master $pin)"
}

set total 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set classes [lsort -unique [lmap sink [hold_sinks $inst] {hold_class $sink}]]
  if {[llength $classes] == 0} {
    set class "no load"
  } elseif {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class "mixed: [join $classes {, }]"
  }
  dict incr counts $class
}
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts [format "hold: %d hold buffers among %d cells of %s, fill and taps aside" $total $cells [$block getName]]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "hold: %6d  %s" $count $class]
}
