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

set corner [flat_env FLAT_CORNER SS]
set out_dir [flat_env FLAT_OUT build/flat]/$corner
set slice_dir [flat_env FLAT_SLICE_DIR build/flow/pmon_slice/views]
set top_dir [flat_env FLAT_TOP_DIR build/flow/pmon_top]
set top_spef [flat_env FLAT_TOP_SPEF build/flat/pmon_top.spef]
set sdc_file [flat_env FLAT_SDC constraints/pmon_top.sdc]
set slice_spef $slice_dir/pmon_slice_$corner.spef
set slices {rx0 rx1 rx2 rx3 tx0 tx1 tx2 tx3}
file mkdir $out_dir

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
puts "flat: $corner corner, slices from $slice_dir, top from $top_dir"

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
# Only the top's constraints are read, as the top's sign-off reads them.
# Port budgets then count from the mean clock arrival of every register,
# slice registers included.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# Count the top's port budgets from the top's own reference
# The constraints take the register nearest the mean clock arrival as the
# outside clock. Flat, the slices' registers would move that mean, so the
# register that the top alone chooses (FLAT_REFERENCE_FILE) is named instead.
proc register_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 1 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}
set reference_file [flat_env FLAT_REFERENCE_FILE ""]
if {$reference_file eq "" || ![file isfile $reference_file]} {
  flat_fail "no reference register of the top, FLAT_REFERENCE_FILE '$reference_file'"
}
set channel [open $reference_file]
set reference [string trim [read $channel]]
close $channel
if {[llength [get_pins -quiet $reference]] != 1} {
  flat_fail "no pin $reference for the reference register"
}
set ::PMON_CORE_REFERENCE $reference
read_sdc $sdc_file
puts [format "flat: port budgets from %s, %.1f ps" $reference [register_arrival [get_pins $reference]]]

# Give the memories the slice's derate
# The top's constraints never name them, and they have a typical view only.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
puts [format "flat: mean clock arrival of the registers %.1f ps" [mean_clock_arrival clk_core]]

# Report the worst paths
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

# Check the clock at the slice boundary
# Each slice's registers must be clocked within clock_offset_limit of the
# top's own registers. Arrivals are taken midway between early and late at
# every eighth register clock pin, which keeps the session short.
set clock_offset_limit [flat_env FLAT_CLOCK_OFFSET_LIMIT 100.0]
proc clock_arrivals {pins} {
  set times {}
  set index 0
  foreach pin $pins {
    if {$index % 8 == 0} {
      with_output_to_variable text {report_arrival -digits 1 $pin}
      if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    incr index
  }
  if {![llength $times]} {
    flat_fail "no clock arrival at [llength $pins] register clock pins"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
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
foreach slice $slices {
  set label u_slice_$slice
  if {![dict exists $owned $label]} {
    flat_fail "no clk_core registers in $label"
  }
  lassign [clock_arrivals [dict get $owned $label]] mean low high count
  with_output_to_variable text {report_arrival -digits 1 [get_pins $label/clk_core]}
  set pin_arrival -
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set pin_arrival [format %.1f [expr {($early + $late) / 2.0}]]
  }
  set offset [expr {$mean - $top_mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  set line [format "%-12s %8d %10s %10.1f %10.1f %10.1f %10.1f" $label $count $pin_arrival $mean $low $high $offset]
  puts $channel $line
  puts "flat: clock $line"
}
close $channel
puts [format "flat: %s slice registers clocked at most %.1f ps from the top's mean of %.1f ps, limit %.1f ps" \
  $corner $worst_offset $top_mean $clock_offset_limit]

# Judge the corner
set summary [format "flat: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
if {$setup_wns < 0 || $hold_wns < 0} {
  flat_fail "negative slack at $corner"
}
if {abs($worst_offset) > $clock_offset_limit} {
  flat_fail [format "slice registers clocked %.1f ps from the top's at %s" $worst_offset $corner]
}
puts "flat: PASS $corner"
