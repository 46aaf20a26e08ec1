# Scan insertion by database edits: flop swap after the floorplan, stitching by location after global placement

# Replace every DFFHQN by the SDFH of the same drive and threshold. The two
# masters differ in pin count, so each flop is rebuilt under its own name and
# place. SE goes to scan_en and SI to a shared tie-low until the chains are
# stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set tie_master [$db findMaster [lindex $::tie_low 0]]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm [lindex $::tie_low 1]] connect $tie_net

  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $tie_net
    incr count
  }
  return $count
}

# Clock gates whose test enable synthesis tied low are opened by scan_en, so
# that every gated flop sees the shift clock.
proc connect_gate_test_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || [tied_net $net]} {
      $test_pin disconnect
      $test_pin connect $enable_net
      incr count
    }
  }
  remove_unloaded_ties
  return $count
}

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Scan flops of one clock, as database instances
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# The clock gate that drives a flop's clock pin, or root for an ungated flop
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return root
}

# Core flops in as many horizontal bands as there are chains, each band
# walked west to east in narrow columns that alternate up and down. Bands go
# to the chains in the order of their scan_in pins from north to south.
# Within a band the flops of one clock gate follow each other, in the order
# of the walk, because a shift from one gate's branch to another's meets
# the skew between them, and short links of that kind took most of the
# shift-path hold buffers.
proc order_in_bands {flops chain_count column_width} {
  set by_y [lsort -command compare_y -decreasing $flops]
  set per_band [expr {int(ceil(double([llength $by_y]) / $chain_count))}]
  set width [expr {int($column_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set bands {}
  for {set band 0} {$band < $chain_count} {incr band} {
    set members [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set column [expr {$x / $width}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $inst]
    }
    set groups [dict create]
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
      set inst [lindex $item 2]
      dict lappend groups [clock_gate_of $inst] $inst
    }
    set ordered {}
    dict for {gate members} $groups {
      lappend ordered {*}$members
    }
    lappend bands $ordered
  }
  return $bands
}

proc compare_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# Join one chain from its scan_in port to its scan_out port. SDFH gives only
# QN, so each flop inverts what it passes on. Register k of a chain holds the
# scan_in bit inverted k times, and a chain of odd length ends in an inverter
# so that every chain is transparent from port to port.
proc stitch_chain {index in_port out_port flops record} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set net [[$block findBTerm $in_port] getNet]
  set position 0
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
    set polarity [expr {$position % 2 ? "inverted" : "same"}]
    puts $record [format "%d %d %s %s" $index $position $polarity [string map {\\ {}} [$flop getName]]]
    incr position
  }

  # Port driver, in place of the tie of the RTL
  set port_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set cell [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$index"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  if {[llength $flops] > 0} {
    lassign [[lindex $flops end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  return [llength $flops]
}
