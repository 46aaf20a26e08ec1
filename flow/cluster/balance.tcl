# Clock balance of the cluster on the routed database

# Arrival (ps) of the late rising edge of a clock at a pin
proc late_arrival {pin {clock clk} {scene SS}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return {}
}

proc register_mean {scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set late [late_arrival $pin clk $scene]
    if {$late ne {}} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The gate in front of each tile, and the tile pin behind it
proc tile_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_tile_gate_*.u_icg [string map {\\ {}} [$inst getName]]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_tile_pin {gate} {
  set net [[$gate findITerm GCLK] getNet]
  while 1 {
    set next {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] eq "cgra_tile"} {
        return "[$inst getName]/clk"
      }
      # Behind the repeater, and any buffer that repair put on the way
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq {}} {
      error "no tile behind [$gate getName]"
    }
    set net $next
  }
}

# The leaf buffer of the NoC tree in front of each tile's noc_clk pin
proc noc_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match noc_clk_leaf* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc leaf_tile_pin {leaf} {
  foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "cgra_tile"} {
      return "[[$pin getInst] getName]/noc_clk"
    }
  }
  error "no tile behind [$leaf getName]"
}

# The tile's mean latency from its clk pin to its registers, from its views
proc tile_latency {scene} {
  set channel [open $::env(TILE_BUILD_DIR)/abstract/clk_latency_$scene.txt]
  set latency [string trim [read $channel]]
  close $channel
  return $latency
}

proc add_delays {inst pin count} {
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -buffer_name tile_gate_delay \
      -load_pins [get_pins [$inst getName]/$pin] -location [list [microns $x] [microns $y]]
  }
}

proc add_root_delays {count} {
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clk_root_delay -load_pins [get_pins clkbuf_0_clk/A]
  }
}

# Rounds of delay buffers ahead of the early tiles' gates, the early NoC
# leaves and the register tree's root, until the tile pins of each clock
# agree within STEP at the slow corner, and the tiles' registers (tile pin
# plus the tile's own mean latency) with the top's on the mean of the slow
# and the fast corner. The delay cells and the long nets to the tiles scale
# differently from the top's register tree. Balanced at the slow corner, the
# tiles' registers ran 70 ps ahead of the top's at the fast corner, which
# cost 675 hold buffers, and balanced at the fast corner, they ran 45 ps
# behind at the slow one, over the cluster's 100 ps of skew. MEASURE brings the parasitics up to date,
# EDIT_START and EDIT_END frame the edits of a round. The first round adds
# one buffer at each early side and measures what one buffer adds there; the
# later rounds add as many as the rest of each gap needs at that rate.
proc balance_clocks {measure edit_start edit_end report rounds} {
  set step 10.0
  set sides {}
  foreach gate [tile_gates] {
    lappend sides [list $gate CLK [gate_tile_pin $gate] clk]
  }
  foreach leaf [noc_leaves] {
    lappend sides [list $leaf A [leaf_tile_pin $leaf] noc_clk]
  }
  foreach side $sides {
    set rate([lindex $side 0]) {}
  }
  set root_rate {}

  for {set round 1} {$round <= $rounds} {incr round} {
    $measure
    set slowest [dict create clk 0 noc_clk 0]
    foreach side $sides {
      lassign $side inst pin tile_pin clock
      set arrival($inst) [late_arrival [get_pins $tile_pin] $clock]
      dict set slowest $clock [expr {max([dict get $slowest $clock], $arrival($inst))}]
    }
    set top 0.0
    set tiles 0.0
    foreach scene {SS FF} {
      set latest 0
      foreach side $sides {
        lassign $side inst pin tile_pin clock
        if {$clock eq "clk"} {
          set latest [expr {max($latest, [late_arrival [get_pins $tile_pin] clk $scene])}]
        }
      }
      set top [expr {$top + [register_mean $scene] / 2}]
      set tiles [expr {$tiles + ($latest + [tile_latency $scene]) / 2}]
    }
    if {$round > 1} {
      foreach side $sides {
        set inst [lindex $side 0]
        if {$added($inst) > 0} {
          set rate($inst) [expr {max(5.0, ($arrival($inst) - $before($inst)) / $added($inst))}]
        }
      }
      if {$root_added > 0} {
        set root_rate [expr {max(5.0, ($top - $top_before) / $root_added)}]
      }
    }
    puts $report [format "Round %d: slowest tile pins %.1f ps (clk) and %.1f ps (noc_clk), registers on the mean of SS and FF %.1f ps (top) and %.1f ps (tiles)" \
      $round [dict get $slowest clk] [dict get $slowest noc_clk] $top $tiles]

    $edit_start
    set edits 0
    foreach side $sides {
      lassign $side inst pin tile_pin clock
      set gap [expr {[dict get $slowest $clock] - $arrival($inst)}]
      set before($inst) $arrival($inst)
      set added($inst) 0
      if {$gap > $step} {
        set count [expr {$rate($inst) eq {} ? 1 : max(0, int(round($gap / $rate($inst))))}]
        add_delays $inst $pin $count
        set added($inst) $count
        incr edits $count
      }
      puts $report [format "  %s at %.1f ps: %d delay buffers" $tile_pin $arrival($inst) $added($inst)]
    }
    set gap [expr {$tiles - $top}]
    set top_before $top
    set root_added 0
    if {$gap > $step} {
      set root_added [expr {$root_rate eq {} ? 1 : max(0, int(round($gap / $root_rate)))}]
      add_root_delays $root_added
      incr edits $root_added
    }
    puts $report [format "  register tree: %d buffers ahead of the root" $root_added]
    $edit_end
    if {$edits == 0} {
      break
    }
  }
  $measure
}

# Spread of the tile pins and the means after balancing
proc report_balance {report} {
  foreach scene {SS FF} {
    foreach clock {clk noc_clk} {
      set arrivals {}
      foreach pin [get_pins -of_objects [get_cells u_tile_r*] -filter "name == $clock"] {
        lappend arrivals [late_arrival $pin $clock $scene]
      }
      puts $report [format "After, %s: %s tile pins %.1f to %.1f ps" $scene $clock \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      set latest($clock) [tcl::mathfunc::max {*}$arrivals]
    }
    puts $report [format "After, %s: top registers %.1f ps, tile registers to %.1f ps" $scene \
      [register_mean $scene] [expr {$latest(clk) + [tile_latency $scene]}]]
  }
}
