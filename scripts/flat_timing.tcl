# Flat timing of the top and its slices

proc flat_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

set mode [flat_env FLAT_MODE func]
if {$mode ni {func scan_shift}} {
  flat_fail "unknown mode '$mode', FLAT_MODE is func or scan_shift"
}
set corner [flat_env FLAT_CORNER SS]
set out_dir [flat_env FLAT_OUT build/flat]/$mode/$corner
set slice_dir [flat_env FLAT_SLICE_DIR build/flow/pmon_slice/views]
set top_dir [flat_env FLAT_TOP_DIR build/flow/pmon_top]
set top_spef [flat_env FLAT_TOP_SPEF build/flat/pmon_top.spef]
set sdc_file [flat_env FLAT_SDC constraints/pmon_top.sdc]
set slice_sdc_file [flat_env FLAT_SLICE_SDC constraints/pmon_slice.sdc]
set slice_spef $slice_dir/pmon_slice_$corner.spef
set slices {rx0 rx1 rx2 rx3 tx0 tx1 tx2 tx3}
file mkdir $out_dir

# The lane reports judge the functional mode only
# The tap lanes carry data on functional edges alone; in shift mode they are
# held by the scan controls, and the port budgets are functional figures.
set functional [expr {$mode eq "func"}]

# Read the slice's port budgets and the bus plan's shares
# The lanes' pins are judged against the slice's own budgets, as its
# constraints state them: input latest and earliest, output budget. The
# shares of the top, a lower slice and a channel come from the bus plan and
# may be set for a test.
proc slice_port_budgets {file} {
  if {![file isfile $file]} {
    flat_fail "missing $file, the slice constraints with the port budgets"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set budgets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_budget\s+(input|output)\s+\[get_ports\s+\{?([A-Za-z_]+)\[\*\]\}?\]\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s*$} \
        $line -> kind port max_ps min_ps]} {
      if {$min_ps eq ""} {
        set min_ps 0
      }
      dict set budgets $port [list $kind $max_ps $min_ps]
    }
  }
  foreach {port kind} {tap_in input ft_in input ft_out output} {
    if {![dict exists $budgets $port] || [lindex [dict get $budgets $port] 0] ne $kind} {
      flat_fail "cannot parse the slice port budgets: no set_budget $kind line for $port in $file"
    }
  }
  foreach side {setup hold} {
    set pattern [format {set_clock_uncertainty\s+-%s\s+([\d.]+)\s+\[get_clocks clk_core\]} $side]
    if {![regexp -- $pattern $text -> value]} {
      flat_fail "cannot parse the slice port budgets: no $side uncertainty of clk_core in $file"
    }
    dict set budgets uncertainty_$side $value
  }
  return $budgets
}

proc share_limit {name default} {
  set value [flat_env $name $default]
  if {![string is double -strict $value] || $value < 0} {
    flat_fail "$name is '$value', not a share in ps"
  }
  return $value
}

if {$functional} {
  set port_budgets [slice_port_budgets $slice_sdc_file]
  set top_share_limit [share_limit FLAT_TOP_SHARE 220]
  set slice_share_limit [share_limit FLAT_SLICE_SHARE 140]
  set channel_share_limit [share_limit FLAT_CHANNEL_SHARE 10]
  puts [format "flat: slice port budgets from %s: tap_in %s/%s ps, ft_in %s/%s ps, ft_out output %s ps" \
    $slice_sdc_file {*}[lrange [dict get $port_budgets tap_in] 1 2] {*}[lrange [dict get $port_budgets ft_in] 1 2] \
    [lindex [dict get $port_budgets ft_out] 1]]
  puts [format "flat: shares: top %.1f ps, lower slice %.1f ps, channel %.1f ps" \
    $top_share_limit $slice_share_limit $channel_share_limit]
}

# Check the inputs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
set netlists [list $slice_dir/pmon_slice.v $top_dir/final.v]
foreach file [concat $libs $netlists [list $slice_spef $top_spef $sdc_file]] {
  if {![file isfile $file]} {
    flat_fail "missing $file"
  }
}
puts "flat: $mode mode at $corner, slices from $slice_dir, top from $top_dir"

