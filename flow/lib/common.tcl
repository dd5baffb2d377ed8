# Flow library

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set flow_dir [file normalize [file dirname [info script]]/..]
set block [flow_env FLOW_BLOCK pmon_slice]
set out_dir [flow_env FLOW_OUT build/flow/$block]
file mkdir $out_dir/reports

proc flow_lib_files {corner} {
  set lib $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib/fakeregfile_128x64.lib $lib/fakeregfile_64x64.lib
  return $files
}

proc flow_lef_files {} {
  set lef $::platform_dir/lef
  return [list $lef/asap7_tech_1x_201209.lef \
    $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef/fakeregfile_128x64.lef $lef/fakeregfile_64x64.lef]
}

# Liberty of one corner, and any extra views the block asks for
proc flow_read_liberty {corner} {
  foreach file [flow_lib_files $corner] {
    read_liberty $file
  }
  if {[info exists ::extra_liberty($corner)]} {
    foreach file $::extra_liberty($corner) {
      read_liberty $file
    }
  }
}

proc flow_read_lef {} {
  foreach file [flow_lef_files] {
    read_lef $file
  }
  if {[info exists ::extra_lef]} {
    foreach file $::extra_lef {
      read_lef $file
    }
  }
}

# Wire values and cells that repair must not use, after the SDC
proc flow_timing_setup {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

proc flow_open {stage {corner SS}} {
  flow_read_liberty $corner
  read_db $::out_dir/$stage.odb
  read_sdc $::sdc_file
  flow_timing_setup
}

proc flow_save {stage} {
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

# Count the cells of each threshold voltage
proc flow_vt_report {file} {
  array set count {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
      }
      incr count($vt)
      incr total
    }
  }
  set channel [open $file w]
  foreach vt {R L SL} {
    set share [expr {$total > 0 ? double($count($vt)) / $total : 0.0}]
    puts $channel [format "%-4s %7d %6.1f%%" $vt $count($vt) [expr {100.0 * $share}]]
  }
  puts $channel [format "all  %7d" $total]
  close $channel
  return [expr {$total > 0 ? double($count(SL)) / $total : 0.0}]
}

# Timing, utilization and threshold voltage reports of a stage
proc flow_report {stage} {
  set prefix $::out_dir/reports/$stage
  report_worst_slack -max > $prefix.wns.rpt
  report_tns > $prefix.tns.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
    -endpoint_path_count 1 -fields {fanout} -digits 1 > $prefix.internal.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_design_area > $prefix.area.rpt
  set slvt [flow_vt_report $prefix.vt.rpt]
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set summary [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, SLVT %.1f%%" \
    $stage $wns $tns $hold [expr {100.0 * $slvt}]]
  puts $summary
  set channel [open $prefix.summary w]
  puts $channel $summary
  puts $channel [string trim [exec cat $prefix.area.rpt]]
  close $channel
  if {$slvt > $::max_slvt_share} {
    puts "WARNING: SLVT share [format %.1f [expr {100.0 * $slvt}]]% is over the limit"
  }
}

# Registers that the settings hold beside their pins, each with its port
proc flow_pinned_registers {} {
  set found {}
  if {![info exists ::pinned_registers]} {
    return $found
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern template} $::pinned_registers {
      if {[regsub $pattern $name $template port]} {
        lappend found [list $inst $port]
      }
    }
  }
  return $found
}

# Keep supply pins on the strap layer only
# Straps below it that end on the die edge would otherwise become pins that
# the parent never joins.
proc flow_supply_pins_on {layer} {
  foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
