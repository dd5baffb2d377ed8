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
# They come from the row 4 tap hop, the longest in the bus plan. The first
# budgets gave the top 110 ps to reach ft_in of the row 1 slice and each
# lower slice 150 ps and a 10 ps channel. Flat timing of both routed levels
# (run flat-1) measured up to 215.8 ps for the top's part, so the budgets
# were revised once to give the top 220 ps and each lower slice 140 ps:
#   ft_in:  latest at row 3, 220 + 2 x 140 + 2 x 10 = 520, budget 520
#   ft_out: 889 - 520 - 140 - 27 (uncertainty) = 202, budget 202
#   tap_in: latest at row 4, 520 + 140 + 10 = 670, budget 670, which leaves
#           889 - 670 - 27 = 192 ps inside the slice, setup included
# A tap_in lane of rows 2 to 4 comes through the lower slices, and flat-1
# found none earlier than 68.4 ps after the mean clock at FF. The top pads
# the lanes into row 1, so tap_in arrives no earlier than 60 ps, and the
# slice needs no hold buffers on its own tap lanes.
# The register chain is registered at both ends of each 12 um channel. Input
# and output budgets of 440 ps add up to the period plus the channel, so two
# slices that each meet their budgets also meet the path between them. The
# alarms run down the centre channel to the south region in one cycle and
# take 450.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

proc set_budget {kind ports max_ps {min_ps 0}} {
  upvar outside outside
  set_${kind}_delay {*}$outside -min $min_ps $ports
  set_${kind}_delay {*}$outside -max $max_ps $ports
}

# tap and feedthrough lanes
set_budget input [get_ports {tap_in[*]}] 670 60
set_budget input [get_ports {ft_in[*]}] 520
set_budget output [get_ports {ft_out[*]}] 202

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
