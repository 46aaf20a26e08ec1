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

# The tile's mean latency from its clk pin to its registers, from its views
proc tile_latency {scene} {
  set channel [open $::env(TILE_BUILD_DIR)/abstract/clk_latency_$scene.txt]
  set latency [string trim [read $channel]]
  close $channel
  return $latency
}

# Delay buffers ahead of the tile tree's root, or ahead of everything else
# on the net that it taps, which is the top's register tree
proc add_root_delays {side count} {
  for {set k 0} {$k < $count} {incr k} {
    set root [get_pins clk_tile_root/A]
    if {$side eq "tiles"} {
      set loads $root
    } else {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"] {
        if {[get_full_name $pin] ne "clk_tile_root/A"} {
          lappend loads $pin
        }
      }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clk_${side}_delay -load_pins $loads
  }
}

# Rounds of low-Vt buffers ahead of the root of the register tree or of the
# tile tree, whichever is early, until the tiles' registers (tile pin plus
# the tile's own mean latency) and the top's agree within STEP on the mean
# of the slow and the fast corner. A buffer ahead of either root is shared
# by every register behind it, so it moves no tile pin against another. The
# first round adds one buffer and measures what it gives; the later rounds
# add as many as the rest of the gap needs at that rate. MEASURE brings the
# parasitics up to date, EDIT_START and EDIT_END frame the edits of a round.
proc balance_clocks {measure edit_start edit_end report rounds} {
  set step 10.0
  set rate {}
  set tile_pins [get_pins -of_objects [get_cells u_tile_r*] -filter "name == clk"]
  for {set round 1} {$round <= $rounds} {incr round} {
    $measure
    set top 0.0
    set tiles 0.0
    foreach scene {SS FF} {
      set pin_mean 0.0
      foreach pin $tile_pins {
        set pin_mean [expr {$pin_mean + [late_arrival $pin clk $scene] / [llength $tile_pins]}]
      }
      set top [expr {$top + [register_mean $scene] / 2}]
      set tiles [expr {$tiles + ($pin_mean + [tile_latency $scene]) / 2}]
    }
    set gap [expr {$tiles - $top}]
    if {$round > 1 && $added > 0} {
      set rate [expr {max(5.0, abs($gap - $gap_before) / $added)}]
    }
    puts $report [format "Round %d: registers on the mean of SS and FF %.1f ps (top) and %.1f ps (tiles)" $round $top $tiles]
    set added 0
    set gap_before $gap
    if {abs($gap) > $step} {
      set added [expr {$rate eq {} ? 1 : max(0, int(round(abs($gap) / $rate)))}]
    }
    if {$added == 0} {
      break
    }
    set side [expr {$gap > 0 ? "top" : "tiles"}]
    $edit_start
    add_root_delays $side $added
    puts $report [format "  %d buffers ahead of the %s" $added [expr {$gap > 0 ? "register tree" : "tile tree"}]]
    $edit_end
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

# Registers of the top whose late arrival at SS lies more than FLOOR before
# the top's mean get delay buffers ahead of them on their clock net, up to
# three, until they lie within FLOOR. The
# tree builder balances on estimated wires, and the long branches to the
# east strip came out faster once routed, which took the flat skew at SS
# past its 70 ps target (72.5 ps). The SRAMs' clock pins count like
# registers here, since each hangs on the nearest leaf, and a leaf near the
# south SRAM that held one register took that SRAM 35 ps ahead of the top's
# registers (C44, flat skew 87.6 ps). The timer does not list the SRAMs
# among the registers, so their clock pins are added by name.
proc lift_early_registers {floor report} {
  set mean [register_mean SS]
  set groups {}
  set sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    set late [late_arrival $pin clk SS]
    if {$late ne {} && $late < $mean - $floor} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $groups {
    for {set buffers 1} {$buffers <= 3} {incr buffers} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clk_lift_delay -load_pins $pins
      set ahead [expr {$mean - [late_arrival [lindex $pins 0] clk SS]}]
      if {$ahead <= $floor} {
        break
      }
    }
    puts $report [format "  %d registers on %s lifted by %d buffers, %.1f ps before the top's mean %.1f ps at SS" \
      [llength $pins] $net [expr {min($buffers, 3)}] $ahead $mean]
  }
  return [dict size $groups]
}

