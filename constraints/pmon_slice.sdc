# Slice constraints

# select mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift}} {
  error "pmon_slice.sdc: unknown mode $mode"
}

# Timing views are written without port drivers, because a driver on the
# clock port adds its delay to every arc of the view.
set without_drivers 0
if {[info exists ::PMON_WITHOUT_DRIVERS]} {
  set without_drivers $::PMON_WITHOUT_DRIVERS
} elseif {[info exists ::env(PMON_WITHOUT_DRIVERS)]} {
  set without_drivers $::env(PMON_WITHOUT_DRIVERS)
}

# core clock
if {$mode eq "func"} {
  set core_period 889
} else {
  set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry twice the cell derate.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# scan controls
if {$mode eq "func"} {
  # Functional mode holds both scan controls low.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode keeps the flops on their data inputs and the clock gates on their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode forces the reset synchronizer output inactive.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode selects the chains and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
if {!$without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, in ps from the mean clock arrival at the slice registers.
# They come from the row 4 tap hop, the longest in the bus plan: the launch
# register in the south region reaches ft_in of the row 1 slice after about
# 110 ps, each slice passes a lane through in about 150 ps (its height plus
# one slot of sideways shift), and each 12 um channel adds about 10 ps.
#   ft_in:  latest at row 3, 110 + 2 x 150 + 2 x 10 = 430, budget 430
#   ft_out: 889 - 430 - 150 - 27 (uncertainty) = 282, budget 280
#   tap_in: latest at row 4, 430 + 150 + 10 = 590, budget 590, which leaves
#           889 - 590 - 27 = 272 ps inside the slice, setup included
# The register chain is registered at both ends of each 12 um channel. Input
# and output budgets of 440 ps add up to the period plus the channel, so two
# slices that each meet their budgets also meet the path between them. The
# alarms run down the centre channel to the south region in one cycle and
# take 450.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

proc set_budget {kind ports max_ps} {
  upvar outside outside
  set_${kind}_delay {*}$outside -min 0 $ports
  set_${kind}_delay {*}$outside -max $max_ps $ports
}

# tap and feedthrough lanes
set_budget input [get_ports {tap_in[*]}] 590
set_budget input [get_ports {ft_in[*]}] 430
set_budget output [get_ports {ft_out[*]}] 280

# register chain
set_budget input [get_ports {reg_req_in[*]}] 440
set_budget input [get_ports {reg_rsp_in[*]}] 440
set_budget output [get_ports {reg_req_out[*]}] 440
set_budget output [get_ports {reg_rsp_out[*]}] 440

# alarms
set_budget output [get_ports {alarm_out[*]}] 450

# The top ties slice_id to a constant, so any budget holds. It is timed as an
# ordinary core input to keep its logic constrained without an exception.
set_budget input [get_ports {slice_id[*]}] 300

# scan chains
# The row 1 chain ends run about 650 um to the top's north-edge scan pins, so
# scan_out leaves the slice within 262 ps of the clock to keep that run
# inside one functional period.
set_budget input [get_ports {scan_in[*]}] 300
set_budget output [get_ports {scan_out[*]}] 600

# reset
# rst_core_n is asynchronous and reaches only the first stage of the reset
# synchronizer. Bound it to one functional period.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_core_n]
# Hold is left out because the synchronizer resolves a late edge.
set_false_path -hold -from [get_ports rst_core_n]
