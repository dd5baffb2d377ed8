# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster pmon_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Size the die around the slices
# The centre channel keeps the mirrored column on the site grid and its M5
# pins on the top's tracks (0.216 + k x 0.432 um). Rows start on multiples
# of 4.32 um, where the site rows and the M4 tracks of the side pins meet.
set centre_channel [expr {0.216 + floor(($channel_width - 0.216) / 0.432) * 0.432}]
set row_pitch [expr {floor(($slice_height + $channel_width) / 4.32) * 4.32}]
set row_channel [expr {$row_pitch - $slice_height}]
set first_row [expr {ceil($south_region / 4.32) * 4.32}]
set die_width [expr {2 * $slice_width + $centre_channel}]
set die_height [expr {ceil(($first_row + 3 * $row_pitch + $slice_height + $north_region) / 0.54) * 0.54}]
set outline_report [open $out_dir/reports/outline.rpt w]
puts $outline_report [format "slice %.3f x %.3f um, die %.3f x %.3f um, centre channel %.3f, row channels %.3f, south region %.2f, north region %.2f" \
  $slice_width $slice_height $die_width $die_height $centre_channel $row_channel $first_row \
  [expr {$die_height - $first_row - 3 * $row_pitch - $slice_height}]]
close $outline_report
puts [exec cat $out_dir/reports/outline.rpt]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Leave out the edge rows
# Their outer rails lie on the die edge, where only 7 of the 56 via stacks
# to the straps fit. The clock root buffer in the bottom row dropped 4.5%
# of VSS (run signoff-top-1). Without those rows the outer rails stand
# inside the die and take every via.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($die_height * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Put the M4 tracks on whole multiples of their pitch
# The slices' centre-side pins sit on such tracks in their own frame, and
# every row starts on a multiple of 4.32 um, so they meet the top's tracks
# only with the same grid here.
set m4_layer [[[ord::get_db] getTech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4_layer]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.048 -y_pitch 0.048

# Place the slices
# Clients 0 to 3 stand from south to north, RX in the west column and TX
# mirrored in the east, so every centre side faces the centre channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pmon_slice"} {
    continue
  }
  if {![regexp {^u_slice_(rx|tx)([0-3])$} [$inst getName] -> direction client]} {
    error "slice copy [$inst getName] has no place in the plan"
  }
  set y [expr {$first_row + $client * $row_pitch}]
  if {$direction eq "rx"} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $slice_width}] $y] \
      -orientation MY -exact
  }
}

