# Placement checks for continuous integration

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
flow_open 3_place
estimate_parasitics -placement
set failures {}

# Check endpoints
# An endpoint that only a set_max_delay times (the reset synchronizer's
# first stage) is listed by check_setup, so it counts here when it has a
# finite slack.
if {![check_setup -no_clock -generated_clocks -loops]} {
  lappend failures "unclocked registers, loops or generated clocks"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
foreach line [split $listed "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {[llength $pin] > 0 && [get_property $pin slack_max] > 1e29} {
    lappend failures "unconstrained endpoint [string trim $line]"
  }
}

# Check macros
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set site [[lindex [$block_db getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "[$inst getName] leaves the die"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[$box xMin] % $site_width != 0 || [$box yMin] % $site_height != 0} {
    lappend failures "[$inst getName] is off the site grid"
  }
}

# Check supplies
foreach inst [$block_db getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] has no supply"
    }
  }
}
# Cells are not legal yet, so the grid is checked as at the floorplan and
# every supply pin must be on a net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# Write the netlist and the layout for the checks that follow
file mkdir $out_dir/ci
write_verilog $out_dir/ci/placed.v
write_def $out_dir/ci/placed.def
flow_report ci

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "ci: placement checks pass"
