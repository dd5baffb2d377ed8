# Slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_master [[ord::get_db] findMaster $twin]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers [expr {[llength [$block getBTerms]] * [$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu) / $dbu}]
set allowance [expr {[tcl::mathop::+ {*}[dict values $area_allowance]] + $port_buffers + $repair_growth * $cell_area}]

# Derive the outline at the die's aspect
# Die width is columns x W + channel and die height rows x H + channels and
# regions; W x H must hold the area, so W solves a quadratic.
proc slice_outline {area} {
  global die_aspect slice_columns slice_rows channel_width south_region north_region
  set fixed_height [expr {($slice_rows - 1) * $channel_width + $south_region + $north_region}]
  set fixed_width [expr {($slice_columns - 1) * $channel_width}]
  set a [expr {$die_aspect * $slice_columns}]
  set b [expr {$die_aspect * $fixed_width - $fixed_height}]
  set c [expr {-$slice_rows * $area}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  return [list $width [expr {$area / $width}]]
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set needed [expr {($cell_area + $scan_growth + $allowance + $tap_estimate + $macro_area) / $target_utilization}]
  lassign [slice_outline $needed] width height
  set height [expr {$height + 2 * $core_margin}]
  set tap_estimate [expr {($height / 0.27) * (ceil($width / 25.0) + 2) * $tap_area}]
}
set die_width [expr {ceil($width / $width_grid) * $width_grid}]
set die_height [expr {ceil($height / $height_grid) * $height_grid}]

# Keep the planned outline
# A netlist a few cells smaller would otherwise give a die one row lower,
# which moves the memories off the north edge and every row of the top.
lassign $slice_die planned_width planned_height
if {$die_width > $planned_width || $die_height > $planned_height} {
  error [format "the netlist needs %.3f x %.3f um, more than the planned %.3f x %.3f um" \
    $die_width $die_height $planned_width $planned_height]
}
set die_width $planned_width
set die_height $planned_height
set outline_report [open $out_dir/reports/outline.rpt w]
puts $outline_report [format "cells %.1f um2, scan growth %.1f, port buffers %.1f, other allowance %.1f, taps %.1f, macros %.1f" \
  $cell_area $scan_growth $port_buffers [expr {$allowance - $port_buffers}] $tap_estimate $macro_area]
puts $outline_report [format "outline %.3f x %.3f um at %.1f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_growth + $allowance + $tap_estimate + $macro_area) / ($die_width * ($die_height - 2 * $core_margin))}]]
close $outline_report
puts [exec cat $out_dir/reports/outline.rpt]

# Keep rows clear of the north and south pins
# A rail under the edge pins can get no via to the straps, and a piece of
# it between macros is then cut off from the grid.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Move the M4 tracks onto whole multiples of their pitch
# With the platform's offset the memory pins meet M4 tracks only from
# origins on a 2.16 um grid, and the highest such origin leaves the counter
# memories 2 um below the north edge.
set m4_layer [[[ord::get_db] getTech] findLayer M4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4_layer]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.048 -y_pitch 0.048

# Place macros by query
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Each pair stands back to back, so both pin edges face the logic
proc place_macro_pairs {names centres bottom} {
  global macro_pair_gap
  set pairs [expr {[llength $names] / 2}]
  if {[llength $names] % 2 != 0 || $pairs != [llength $centres]} {
    error "cannot pair the macros [join $names]"
  }
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [[ord::get_db_block] findInst [lindex $names [expr {2 * $pair}]]]
    set east [[ord::get_db_block] findInst [lindex $names [expr {2 * $pair + 1}]]]
    set width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set centre [lindex $centres $pair]
    set west_x [snap [expr {$centre - $macro_pair_gap / 2.0 - $width}] 0.054]
    set east_x [snap [expr {$west_x + $width + $macro_pair_gap}] 0.054]
    place_macro -macro_name [$west getName] -location [list $west_x $bottom] -orientation R0 -exact
    place_macro -macro_name [$east getName] -location [list $east_x $bottom] -orientation MY -exact
  }
}

# Cut the edges into slots
set chain_width [expr {130 * $chain_pin_pitch}]
set slot_space [expr {$die_width - 2.0 * $edge_margin - $chain_width - 1.0}]
set slot_pitch [expr {$slot_space / $slot_count}]

set deskew [find_macros {*}$deskew_macros]
set counters [find_macros {*}$counter_macros]
set all_macros [find_macros * *]
if {[llength $deskew] == 0 || [llength $counters] == 0} {
  error "no deskew or counter macros found"
}
if {[llength $all_macros] != [llength $deskew] + [llength $counters]} {
  error "macros outside the deskew and counter groups"
}
if {[llength $deskew] != $deskew_memories || [llength $counters] != $counter_memories} {
  error "found [llength $deskew] deskew and [llength $counters] counter memories"
}
# Put macro origins on rows and M4 tracks
# Every memory pin is an M4 strip 24 nm tall, 60 nm above a multiple of
# 144 nm, which the router reaches only when it lies on a track. Origins on
# rows (0.27 um) that put the pins on the tracks recur every 2.16 um from
# 1.62 um.
set macro_grid 2.16
set macro_grid_offset 1.62
proc macro_row {y} {
  global macro_grid macro_grid_offset
  return [expr {$macro_grid_offset + round(($y - $macro_grid_offset) / $macro_grid) * $macro_grid}]
}
set deskew_centres [lmap share $deskew_pair_centres {expr {$share * $die_width}}]
place_macro_pairs $deskew $deskew_centres [macro_row [expr {$deskew_bottom * $die_height}]]

# Put the counter memories in north slot 3
# That slot carries no feedthrough lane, only the register chain band beside
# it, so no ft_out pin lies over a memory and the readout stays short.
set counter_height [expr {[[[[ord::get_db_block] findInst [lindex $counters 0]] getMaster] getHeight] / double($dbu)}]
set counter_bottom [macro_row [expr {$die_height - $core_margin - $counter_height - $macro_grid / 2.0}]]
place_macro_pairs $counters [list [expr {$edge_margin + 3.5 * $slot_pitch}]] $counter_bottom

# Keep logic off the pin edges
# The strip in front of each pin edge stays free for the hold buffers that
# the fast corner asks for at the macro inputs.
foreach name $all_macros {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {$x0 - $macro_halo - $macro_pin_keepout}] $y0 [expr {$x0 - $macro_halo}] $y1]
  } else {
    set region [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $macro_pin_keepout}] $y1]
  }
  create_blockage -region $region -soft
}