# Keep logic out of the channels
# Channels carry wires, repeaters and tie cells only, so the global placer
# keeps out and repair may still put buffers there.
set west_edge $slice_width
set east_edge [expr {$die_width - $slice_width}]
set top_row [expr {$first_row + 3 * $row_pitch + $slice_height}]
create_blockage -region [list $west_edge $first_row $east_edge $top_row] -soft
for {set row 1} {$row < 4} {incr row} {
  set low [expr {$first_row + $row * $row_pitch - $row_channel}]
  create_blockage -region [list 0 $low $die_width [expr {$low + $row_channel}]] -soft
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Place the south edge in the cluster's order
# From west to east: byte 0 of rx0, tx0, rx1, tx1, rx2, tx2, rx3, tx3, then
# byte 1 of each up to byte 20, then the 24 alarm bits in the same order.
set order {}
for {set byte 0} {$byte <= 20} {incr byte} {
  foreach client {0 1 2 3} {
    foreach direction {rx tx} {
      for {set bit [expr {8 * $byte}]} {$bit <= min(8 * $byte + 7, 165)} {incr bit} {
        lappend order "tap_$direction$client\[$bit\]"
      }
    }
  }
}
foreach client {0 1 2 3} {
  foreach direction {rx tx} {
    for {set bit 0} {$bit < 3} {incr bit} {
      lappend order "alarm_$direction$client\[$bit\]"
    }
  }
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

set pin_pitch [expr {floor(($die_width - 2 * $edge_margin - $centre_gap) / [llength $order] / 0.048) * 0.048}]
if {$pin_pitch < 0.096} {
  error "the south edge cannot hold [llength $order] pins"
}
set half [expr {[llength $order] / 2}]
set middle [expr {$die_width / 2.0}]
set index 0
foreach name $order {
  set x [expr {$middle - $centre_gap / 2.0 - ($half - $index) * $pin_pitch}]
  if {$index >= $half} {
    set x [expr {$middle + $centre_gap / 2.0 + ($index - $half) * $pin_pitch}]
  }
  edge_pin $name $x south
  incr index
}

# Place the core clock and reset at the centre of the south edge
edge_pin clk_core [expr {$middle - 1.0}] south
edge_pin rst_core_n [expr {$middle + 1.0}] south

# Place the north edge around its centre
set north_names {}
foreach pattern $north_pins {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend north_names [get_full_name $port]
  }
}
set x [expr {$middle - [llength $north_names] / 2.0 * 0.192}]
foreach name $north_names {
  edge_pin $name $x north
  set x [expr {$x + 0.192}]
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

# Find the slices' M7 supply straps
# Each net's straps are listed by their x in the slice's own frame, with the
# middle of the net's pin extent in y.
proc slice_straps {master net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set low {}
  set high {}
  foreach pin [[$master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend low [expr {[$box yMin] / double($dbu)}]
      lappend high [expr {[$box yMax] / double($dbu)}]
    }
  }
  return [list [lsort -real $xs] [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]]
}
foreach net {VDD VSS} {
  lassign [slice_straps $slice_master $net] strap_x($net) pin_middle($net)
}
set straps_per_net [llength $strap_x(VDD)]
if {$straps_per_net != [llength $strap_x(VSS)] || abs(fmod($row_pitch, $m8_strap_pitch)) > 1e-6} {
  error "the slices' straps or rows do not fit the M8 and M9 pitches"
}

# Lay the M8 straps either side of the slices' pin middles
# The drop analysis of sign-off takes a slice's supply current in at the
# middle of that net's pin extent, once on every M7 strap. The M8 straps of
# both nets therefore lie just below and above that line in every row, so
# that neither net's current runs far along the slices' M7 straps. The
# first grid left VSS 1.3 um away and dropped 1.74% (run signoff-top-3).
set lower_net [expr {$pin_middle(VDD) <= $pin_middle(VSS) ? "VDD" : "VSS"}]
set pin_line [expr {$first_row + ($pin_middle(VDD) + $pin_middle(VSS)) / 2.0}]
set m8_offset [expr {fmod($pin_line - $m8_spacing / 2.0 - $m8_width / 2.0, $m8_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_strap_pitch \
  -offset $m8_offset -starts_with [expr {$lower_net eq "VDD" ? "POWER" : "GROUND"}]

# Lay the M9 straps over each slice column's M7 straps
# Each pair of M9 straps takes the gap between a pair of the slices' M7
# straps as its middle, so both nets rise from M7 to M9 with little run on
# M8. The mirrored column has the nets the other way round, so each column
# gets its own pattern, moved inwards where it would leave the die.
set grid_report [open $out_dir/reports/grid.rpt w]
foreach column {west east} {
  if {$column eq "west"} {
    set first(VDD) [lindex $strap_x(VDD) 0]
    set first(VSS) [lindex $strap_x(VSS) 0]
  } else {
    set first(VDD) [expr {$die_width - [lindex $strap_x(VDD) end]}]
    set first(VSS) [expr {$die_width - [lindex $strap_x(VSS) end]}]
  }
  set left_net [expr {$first(VDD) < $first(VSS) ? "VDD" : "VSS"}]
  set gap_middle [expr {($first(VDD) + $first(VSS)) / 2.0}]
  set start [expr {$gap_middle - $m9_spacing / 2.0 - $m9_width}]
  set end [expr {$gap_middle + $m9_spacing / 2.0 + $m9_width + ($straps_per_net - 1) * $m9_strap_pitch}]
  set shift [expr {max(0.0, -$start) - max(0.0, $end - $die_width)}]
  set offset [expr {$start + $shift + $m9_width / 2.0}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_strap_pitch \
    -offset $offset -number_of_straps $straps_per_net -starts_with [expr {$left_net eq "VDD" ? "POWER" : "GROUND"}]
  puts $grid_report [format "%s column: first M9 strap %s at %.3f um, moved %.3f um to stay on the die" \
    $column $left_net $offset $shift]
}
puts $grid_report [format "M8: %s strap at %.3f um modulo %.1f, pin middles VDD %.3f VSS %.3f um above each row" \
  $lower_net $m8_offset $m8_strap_pitch $pin_middle(VDD) $pin_middle(VSS)]
close $grid_report
puts [exec cat $out_dir/reports/grid.rpt]

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the M5 straps to M8 by stacked vias
# M6 and M8 both run across, so the top's own M5 straps reach the M8 straps
# directly, with the V6 cut pitch that the rule deck wants. A stack as tall
# as the M8 strap made M6 landings 1.536 um tall against the deck's 640 nm
# (M6.W.2, run signoff-top-1), so each stack takes six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows 6

# Join the slices' M7 straps from M8
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {pmon_slice} -halo 0
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
pdngen
flow_supply_pins_on $supply_pin_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer
