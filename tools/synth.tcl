# Synthesis of one level

lassign $argv top out_dir file_list sdc_file black_boxes
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir
puts "synthesis: $top into $out_dir on $threads threads"

# read the slow corner, cells first for the units
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT SLVT"}]
foreach vt $vt_list {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# read the timing view of a black box once its layout has one
if {[info exists ::env(SYNTH_BOX_LIBS)]} {
  foreach file $::env(SYNTH_BOX_LIBS) {
    puts "synthesis: black box view $file"
    read_liberty $file
  }
}

# read wires and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Every flop must have a scan twin, because the layout swaps DFFHQNx1..x3 for
# SDFHx1..x3 after the floorplan. DFFHQx4 stores the other polarity, the
# layout takes no falling-edge flop, and the flop with an asynchronous set
# and clear has no twin at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# keep registers by name and polarity for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
set channel [open $file_list]
set files [split [string trim [read $channel]] "\n"]
close $channel
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files
link_design

# keep every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# build the netlist
synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
puts "synthesis: wrote $out_dir/synth.v"

# report results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/electrical.rpt

# count cells by threshold voltage, with and without buffers
array set count {R 0 L 0 SL 0 other 0}
array set logic {R 0 L 0 SL 0 other 0}
set buffers 0
set registers 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq "" || [get_property $cell is_macro] || [string match fakeregfile* $ref]} {
    incr macros
    if {$cell_area ne ""} {
      set macro_area [expr {$macro_area + $cell_area}]
    }
    continue
  }
  set area [expr {$area + $cell_area}]
  set vt other
  regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt
  incr count($vt)
  if {[get_property $cell is_buffer] || [string match TIE* $ref]} {
    incr buffers
  } else {
    incr logic($vt)
  }
  if {[string match DFF* $ref]} {
    incr registers
  }
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
set channel [open $out_dir/vt.rpt w]
puts $channel [format "%-28s %8s %8s" "" cells share]
foreach vt {R L SL other} {
  set share [expr {$total ? 100.0 * $count($vt) / $total : 0.0}]
  puts $channel [format "%-28s %8d %7.1f%%" "threshold $vt" $count($vt) $share]
}
puts $channel [format "%-28s %8d" "all cells" $total]
puts $channel [format "%-28s %8d" "buffers and ties" $buffers]
puts $channel [format "%-28s %8d" "without buffers and ties" [expr {$total - $buffers}]]
puts $channel [format "%-28s %8d" "flops" $registers]
puts $channel [format "%-28s %8d" "macros and black boxes" $macros]
puts $channel [format "%-28s %8.1f" "cell area (um2)" $area]
puts $channel [format "%-28s %8.1f" "macro area (um2)" $macro_area]
close $channel
set slvt [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
puts [format "synthesis: %d cells, %d without buffers, SLVT %.1f%%" $total [expr {$total - $buffers}] $slvt]