# Read and link both levels
foreach file $libs {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design pmon_top

# Read the parasitics
# Every read must take at least nine in ten of its level's nets off the
# count of drivers without parasitics, so that a SPEF of another layout,
# or a cut one, stops the run here.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    flat_fail "no count of annotated drivers"
  }
  return [list $open $partial]
}

proc read_level_spef {label file nets args} {
  set before [lindex [unannotated_drivers] 0]
  if {[catch {read_spef {*}$args $file} message]} {
    flat_fail "$file does not fit $label: $message"
  }
  set after [lindex [unannotated_drivers] 0]
  set share [expr {double($before - $after) / $nets}]
  puts [format "flat: %-11s %6d of %6d nets annotated (%.1f%%)" $label [expr {$before - $after}] $nets [expr {100.0 * $share}]]
  if {$share < 0.9} {
    flat_fail "$file annotates [format %.1f [expr {100.0 * $share}]]% of the nets of $label"
  }
}

set drivers [lindex [unannotated_drivers] 0]
read_level_spef pmon_top $top_spef [llength [get_nets *]]
foreach slice $slices {
  read_level_spef u_slice_$slice $slice_spef [llength [get_nets u_slice_$slice/*]] -path u_slice_$slice
}
lassign [unannotated_drivers] open partial
puts "flat: $open of $drivers drivers without parasitics, $partial in part"
report_parasitic_annotation -report_unannotated > $out_dir/unannotated.rpt
if {$partial > 0} {
  flat_fail "$partial drivers with parasitics in part"
}

# Read the constraints
# Only the top's constraints are read, as the top's sign-off reads them, in
# the session's mode. Port budgets then count from the mean clock arrival of
# every register, slice registers included.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

# Count the top's port budgets from the top's own reference
# The constraints take the register nearest the mean clock arrival as the
# outside clock. Flat, the slices' registers would move that mean, so the
# register that the top alone chooses (FLAT_REFERENCE_FILE) is named instead.
# An input delay counts from that register's late arrival for the latest
# data and from its early arrival for the earliest, so the lanes are judged
# the same way.
proc register_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 1 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list [expr {($early + $late) / 2.0}] $early $late]
  }
  return {}
}
set reference_file [flat_env FLAT_REFERENCE_FILE ""]
if {$reference_file eq "" || ![file isfile $reference_file]} {
  flat_fail "no reference register of the top, FLAT_REFERENCE_FILE '$reference_file'"
}
set channel [open $reference_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set reference [string trim [lindex $lines 0]]
# The second line, where there is one, names the mode and corner in which
# the register was chosen.
if {[regexp {^mode (\S+) corner (\S+)} [lindex $lines 1] -> reference_mode reference_corner]
    && ($reference_mode ne $mode || $reference_corner ne $corner)} {
  flat_fail "the reference register in $reference_file was chosen in $reference_mode mode at $reference_corner, not $mode at $corner"
}
if {[llength [get_pins -quiet $reference]] != 1} {
  flat_fail "no pin $reference for the reference register"
}
set ::PMON_CORE_REFERENCE $reference
read_sdc $sdc_file
set reference_times [register_arrival [get_pins $reference]]
if {$reference_times eq ""} {
  flat_fail "no clk_core arrival at the reference register $reference"
}
lassign $reference_times reference_arrival reference_early reference_late
puts [format "flat: port budgets from %s, %.1f ps (early %.1f, late %.1f)" $reference $reference_arrival \
  $reference_early $reference_late]

# Give the memories the slice's derate
# The top's constraints never name them, and they have a typical view only.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
puts [format "flat: mean clock arrival of the registers %.1f ps" [mean_clock_arrival clk_core]]

# Report the worst paths
# Every path group counts, so in shift mode clk_fab as much as clk_core.
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/hold.rpt
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1}
  puts $text
}

# The worst slack of each path group, from the report's end format
proc group_slacks {side} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -format end -digits 1}
  set slacks {}
  set group {}
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+?)\s*$} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set slacks $group $slack
      set group {}
    }
  }
  return $slacks
}
set group_wns [dict create max [group_slacks max] min [group_slacks min]]
foreach side {max min} {
  if {![dict size [dict get $group_wns $side]]} {
    flat_fail "no $side path group found at $corner in $mode mode"
  }
}

# Split paths by level
# Each data path point is charged to the slice that holds its pin, or to
# the top. A slice's share thus starts with the wire from the driver
# outside it, channel included.
proc path_shares {text} {
  set paths {}
  foreach block [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] {
    if {![regexp {Endpoint: (\S+)} $block -> endpoint]} {
      continue
    }
    set latencies [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $block]
    regexp {(-?[\d.]+)\s+slack} $block -> slack
    set start [string first "clock network delay" $block]
    set stop [string first "data arrival time" $block]
    set shares {}
    set order {}
    foreach line [split [string range $block $start $stop] "\n"] {
      if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\(} $line -> delay pin]} {
        continue
      }
      set owner top
      regexp {^(u_slice_[rt]x\d)/} $pin -> owner
      if {![dict exists $shares $owner]} {
        lappend order $owner
        dict set shares $owner 0.0
      }
      dict set shares $owner [expr {[dict get $shares $owner] + $delay}]
    }
    lappend paths [dict create endpoint $endpoint slack $slack order $order shares $shares \
      launch [lindex $latencies 1] capture [lindex $latencies 3]]
  }
  return $paths
}

# The row 4 hop, the feedthrough passage and the port budgets are functional
# figures: in shift mode the lanes carry no functional data, and these reports
# are left out, which the log says.
if {$functional} {
  # Report the row 4 tap hop
  set hop_rows {}
  foreach slice {rx3 tx3} {
    set through [get_pins u_slice_$slice/tap_in*]
    report_checks -path_delay max -through $through -group_path_count 5 -endpoint_path_count 1 \
      -fields {cap fanout} -digits 1 > $out_dir/hop_$slice.rpt
    report_checks -path_delay min -through $through -group_path_count 1 -digits 1 >> $out_dir/hop_$slice.rpt
    with_output_to_variable text {report_checks -path_delay max -through $through -group_path_count 200 \
      -endpoint_path_count 1 -digits 2}
    set paths [path_shares $text]
    if {![llength $paths]} {
      flat_fail "no path through u_slice_$slice/tap_in"
    }
    set worst [lindex $paths 0]
    set largest {}
    foreach path $paths {
      dict for {owner delay} [dict get $path shares] {
        if {![dict exists $largest $owner] || $delay > [dict get $largest $owner]} {
          dict set largest $owner $delay
        }
      }
    }
    set parts {}
    foreach owner [dict get $worst order] {
      lappend parts [format "%s %.1f" $owner [dict get $worst shares $owner]]
    }
    puts [format "flat: row 4 hop into u_slice_%s, %d paths, worst slack %.1f ps at %s" \
      $slice [llength $paths] [dict get $worst slack] [dict get $worst endpoint]]
    puts "flat:   worst path in ps: [join $parts {, }], clock [dict get $worst launch] to [dict get $worst capture]"
    set parts {}
    foreach owner [dict get $worst order] {
      lappend parts [format "%s %.1f" $owner [dict get $largest $owner]]
    }
    puts "flat:   largest of all paths in ps: [join $parts {, }]"
    lappend hop_rows [list $slice $worst $largest]
  }

  # Report the feedthrough passage of each slice
  # Row 4 slices carry no lane, since the top ties their ft_in low.
  set channel [open $out_dir/feedthrough.rpt w]
  puts $channel [format "%-12s %6s %12s %12s %12s" slice paths "worst slack" "largest ps" "mean ps"]
  foreach slice $slices {
    set from [get_pins u_slice_$slice/ft_in*]
    set to [get_pins u_slice_$slice/ft_out*]
    with_output_to_variable text {report_checks -path_delay max -through $from -through $to \
      -group_path_count 600 -endpoint_path_count 1 -digits 2}
    set paths [path_shares $text]
    if {![llength $paths]} {
      puts $channel [format "%-12s %6d" u_slice_$slice 0]
      continue
    }
    set delays [lmap path $paths {dict get $path shares u_slice_$slice}]
    set line [format "%-12s %6d %12.1f %12.1f %12.1f" u_slice_$slice [llength $paths] \
      [dict get [lindex $paths 0] slack] [tcl::mathfunc::max {*}$delays] \
      [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
    puts $channel $line
    puts "flat: feedthrough $line"
  }
  close $channel
} else {
  puts "flat: $mode mode: the row 4 tap hop, feedthrough and port budget reports are functional only and are skipped in this mode"
}

# Check the clock at the slice boundary
# Each slice's registers must be clocked within clock_offset_limit of the
# top's own registers. Arrivals are taken midway between early and late at
# every eighth register clock pin, which keeps the session short.
set clock_offset_limit [flat_env FLAT_CLOCK_OFFSET_LIMIT 100.0]
proc clock_arrivals {pins} {
  set times {}
  set earlies {}
  set lates {}
  set index 0
  foreach pin $pins {
    if {$index % 8 == 0} {
      with_output_to_variable text {report_arrival -digits 1 $pin}
      if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
        lappend earlies $early
        lappend lates $late
      }
    }
    incr index
  }
  if {![llength $times]} {
    flat_fail "no clock arrival at [llength $pins] register clock pins"
  }
  set count [llength $times]
  return [list [expr {[tcl::mathop::+ {*}$times] / $count}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $count \
    [expr {[tcl::mathop::+ {*}$earlies] / $count}] [expr {[tcl::mathop::+ {*}$lates] / $count}]]
}
set register_pins [all_registers -clock_pins -edge_triggered -clock clk_core]
set owned [dict create top {}]
foreach pin $register_pins {
  set owner top
  regexp {^(u_slice_[rt]x\d)/} [get_full_name $pin] -> owner
  dict lappend owned $owner $pin
}
lassign [clock_arrivals [dict get $owned top]] top_mean top_low top_high top_count
set channel [open $out_dir/clock_boundary.rpt w]
puts $channel [format "%-12s %8s %10s %10s %10s %10s %10s" level samples "pin ps" "mean ps" "min ps" "max ps" "offset ps"]
puts $channel [format "%-12s %8d %10s %10.1f %10.1f %10.1f %10s" pmon_top $top_count - $top_mean $top_low $top_high -]
set worst_offset 0.0
set slice_mean {}
foreach slice $slices {
  set label u_slice_$slice
  if {![dict exists $owned $label]} {
    flat_fail "no clk_core registers in $label"
  }
  lassign [clock_arrivals [dict get $owned $label]] mean low high count mean_early mean_late
  with_output_to_variable text {report_arrival -digits 1 [get_pins $label/clk_core]}
  set pin_arrival -
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set pin_arrival [format %.1f [expr {($early + $late) / 2.0}]]
  }
  dict set slice_mean $label $mean
  dict set slice_early $label $mean_early
  dict set slice_late $label $mean_late
  set offset [expr {$mean - $top_mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  set line [format "%-12s %8d %10s %10.1f %10.1f %10.1f %10.1f" $label $count $pin_arrival $mean $low $high $offset]
  puts $channel $line
  puts "flat: clock $line"
}
close $channel
puts [format "flat: %s %s slice registers clocked at most %.1f ps from the top's mean of %.1f ps, limit %.1f ps" \
  $mode $corner $worst_offset $top_mean $clock_offset_limit]

# Report the paths across each slice's edge
# The slices' clocks stand apart from the top's, so the worst setup and
# hold slack of the paths through each slice's pins show what that offset
# leaves. The clock pin is left out.
set channel [open $out_dir/slice_edges.rpt w]
puts $channel [format "%-12s %10s %12s %10s %12s" slice "offset ps" "setup ps" "hold ps" "worst hold through"]
foreach slice $slices {
  set label u_slice_$slice
  set pins [get_pins $label/* -filter "name != clk_core"]
  set edge_slack {}
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -through $pins -format end -digits 1}
    set found ""
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+).*\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint required actual slack]
          && ($found eq "" || $slack < [lindex $found 0])} {
        set found [list $slack $endpoint]
      }
    }
    if {$found eq ""} {
      flat_fail "no $side path through the pins of $label"
    }
    lappend edge_slack {*}$found
  }
  lassign $edge_slack setup setup_end hold hold_end
  set line [format "%-12s %10.1f %12.1f %10.1f %s" $label [expr {[dict get $slice_mean $label] - $top_mean}] $setup $hold $hold_end]
  puts $channel $line
  puts "flat: edge $line"
}
close $channel

# Judge the port budgets of the tap lanes (functional mode)
# A lane leaves a top register, enters row 1 on ft_in or tap_in, passes each
# lower slice from ft_in to ft_out, crosses a channel into the next row and
# ends at tap_in of its row. Slice ports are hierarchical pins, which have no
# arrival of their own: an input is taken at the input pin of the first cell
# inside the slice on the worst path through the port, an output at the
# output pin of the last cell inside before the path leaves. Each pin is
# held to
#   the cumulative budget from the top's reference register's late clock:
#   the top's share, then a lower slice and a channel for each row below
#   (ft_out: and the slice's own share), as the bus plan adds them up;
#   the slice's own port budget, the latest from the mean late clock arrival
#   of its registers and the earliest from their mean early one;
#     input: latest and earliest arrival as given;
#     output: latest period - setup uncertainty - budget, earliest hold
#     uncertainty - minimum.
# Each level's share follows the lane along the worst path through the pin:
# the top's from its reference to the row 1 input, a slice's from its ft_in
# to its ft_out, a channel's from a row's ft_out to the next row's input.
set failures {}
array set row_of {rx0 1 rx1 2 rx2 3 rx3 4 tx0 1 tx1 2 tx2 3 tx3 4}

# The data path of the worst path through a pin, as {pin time} points, the
# first being the launch register's clock pin; empty where no path passes.
proc lane_path {pin side} {
  set name [get_full_name $pin]
  with_output_to_variable text {report_checks -path_delay $side -through $pin -fields {input_pin} -digits 3}
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set start [string first "clock network delay" $text]
  set stop [string first "data arrival time" $text]
  if {![string match "*Startpoint: *" $text] || $start < 0 || $stop < $start} {
    flat_fail "cannot parse the $side path through $name"
  }
  set points {}
  foreach line [split [string range $text $start $stop] "\n"] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time point]} {
      lappend points [list $point $time]
    }
  }
  if {[llength $points] < 3} {
    flat_fail "cannot parse the $side path through $name: [llength $points] points"
  }
  return $points
}

# First and last index of the points inside a slice; the points must run
# together, since a lane passes each slice once.
proc slice_span {points label} {
  set first -1
  set last -1
  set index 0
  foreach point $points {
    if {[string match "$label/*" [lindex $point 0]]} {
      if {$first < 0} {
        set first $index
      } elseif {$last != $index - 1} {
        return {}
      }
      set last $index
    }
    incr index
  }
  if {$first < 0} {
    return {}
  }
  return [list $first $last]
}

# Why a pin carries no lane: tied to a constant, open outside, or no
# constrained path through it.
proc skip_reason {pin} {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return open
  }
  set others 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] eq $name} {
      continue
    }
    incr others
    if {[get_property $other direction] eq "output"
        && [string match -nocase "TIE*" [get_property [get_cells -of_objects $other] ref_name]]} {
      return tied
    }
  }
  incr others [llength [get_ports -quiet -of_objects $net]]
  if {!$others} {
    return open
  }
  return unconstrained
}

# A share of a level: keep its worst lane
proc add_share {levels_var level limit value pin {details {}}} {
  upvar $levels_var levels
  if {![dict exists $levels $level]} {
    dict set levels $level [dict create count 0 over 0 sum 0.0 worst $value where $pin extra $details]
  }
  set entry [dict get $levels $level]
  dict incr entry count
  if {$value > $limit} {
    dict incr entry over
  }
  dict set entry sum [expr {[dict get $entry sum] + $value}]
  if {$value > [dict get $entry worst]} {
    dict set entry worst $value
    dict set entry where $pin
    dict set entry extra $details
  }
  dict set levels $level $entry
}

if {$functional} {
  set period [get_property [get_clocks clk_core] period]
  set setup_uncertainty [dict get $port_budgets uncertainty_setup]
  set hold_uncertainty [dict get $port_budgets uncertainty_hold]
  set pin_rows {}
  set levels {}
  set top_parts {}
  set skipped [dict create tied 0 open 0 unconstrained 0]
  set lane_count 0
  foreach slice $slices {
    set label u_slice_$slice
    set row $row_of($slice)
    set column [string range $slice 0 1]
    set below u_slice_$column[expr {$row - 2}]
    set mean_early [dict get $slice_early $label]
    set mean_late [dict get $slice_late $label]
    foreach port {tap_in ft_in ft_out} {
      lassign [dict get $port_budgets $port] kind budget_max budget_min
      if {$kind eq "input"} {
        set latest $budget_max
        set earliest $budget_min
        set cumulative [expr {$top_share_limit + ($row - 1) * ($slice_share_limit + $channel_share_limit)}]
      } else {
        set latest [expr {$period - $setup_uncertainty - $budget_max}]
        set earliest [expr {$hold_uncertainty - $budget_min}]
        set cumulative [expr {$top_share_limit + ($row - 1) * ($slice_share_limit + $channel_share_limit) \
          + $slice_share_limit}]
      }
      foreach pin [get_pins $label/${port}*] {
        set name [get_full_name $pin]
        set reason [skip_reason $pin]
        if {$reason ne "unconstrained"} {
          dict incr skipped $reason
          continue
        }
        set max_points [lane_path $pin max]
        set min_points [lane_path $pin min]
        if {![llength $max_points] && ![llength $min_points]} {
          dict incr skipped unconstrained
          continue
        }
        foreach side {max min} {
          if {![llength [set ${side}_points]]} {
            flat_fail "no $side path through $name, though a [expr {$side eq "max" ? "min" : "max"}] path passes it"
          }
        }
        incr lane_count
        # The arrival at the pin on each side
        foreach side {max min} {
          set points [set ${side}_points]
          set span [slice_span $points $label]
          if {![llength $span]} {
            flat_fail "cannot follow the $side path through $name into $label"
          }
          lassign $span first last
          if {$kind eq "input"} {
            if {$first == 0} {
              flat_fail "cannot follow the $side path through $name: it starts inside $label"
            }
            set arrival($side) [lindex $points $first 1]
          } else {
            if {$last == [llength $points] - 1} {
              flat_fail "cannot follow the $side path through $name: it ends inside $label"
            }
            set arrival($side) [lindex $points $last 1]
          }
          set span_of($side) $span
        }
        # The shares on the worst (max) path
        lassign $span_of(max) first last
        if {$kind eq "output"} {
          set share [expr {[lindex $max_points $last 1] - [lindex $max_points $first 1]}]
          add_share levels $label $slice_share_limit $share $name
        } elseif {$row == 1} {
          # The top's share, also split by the row 1 port and into the
          # launch clock's offset from the reference and the data path.
          set launch [lindex $max_points 0]
          set share [expr {$arrival(max) - $reference_late}]
          set details [list launch [lindex $launch 0] offset [expr {[lindex $launch 1] - $reference_late}] \
            data [expr {$arrival(max) - [lindex $launch 1]}]]
          add_share levels "top $column" $top_share_limit $share $name $details
          add_share top_parts "top $column into $port" $top_share_limit $share $name $details
          add_share top_parts "top $column data into $port" $top_share_limit [dict get $details data] $name $details
          add_share top_parts "top $column launch clock" Inf [dict get $details offset] $name $details
        } else {
          set previous [slice_span $max_points $below]
          if {![llength $previous] || [lindex $previous 1] >= $first} {
            flat_fail "cannot follow the max path through $name back to $below"
          }
          set share [expr {$arrival(max) - [lindex $max_points [lindex $previous 1] 1]}]
          add_share levels "channel $below-$label" $channel_share_limit $share $name
        }
        # The pin's budgets
        set from_reference [expr {$arrival(max) - $reference_late}]
        set late [expr {$arrival(max) - $mean_late}]
        set early [expr {$arrival(min) - $mean_early}]
        lappend pin_rows [dict create pin $name slice $label row $row share $share from_reference $from_reference \
          cumulative $cumulative late $late latest $latest early $early earliest $earliest]
      }
    }
  }

  # Write the port budget report
  set cumulative_misses {}
  set late_misses {}
  set early_misses {}
  set channel [open $out_dir/port_budgets.rpt w]
  puts $channel "Port budgets of the tap lanes, $mode mode at $corner"
  puts $channel [format "Top's reference %s, late arrival %.1f ps; shares: top %.1f, lower slice %.1f, channel %.1f ps" \
    $reference $reference_late $top_share_limit $slice_share_limit $channel_share_limit]
  puts $channel [format "Slice port budgets from %s: tap_in %s/%s, ft_in %s/%s, ft_out output %s (latest %.1f, earliest %.1f)" \
    $slice_sdc_file {*}[lrange [dict get $port_budgets tap_in] 1 2] {*}[lrange [dict get $port_budgets ft_in] 1 2] \
    [lindex [dict get $port_budgets ft_out] 1] [expr {$period - $setup_uncertainty - [lindex [dict get $port_budgets ft_out] 1]}] \
    [expr {$hold_uncertainty - [lindex [dict get $port_budgets ft_out] 2]}]]
  puts $channel "Mean late clock arrival of each slice's registers: [join [lmap {label value} $slice_late {format "%s %.1f" $label $value}] {, }] ps"
  puts $channel "Mean early clock arrival of each slice's registers: [join [lmap {label value} $slice_early {format "%s %.1f" $label $value}] {, }] ps"
  puts $channel "Arrivals in ps: max at the first cell inside (input) or the last cell inside (output) on the worst path;"
  puts $channel "'ref' from the top's reference, late; 'max own' from the slice's mean late arrival and 'min own' from its mean early one,"
  puts $channel "as an input delay counts from the reference clock; margins are budget less arrival, or arrival less earliest."
  puts $channel [format "Lane pins %d; skipped %d tied, %d open, %d unconstrained" $lane_count \
    [dict get $skipped tied] [dict get $skipped open] [dict get $skipped unconstrained]]
  puts $channel ""
  puts $channel "'share' is the level's share on the pin's worst path: the top's at a row 1 input, a channel's at a lower"
  puts $channel "row's input, the slice's own at ft_out."
  puts $channel [format "%-24s %3s %7s %9s %9s %8s %9s %8s %8s %9s %8s %8s" \
    pin row share "max ref" cumul margin "max own" latest margin "min own" earliest margin]
  foreach entry [lsort -dictionary -index 1 $pin_rows] {
    dict with entry {
      set cumulative_margin [expr {$cumulative - $from_reference}]
      set late_margin [expr {$latest - $late}]
      set early_margin [expr {$early - $earliest}]
      puts $channel [format "%-24s %3d %7.1f %9.1f %9.1f %8.1f %9.1f %8.1f %8.1f %9.1f %8.1f %8.1f" $pin $row \
        $share $from_reference $cumulative $cumulative_margin $late $latest $late_margin $early $earliest $early_margin]
      if {$cumulative_margin < 0} {
        lappend cumulative_misses [list $cumulative_margin $pin]
      }
      if {$late_margin < 0} {
        lappend late_misses [list $late_margin $pin]
      }
      if {$early_margin < 0} {
        lappend early_misses [list $early_margin $pin]
      }
    }
  }

  # The pins that miss a budget, worst first
  foreach {what misses} [list "over the cumulative budget" $cumulative_misses \
      "late for the slice port budget (max)" $late_misses "early for the slice port budget (min)" $early_misses] {
    puts $channel ""
    puts $channel "[llength $misses] lane pins $what"
    foreach miss [lrange [lsort -real -index 0 $misses] 0 49] {
      puts $channel [format "  %-24s by %.1f ps" [lindex $miss 1] [expr {-[lindex $miss 0]}]]
    }
    if {[llength $misses] > 50} {
      puts $channel "  and [expr {[llength $misses] - 50}] more"
    }
  }

  # The shares of each level
  puts $channel ""
  puts $channel [format "%-32s %6s %6s %9s %9s %8s %9s  %s" level lanes over "worst ps" "limit ps" margin "mean ps" where]
  set level_lines {}
  foreach column {rx tx} {
    set order [list "top $column"]
    foreach row {0 1 2} {
      lappend order u_slice_$column$row "channel u_slice_$column$row-u_slice_$column[expr {$row + 1}]"
    }
    foreach level $order {
      if {![dict exists $levels $level]} {
        flat_fail "no lane measured for the share of $level"
      }
      switch -glob -- $level {
        top* {set limit $top_share_limit; set what "top"}
        channel* {set limit $channel_share_limit; set what "channel"}
        default {set limit $slice_share_limit; set what "slice"}
      }
      dict with levels $level {
        set margin [expr {$limit - $worst}]
        puts $channel [format "%-32s %6d %6d %9.1f %9.1f %8.1f %9.1f  %s" $level $count $over $worst $limit $margin \
          [expr {$sum / $count}] $where]
        set line [format "flat: share %s: worst %.1f ps at %s, limit %.1f ps, %d of %d lanes over" \
          $level $worst $where $limit $over $count]
        if {$what eq "top"} {
          append line [format ", launched by %s %.1f ps after the reference, %.1f ps from its own clock" \
            [dict get $extra launch] [dict get $extra offset] [dict get $extra data]]
        }
        puts $line
        if {$margin < 0} {
          set name [expr {$what eq "top" ? "top" : $level}]
          lappend failures [format "%s overruns its share at %s %s: %.1f ps to %s, limit %.1f ps" \
            $name $mode $corner $worst $where $limit]
        }
      }
    }
  }

  # The parts of the top's share, which the bus plan does not split
  puts $channel ""
  puts $channel "The top's share by row 1 port, from the reference and from the launch clock, and the launch clock's"
  puts $channel "offset from the reference (not judged on their own):"
  puts $channel [format "%-32s %6s %6s %9s %9s %9s  %s" part lanes over "worst ps" "limit ps" "mean ps" where]
  foreach part [lsort [dict keys $top_parts]] {
    dict with top_parts $part {
      puts $channel [format "%-32s %6d %6s %9.1f %9s %9.1f  %s" $part $count \
        [expr {[string match "*launch clock" $part] ? "-" : $over}] $worst \
        [expr {[string match "*launch clock" $part] ? "-" : [format %.1f $top_share_limit]}] [expr {$sum / $count}] $where]
    }
  }
  close $channel

  # Detailed paths of the top's worst share in each column, for the layout
  foreach column {rx tx} {
    set pin [get_pins [dict get $levels "top $column" where]]
    report_checks -path_delay max -through $pin -fields {input_pin slew cap fanout net} -digits 1 \
      > $out_dir/top_share_$column.rpt
  }

  puts [format "flat: port budgets: %d lane pins timed at %s, %d skipped (%d tied, %d open, %d unconstrained); report in %s" \
    $lane_count $corner [expr {[tcl::mathop::+ {*}[dict values $skipped]]}] [dict get $skipped tied] \
    [dict get $skipped open] [dict get $skipped unconstrained] $out_dir/port_budgets.rpt]
  foreach {what misses} [list "over their cumulative budget" $cumulative_misses \
      "late for their slice port budget" $late_misses "early for their slice port budget" $early_misses] {
    if {![llength $misses]} {
      puts "flat: port budgets: no lane pin $what"
      continue
    }
    lassign [lindex [lsort -real -index 0 $misses] 0] margin pin
    set message [format "%d lane pins %s at %s %s, worst %s by %.1f ps" [llength $misses] $what $mode $corner $pin [expr {-$margin}]]
    puts "flat: port budgets: $message"
    if {$what eq "over their cumulative budget"} {
      lappend failures $message
    } else {
      lappend failures "$message, missing the slice port budget"
    }
  }
}

# Judge the mode at the corner
# Every failure is told before the session ends.
proc group_text {slacks} {
  join [lmap {group slack} $slacks {format "%s %.1f" $group $slack}] ", "
}
set summary [format "flat: %s %s setup WNS %.1f ps (%s), TNS %.1f ps, hold WNS %.1f ps (%s), TNS %.1f ps" \
  $mode $corner $setup_wns [group_text [dict get $group_wns max]] $setup_tns \
  $hold_wns [group_text [dict get $group_wns min]] $hold_tns]
puts $summary
set worst_group_slack [tcl::mathfunc::min {*}[dict values [dict get $group_wns max]] {*}[dict values [dict get $group_wns min]]]
if {$setup_wns < 0 || $hold_wns < 0 || $worst_group_slack < 0} {
  set failures [linsert $failures 0 [format "negative slack at %s in %s mode: setup WNS %.1f ps, hold WNS %.1f ps" \
    $corner $mode $setup_wns $hold_wns]]
}
if {abs($worst_offset) > $clock_offset_limit} {
  lappend failures [format "slice registers clocked %.1f ps from the top's at %s in %s mode" $worst_offset $corner $mode]
}
set channel [open $out_dir/summary.txt w]
puts $channel $summary
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat: FAIL $failure"
  }
  exit 1
}
puts "flat: PASS $mode $corner"
