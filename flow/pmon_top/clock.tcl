# Top clock plan

# Trees
# The core tree enters at the centre of the south edge and runs up the
# centre channel to the north region. The fabric tree stays in the north
# region.
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Slice clock pins
# The slices' timing views carry their own insertion delay as clock tree
# paths, and each slice pin must arrive that much before the top's flops.
# The pins leave the flops' tree and hang on a trunk of their own. Build the
# top only on the routed views, never on views of an earlier stage, whose
# latency differs by about 40 ps.
set clock_macro_pins {clk_core}

# Slice trunk
# The slices hang on a trunk of their own from the clock port. It must reach
# the fourth row, 650 um up, in about 300 ps at SS. A trunk of BUFx12 every
# 60 um missed that by 140 ps, so it takes strong LVT stages 150 um apart.
# Each row gets a branch of RVT delay buffers, which scale with the flops'
# tree from SS to FF, where LVT branches left the slices 22 to 51 ps late.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_chain_buffer BUFx4_ASAP7_75t_R
set clock_tap_buffer BUFx12_ASAP7_75t_R

# Branch lengths
# The trunk's long wires do not speed up at FF as the cells do, so a row
# balanced at SS came up to 55 ps late at FF, and hold repair then padded
# 600 slice inputs. Branches are therefore set at FF, first from a rough
# stage delay and then from what the clock tree stage measures.
set clock_balance_corner FF
set clock_stage_delay 17.0
set clock_stage_length 150.0

# Branch stage delays at each corner, as routed
# The ECO sets each branch again on the extracted wires, at both corners.
set clock_stage_delays {SS 30.0 FF 15.5}

# Wires
set clock_wire_layer M5
set clock_min_layer M4
set clock_max_layer M7

# Repair
# Hold is repaired here only where it misses on placement wires, and again
# after global routing and in the ECO.
set clock_setup_margin 5
set clock_hold_margin 0

# Share of the tap hop
# The top's part of a tap lane, from its launch register to the row 1
# slice pin, has 220 ps of the hop, and the slice takes tap_in no earlier
# than 60 ps after its mean clock (bus plan, section Budget revision). The
# slices' views state neither: the whole hop met with time to spare, so
# repair left weak cells on these lanes and the top's part reached 300 ps.
# In the flow alone, the views' checks at the row 1 tap_in pins give way to
# both budgets, counted as the port budgets count: the latest from the late
# arrival of the top's reference register at SS, the earliest from the row
# 1 slices' registers at FF. Margins allow for the routed wires. Before the
# tree is built the budgets bind the data part alone.
set tap_share 220
set tap_share_margin 6
set tap_earliest 60
set tap_earliest_margin 3
proc flow_budget_constraints {} {
  set slices [get_cells {u_slice_rx0 u_slice_tx0}]
  set tap_pins [get_pins -of_objects $slices -filter "name =~ tap_in*"]
  foreach name [lsort -unique [lmap pin $tap_pins {get_property $pin lib_pin_name}]] {
    set_disable_timing -from clk_core -to $name $slices
  }
  set lane_pins [concat $tap_pins [get_pins -of_objects $slices -filter "name =~ ft_in*"]]
  set latest [expr {$::tap_share - $::tap_share_margin}]
  set earliest [expr {$::tap_earliest + $::tap_earliest_margin}]

  # Count from the clocks once the tree is built
  set reference_late ""
  set slice_early ""
  set at [lsearch -exact $::core_outside -reference_pin]
  if {$::clock_tree_built && $at >= 0} {
    lassign [flow_clock_arrival [lindex $::core_outside [expr {$at + 1}]] SS] early reference_late
    foreach slice {u_slice_rx0 u_slice_tx0} {
      lassign [flow_clock_arrival [get_pins $slice/clk_core] FF] early late
      if {$early eq ""} {
        set slice_early ""
        break
      }
      set registers [expr {$early + [slice_insertion FF]}]
      if {$slice_early eq "" || $registers > $slice_early} {
        set slice_early $registers
      }
    }
  }
  if {$reference_late ne "" && $slice_early ne ""} {
    set_max_delay [expr {$reference_late + $latest}] -to $lane_pins
    set_min_delay [expr {$slice_early + $earliest}] -to $tap_pins
  } else {
    set_max_delay -ignore_clock_latency $latest -to $lane_pins
    set_min_delay -ignore_clock_latency $earliest -to $tap_pins
  }
}

# Slice insertion delay at one corner
# The view gives the clock tree path inside the slice as early and late
# tables over the pin's slew. Take the midpoint of both at the slew that the
# top's leaves drive.
set clock_leaf_slew 40.0
set clock_slew_axis {0 5 10 20 40 80 160}
proc slice_insertion {corner} {
  set channel [open $::slice_dir/pmon_slice_$corner.lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -glob $lines {*pin("clk_core")*}]
  set column [lsearch -exact $::clock_slew_axis [format %g $::clock_leaf_slew]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [lsearch -start $start -glob $lines "*timing_type : $kind;*"]
    if {$start < 0 || $at < 0} {
      error "no $kind on clk_core in the $corner view"
    }
    set values [lindex $lines [expr {$at + 2}]]
    regexp {values\("([^"]*)"\)} $values -> values
    lappend times [lindex [split $values ,] $column]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Report the slice clock pins against the top's flops
# A slice's own flops follow its pin by the insertion delay of its view, so
# the gap between the top's mean flop latency and a slice pin should come
# near that delay, and the skew with the slices' internal latency added
# shows what is left over.
proc top_slice_report {stage figures} {
  set channel [open $::out_dir/reports/$stage.slices.rpt w]
  foreach corner {SS FF} {
    set mean [lindex [dict get $figures $corner] 0]
    set gaps {}
    foreach pin [flow_macro_clock_pins] {
      lassign [flow_clock_arrival $pin $corner] early late
      set gap [expr {$mean - ($early + $late) / 2.0}]
      lappend gaps $gap
      puts $channel [format "%s %s: %.1f to %.1f ps, %.1f ps before the top's mean flop" \
        $corner [get_full_name $pin] $early $late $gap]
    }
    puts [format "clock: %s slice pins %.1f to %.1f ps before the top's mean flop latency of %.1f ps, slice insertion %.1f ps" \
      $corner [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $mean [slice_insertion $corner]]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -scenes $corner -digits 1
    report_clock_skew -setup -include_internal_latency -scenes $corner -digits 1
    report_clock_skew -hold -include_internal_latency -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    puts $channel $text
  }
  close $channel
}