# Cut rows and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place edge pins by slot
# Slot j of the north edge lies straight above slot j of the south edge, so
# the pins of stacked slices meet across the channel. The register chain has
# its own band at the centre-side end.
set pin_pitch [expr {min($slot_pin_pitch, floor($slot_pitch / $lane_width / 0.048) * 0.048)}]
if {$pin_pitch < 0.096} {
  error "slots of [format %.2f $slot_pitch] um cannot hold $lane_width pins"
}

proc track_x {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc edge_pin {name x edge} {
  global die_height edge_pin_layer
  set y [expr {$edge eq "south" ? 0.048 : $die_height - 0.048}]
  place_pin -pin_name $name -layer $edge_pin_layer -location [list [track_x $x] $y] \
    -pin_size {0.024 0.096} -force_to_die_boundary
}

proc slot_start {slot} {
  global edge_margin slot_pitch pin_pitch lane_width
  set spread [expr {($lane_width - 1) * $pin_pitch}]
  return [expr {$edge_margin + $slot * $slot_pitch + ($slot_pitch - $spread) / 2.0}]
}

for {set bit 0} {$bit < $lane_width} {incr bit} {
  set offset [expr {$bit * $pin_pitch}]
  edge_pin "tap_in\[$bit\]" [expr {[slot_start 0] + $offset}] south
  for {set lane 0} {$lane < 3} {incr lane} {
    set index [expr {$lane * $lane_width + $bit}]
    edge_pin "ft_in\[$index\]" [expr {[slot_start [expr {$lane + 1}]] + $offset}] south
    edge_pin "ft_out\[$index\]" [expr {[slot_start $lane] + $offset}] north
  }
}

set chain_start [expr {$die_width - $edge_margin - $chain_width}]
for {set bit 0} {$bit < 47} {incr bit} {
  set x [expr {$chain_start + $bit * $chain_pin_pitch}]
  edge_pin "reg_req_in\[$bit\]" $x north
  edge_pin "reg_req_out\[$bit\]" $x south
}
for {set bit 0} {$bit < 83} {incr bit} {
  set x [expr {$chain_start + (47 + $bit) * $chain_pin_pitch}]
  edge_pin "reg_rsp_out\[$bit\]" $x north
  edge_pin "reg_rsp_in\[$bit\]" $x south
}

# Place centre-side pins
# The clock enters at mid-height, with the other side pins around it.
set side_names {}
foreach pattern $side_pins {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend side_names [get_full_name $port]
  }
}
set side_pitch 0.384
set side_y [expr {$die_height / 2.0 - [llength $side_names] / 2.0 * $side_pitch}]
foreach name $side_names {
  place_pin -pin_name $name -layer $side_pin_layer \
    -location [list [expr {$die_width - 0.096}] [expr {round($side_y / 0.048) * 0.048}]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set side_y [expr {$side_y + $side_pitch}]
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $m7_strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Reserve macro straps first
# Over a macro M5 is the only free vertical layer, so its straps are placed
# by the macro grid and the lanes take the tracks between them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

flow_supply_pins_on $supply_pin_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer
