# Slice settings

set design pmon_slice
set netlist [flow_env FLOW_NETLIST build/synth/pmon_slice/synth.v]
set sdc_file [flow_env FLOW_SDC constraints/pmon_slice.sdc]

# Floorplan
set target_utilization 0.46
set utilization_tolerance 0.02

# Room the netlist does not hold yet, in um2: clock tree buffers, and
# about 400 hold buffers at the macro inputs. Placement repair adds a share
# of the cell area, and every port gets a buffer.
set area_allowance {clock_tree 35 hold_buffers 40}
set repair_growth 0.08

# The die holds two columns of four slices with 12 um channels, a south
# region of 50 um and a north region of 30 um, at an aspect of 2.54.
set die_aspect 2.54
set slice_columns 2
set slice_rows 4
set channel_width 12.0
set south_region 50.0
set north_region 30.0

# Snap the width to sites and M5 tracks, and the height to pairs of rows
set width_grid 0.432
set height_grid 0.540
set core_margin 0.540

# Pins
set edge_pin_layer M5
set side_pin_layer M4
set slot_count 4
set lane_width 167
set slot_pin_pitch 0.144
set chain_pin_pitch 0.096
set edge_margin 1.0
set side_pins {clk_core rst_core_n slice_id* alarm_out* scan_en scan_mode scan_in* scan_out*}

# Port buffers
# The tap lanes keep the buffer that placement gives them, beside the pin,
# so that a lane's wire inside the slice starts at its own cell. Flat
# timing charges the wire between two slices' port cells to the channel.
set keep_port_buffers {tap_in* ft_in* ft_out*}
set port_buffers_at_pins {tap_in* ft_in* ft_out*}

# Macros
set deskew_macros {fakeregfile_128x64 u_deskew.*}
# Outline
# Derived from the first synthesis and placement (plan, section Floorplan)
# and kept from then on.
set slice_die {144.72 163.62}

set counter_macros {fakeregfile_* g_bank*}
set deskew_memories 4
set counter_memories 2
set deskew_pair_centres {0.27 0.62}
set deskew_bottom 0.20
set macro_pair_gap 0.54
set macro_halo 1.08
set macro_pin_keepout 3.0

# Power grid
set rail_pitch 0.54
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set m7_strap_pitch 10.8
set macro_strap_pitch 4.0
set m6_m7_cut_pitch 0.078

# Scan
set scan_chain_ports {0 1 2 3}
set sync_first_stage *.stage1*

# Placement
set place_density 0.62
set max_slvt_share 0.35
set setup_margin 0.0

# Picture, in um a pixel
set picture_resolution 0.2

# Routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M7
