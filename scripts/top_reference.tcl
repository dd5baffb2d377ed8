# Reference register of the top's port budgets

set corner $::env(FLAT_CORNER)
# The constraints choose the register in each mode anew, so the mode is the
# flat session's (FLAT_MODE, func by default).
set mode func
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne ""} {
  set mode $::env(FLAT_MODE)
}
if {$mode ni {func scan_shift}} {
  puts "reference: FAIL unknown mode '$mode', FLAT_MODE is func or scan_shift"
  exit 1
}
set slice_dir $::env(FLAT_SLICE_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_file $::env(FLAT_SDC)
set out_file $::env(FLAT_REFERENCE_FILE)

# Read the top with the slices as their timing views
# This is the session in which the top alone is timed, so the constraints
# pick the same reference register as they do there.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib $slice_dir/pmon_slice_$corner.lib
foreach file [concat $libs [list $top_dir/final.v $top_spef $sdc_file]] {
  if {![file isfile $file]} {
    puts "reference: FAIL missing $file"
    exit 1
  }
}
foreach file $libs {
  read_liberty $file
}
read_verilog $top_dir/final.v
link_design pmon_top
read_spef $top_spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

# Write the register that the core budgets count from
set words $core_outside
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  puts "reference: FAIL the constraints name no reference register"
  exit 1
}
set pin [get_full_name [lindex $words [expr {$at + 1}]]]
set channel [open $out_file w]
puts $channel $pin
puts $channel "mode $mode corner $corner"
close $channel
puts "reference: $mode $corner port budgets count from $pin"
