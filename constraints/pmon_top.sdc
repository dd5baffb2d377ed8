# Top constraints

# select mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift}} {
  error "pmon_top.sdc: unknown mode $mode"
}

# Timing views are written without port drivers, because a driver on a
# clock port adds its delay to every arc of the view.
set without_drivers 0
if {[info exists ::PMON_WITHOUT_DRIVERS]} {
  set without_drivers $::PMON_WITHOUT_DRIVERS
} elseif {[info exists ::env(PMON_WITHOUT_DRIVERS)]} {
  set without_drivers $::env(PMON_WITHOUT_DRIVERS)
}

# clocks
if {$mode eq "func"} {
  set core_period 889
  set fabric_period 2500
} else {
  set core_period 10000
  set fabric_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls
if {$mode eq "func"} {
  # Functional mode holds both scan controls low.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode keeps the flops on their data inputs and the clock gates on their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode forces every reset synchronizer output inactive.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode selects the chains and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
if {!$without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {alarm_*}]
set_load 10 [get_ports -filter "direction == output" {ahb_*}]
set_load 5 [get_ports {scan_out[*]}]

# port budgets, in ps from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fab]

# Flat timing with the slices' registers in the session names a register of
# the top's own, nearest the top's mean, so that the budgets count from the
# same clock as at the top alone.
if {[info exists ::PMON_CORE_REFERENCE]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins $::PMON_CORE_REFERENCE]]
}

proc set_budget {kind clock ports max_ps {add {}}} {
  set_${kind}_delay {*}$clock -min 0 {*}$add $ports
  set_${kind}_delay {*}$clock -max $max_ps {*}$add $ports
}

# taps and tick
set_budget input $core_outside [get_ports {tap_*}] 320
set_budget input $core_outside [get_ports pm_tick] 480

# alarm returns
set_budget output $core_outside [get_ports {alarm_*}] 355

# AHB-Lite slave
set_budget input $fabric_outside [get_ports -filter "direction == input" {ahb_*}] 1100
set_budget output $fabric_outside [get_ports -filter "direction == output" {ahb_*}] 1100

# scan chains
# Chains 0 to 31 run through the slices and chains 32 to 34 through the top's
# core flops. Chain 35 holds the top's fabric flops, since the stitching gives
# each clock chains in proportion to its flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# In functional mode scan_en and scan_mode are held low, so the chains carry
# no data and nothing outside drives scan_in or samples scan_out on a
# functional edge. The ports still keep a bound: one period less a nominal
# 30 ps outside, enough for a register and a short wire at the edge. That
# leaves room for the 650 um run between a row 1 slice and the north edge.
if {$mode eq "func"} {
  set scan_budget 30
} else {
  set scan_budget 300
}
set_budget input $core_outside [get_ports $core_scan_in] $scan_budget
set_budget output $core_outside [get_ports $core_scan_out] $scan_budget
set_budget input $fabric_outside [get_ports {scan_in[35]}] $scan_budget
set_budget output $fabric_outside [get_ports {scan_out[35]}] $scan_budget

# resets
# Both reset pins are asynchronous and reach only reset synchronizers, the
# core one also the fabric side's level synchronizer. Bound them to one core period.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_core_n rst_fab_n}]
# Hold is left out because the synchronizers resolve a late edge.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
# Each slice resynchronizes the core reset level on its own, so its pin is an
# endpoint of the asynchronous path. Bound the run to every slice likewise.
set_max_delay -ignore_clock_latency 889 -to [get_pins {u_slice_*/rst_core_n}]
# Hold is left out at the slice pins for the same reason.
set_false_path -hold -to [get_pins {u_slice_*/rst_core_n}]

# clock domain crossings
# Every crossing passes a two-stage synchronizer or is held data behind a
# synchronized handshake. Bound each direction to the capturing period, so
# the data settles before its qualifier is seen.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold is left out because the synchronizers resolve a late edge.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The same bound for the answer to the fabric side.
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold is left out for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
