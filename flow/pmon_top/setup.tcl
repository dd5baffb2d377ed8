# Top settings

set design pmon_top
set netlist [flow_env FLOW_NETLIST build/synth/pmon_top/synth.v]
set sdc_file [flow_env FLOW_SDC constraints/pmon_top.sdc]

# Slice views
set slice_dir [flow_env FLOW_SLICE_DIR build/flow/pmon_slice/views]
set extra_lef [list $slice_dir/pmon_slice.lef]

# Read each corner's slice view with the cells
# The two-corner sessions after placement read only the list of cell
# libraries, so the view joins that list. Without it those stages left
# every path into and out of a slice untimed.
rename flow_lib_files flow_cell_lib_files
proc flow_lib_files {corner} {
  return [concat [flow_cell_lib_files $corner] [list $::slice_dir/pmon_slice_$corner.lib]]
}

# Port buffers
# The data ports keep the buffer that placement gives them. The clocks,
# resets and scan controls fan out through trees of their own.
set keep_port_buffers {tap_* alarm_* ahb_* pm_tick scan_in* scan_out*}

# Floorplan
set channel_width 12.0
set south_region 50.0
set north_region 30.0
set slice_halo 0.54

# Pins
set edge_pin_layer M5
set edge_margin 2.0
set centre_gap 6.0
set north_pins {ahb_* pm_tick clk_fab rst_fab_n scan_en scan_mode scan_in* scan_out*}

# Power grid
set rail_pitch 0.54
set m5_strap_pitch 5.4
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_strap_pitch 10.8
set m8_width 1.6
set m8_spacing 1.0
set m9_strap_pitch 10.8
set m9_width 1.6
set m9_spacing 1.0
set m8_m9_cut_pitch 0.114

# Scan
set scan_chain_ports {32 33 34 35}
set sync_first_stage *.stage1*

# Placement
set place_density 0.55
set max_slvt_share 0.35
set setup_margin 0.0

# Registers held beside their pins: each instance pattern gives its port,
# and the check allows each a distance of pinned_distance from it
set pinned_distance 10.0
set pinned_registers {
  {^u_alarm_return_(rx|tx)([0-3])\.edge_alarm\[([0-2])\].*$} {alarm_\1\2[\3]}
  {^u_tick_path\.tick_input.*$} {pm_tick}
}

# Picture, in um a pixel
set picture_resolution 0.5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
