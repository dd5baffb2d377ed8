# Scan flop swap and stitching

# ASAP7 scan flops have only QN. DFFHQN keeps its polarity on SDFH, while
# DFFHQx4 (Q) needs an inverter on D so that QN carries the old Q.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    set twin [scan_twin $old]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set q_term [expr {[string match DFFHQx4* $old] ? "Q" : "QN"}]
    set clock_net [[$inst findITerm CLK] getNet]
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm $q_term] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$q_term eq "Q"} {
      set vt [lindex [split $twin _] end]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_d_inv"]
      set inverted_net [odb::dbNet_create $block "${name}_d_n"]
      [$inverter findITerm A] connect $d_net
      [$inverter findITerm Y] connect $inverted_net
      set d_net $inverted_net
      incr inverted
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $d_net
    if {$q_net ne "NULL"} {
      [$flop findITerm QN] connect $q_net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  return [list $swapped $inverted]
}

# Clock port behind a clock pin, through buffers and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Snake one chain towards its scan output
# The band nearest the port comes last and runs towards it, so the last flop,
# whose path to the port is the longer one, stands next to the pin.
proc scan_order {members out_port band} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [[$block findBTerm $out_port] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  set sum_x 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend rows([expr {$y / $band}]) [list $inst $x]
    incr sum_x $x
  }
  set bands [lsort -integer [array names rows]]
  if {abs($port_row - [lindex $bands 0]) < abs($port_row - [lindex $bands end])} {
    set bands [lreverse $bands]
  }
  set last_increasing [expr {$port_x * [llength $members] >= $sum_x}]
  set ordered {}
  set left [llength $bands]
  foreach row $bands {
    incr left -1
    set increasing [expr {$left % 2 == 0 ? $last_increasing : !$last_increasing}]
    foreach flop [lsort -integer [expr {$increasing ? "-increasing" : "-decreasing"}] -index 1 $rows($row)] {
      lappend ordered [lindex $flop 0]
    }
  }
  return $ordered
}

# Stitch chains by location
# Flops of one clock are taken in bands from south to north, snaking east
# and west, and cut into equal chains, and each chain is snaked again towards
# its scan output. Each clock gets chains in proportion to its flops. No chain
# may end on a synchronizer's first stage.
proc scan_stitch {in_ports out_ports first_stage} {
  set block [ord::get_db_block]
  set band [expr {int(2.7 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      lassign [$inst getLocation] x y
      lappend flops($root) [list $inst $x $y]
    }
  }
  set roots [lsort [array names flops]]
  set total 0
  foreach root $roots {
    incr total [llength $flops($root)]
  }
  set chains [llength $in_ports]
  set left $chains
  foreach root $roots {
    set share [expr {$root eq [lindex $roots end] ? $left : max(1, round(double($chains) * [llength $flops($root)] / $total))}]
    set share [expr {min($share, $left - ([llength $roots] - [lsearch $roots $root] - 1))}]
    set allotted($root) $share
    incr left -$share
  }
  set chain 0
  foreach root $roots {
    array unset rows
    foreach flop $flops($root) {
      lappend rows([expr {[lindex $flop 2] / $band}]) $flop
    }
    set ordered {}
    foreach row [lsort -integer [array names rows]] {
      set order [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -integer $order -index 1 $rows($row)] {
        lappend ordered [lindex $flop 0]
      }
    }
    set per_chain [expr {int(ceil(double([llength $ordered]) / $allotted($root)))}]
    for {set part 0} {$part < $allotted($root)} {incr part} {
      set members [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
      set members [scan_order $members [lindex $out_ports $chain] $band]
      if {[string match $first_stage [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
      set previous [[$block findBTerm [lindex $in_ports $chain]] getNet]
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
      }
      scan_drive_port [lindex $out_ports $chain] $previous
      puts "scan: chain [lindex $in_ports $chain] on $root, [llength $members] flops"
      incr chain
    }
  }
  return $total
}

# Drive a scan output from the chain's last net
# The RTL ties scan outputs low. The port moves to a buffer on the chain,
# and a tie cell left without loads is removed.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set name [regsub -all {[][]} $port _]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create $block "${name}chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  if {$old_net eq "NULL"} {
    return
  }
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      return
    }
  }
  $old_net rename "${name}tie"
}
