# Floorplan and scan targets of a placed level: openroad -exit scripts/check_floorplan.tcl
#
# CHECK_DEF is the placed DEF, CHECK_NETLIST the synthesized netlist of the
# tile, CHECK_LEFS the LEFs of hardened blocks at the cluster, and CHECK_FLOW
# the folder of the level's flow scripts.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set failures 0
set checks 0

proc pass {name text} {
  incr ::checks
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::checks
  incr ::failures
  puts "FAIL $name: $text"
}

proc verdict {name faults text} {
  if {[llength $faults]} {
    fail $name "[llength $faults] faults, first [join [lrange $faults 0 4] {; }]"
  } else {
    pass $name $text
  }
}

proc finish {} {
  puts "check_floorplan $::design: $::checks checks, $::failures failed"
  exit [expr {$::failures > 0}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc need_file {name path} {
  if {$path eq "" || ![file isfile $path]} {
    fail $name "no file '$path'"
    finish
  }
}

# Views and the layout
need_file inputs [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    need_file inputs $lef
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set design [$block getName]
if {$design ni {cgra_tile cgra_cluster}} {
  fail inputs "the DEF holds $design, neither cgra_tile nor cgra_cluster"
  finish
}

# Targets of the plan
if {$design eq "cgra_tile"} {
  set top_layer M6
  set scan_chains 5
  set noc_chains {4}
} else {
  set top_layer M7
  set scan_chains 12
  set noc_chains {4 9}
}
set utilization_target 0.56
set utilization_slack 0.01
set channel_max 12.0

# Pin and box helpers
proc pin_box {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return {}
  }
  set box [[lindex $bpins 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {port} {
  set box [pin_box $port]
  if {![llength $box]} {
    return none
  }
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$x0 <= [$die xMin]} {return west}
  if {$x1 >= [$die xMax]} {return east}
  if {$y0 <= [$die yMin]} {return south}
  if {$y1 >= [$die yMax]} {return north}
  return inside
}

proc pin_centre {port} {
  lassign [pin_box $port] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc check_edges {plan} {
  set faults {}
  set count 0
  foreach {edge patterns} $plan {
    foreach pattern $patterns {
      set ports [ports_matching $pattern]
      if {![llength $ports]} {
        lappend faults "no port $pattern"
      }
      foreach port $ports {
        incr count
        set found [pin_edge $port]
        if {$found ne $edge} {
          lappend faults "$port on $found, planned $edge"
        }
      }
    }
  }
  verdict pins/edges $faults "$count pins on their planned edges"
}

# Net tracing through buffers, inverters and clock gates
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port that reaches a clock pin, through the tree and its gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind ne "pin"} {
      return undriven
    }
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|HB|INV)} $master]} {
      set net [[lindex [single_input $inst] 0] getNet]
    } else {
      return "$master [$inst getName]"
    }
  }
  return unknown
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Loads that carry a chain on: scan inputs of flops, scan inputs of hardened
# blocks, the output port, and buffers or inverters on the way
proc chain_steps {net out_port} {
  set steps {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      lappend steps [list end $out_port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend steps [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend steps [list block $inst $index]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach step [chain_steps [$output getNet] $out_port] {
            lappend steps $step
          }
        }
      }
    }
  }
  return $steps
}

# Walk one chain from its input port to its output port. Returns
# {length clocks faults}.
proc trace_chain {chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bterm [$::block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list 0 {} [list "$in_port missing or unconnected"]]
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set seen [dict create]
  while {1} {
    set steps [chain_steps $net $out_port]
    if {[llength $steps] != 1} {
      set what [expr {[llength $steps] ? "branches into [llength $steps]" : "stops"}]
      return [list $length $clocks [list "chain $chain $what after $length registers"]]
    }
    lassign [lindex $steps 0] kind inst index
    if {$kind eq "end"} {
      return [list $length $clocks {}]
    }
    if {[dict exists $seen [$inst getName]]} {
      return [list $length $clocks [list "chain $chain loops at [$inst getName]"]]
    }
    dict set seen [$inst getName] 1
    if {$kind eq "flop"} {
      incr length
      dict set clocks [clock_root [$inst findITerm CLK]] 1
      set next [$inst findITerm QN]
      if {$next eq "NULL"} {
        set next [$inst findITerm Q]
      }
    } else {
      # The tile's chain 4 runs through its NoC registers, the others
      # through core registers.
      incr length
      set clock_pin [expr {$index == 4 ? "noc_clk" : "clk"}]
      dict set clocks [clock_root [$inst findITerm $clock_pin]] 1
      set next [$inst findITerm "scan_out\[$index\]"]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return [list $length $clocks [list "chain $chain ends at [$inst getName]"]]
    }
    set net [$next getNet]
  }
}

proc check_scan {} {
  set faults {}
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lassign [trace_chain $chain] length clocks chain_faults
    lappend lengths $length
    set faults [concat $faults $chain_faults]
    if {![llength $chain_faults] && $length == 0} {
      lappend faults "chain $chain holds no register"
    }
    set wanted [expr {$chain in $::noc_chains ? "noc_clk" : "clk"}]
    set clocks [dict keys $clocks]
    if {[llength $clocks] > 1} {
      lappend faults "chain $chain mixes clocks [join $clocks {, }]"
    } elseif {[llength $clocks] == 1 && $clocks ne $wanted} {
      lappend faults "chain $chain is clocked by $clocks, planned $wanted"
    }
  }
  verdict scan/chains $faults "$::scan_chains chains stitched, each on its own clock, lengths [join $lengths { }]"

  set loose {}
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst]} {
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || [lindex [driver_of $net] 0] eq "none"} {
        lappend loose [$inst getName]
      } else {
        lassign [driver_of $net] kind what
        if {$kind eq "pin" && [string match TIE* [[[$what getInst] getMaster] getName]]} {
          lappend loose [$inst getName]
        }
      }
    }
  }
  verdict scan/stitched $loose "every scan register takes its scan input from a chain"
}

# Supplies and placement of every instance
proc check_instances {} {
  set unplaced {}
  set unpowered {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
      lappend unplaced [$inst getName]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend unpowered "[$inst getName]/[$mterm getName]"
      }
    }
  }
  verdict placement/placed $unplaced "[llength [$::block getInsts]] instances placed"
  verdict supplies $unpowered "every supply pin is on a supply net of its kind"
}

proc check_macros {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    pass macros/legal "no macros"
    return
  }
  set core [$::block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  verdict macros/legal $faults "[llength $macros] macros fixed inside the core, on grid, apart"
}

# Routing layers, in the flow's settings and at the pins
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc check_layers {flow} {
  set settings {}
  foreach script [lsort [glob -nocomplain $flow/*.tcl]] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {line top} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+\w+-(\w+)} $text] {
      lappend settings [file tail $script] $top
    }
  }
  set faults {}
  if {![llength $settings]} {
    lappend faults "no set_routing_layers -signal in $flow/*.tcl"
  }
  foreach {script top} $settings {
    if {$top ne $::top_layer} {
      lappend faults "$script routes signals up to $top"
    }
  }
  verdict layers/flow $faults "the flow routes signals up to $::top_layer"

  set limit [layer_number $::top_layer]
  set faults {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
          lappend faults "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  verdict layers/pins $faults "every signal pin is on $::top_layer or below"
}

# Tile: square outline at the planned utilization, pins facing their
# neighbours. The utilization counts each flop as the scan flop that the
# floorplan puts in its place.
proc netlist_area {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set area 0.0
  set cells 0
  set db [ord::get_db]
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $text] {
    regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} master
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      continue
    }
    incr cells
    set area [expr {$area + [um [$found getWidth]] * [um [$found getHeight]]}]
  }
  return [list $cells $area]
}

proc check_tile {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set faults {}
  if {[$die dx] != [$die dy]} {
    lappend faults [format "die %.3f by %.3f um" [um [$die dx]] [um [$die dy]]]
  }
  if {[$core dx] != [$core dy]} {
    lappend faults [format "core %.3f by %.3f um" [um [$core dx]] [um [$core dy]]]
  }
  verdict outline/square $faults [format "die %.3f um square" [um [$die dx]]]

  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
  need_file outline/utilization $netlist
  lassign [netlist_area $netlist] cells area
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  set text [format "%.1f%% of the core from %d synthesized cells after the scan swap (%.1f um2), planned %.0f%%" \
    [expr {100 * $utilization}] $cells $area [expr {100 * $::utilization_target}]]
  if {$cells == 0 || abs($utilization - $::utilization_target) > $::utilization_slack} {
    fail outline/utilization $text
  } else {
    pass outline/utilization $text
  }

  check_edges {
    west {clk noc_clk rst ctl_* scan_en scan_in* link_w_* chain_in* res_in*}
    east {link_e_* chain_out* res_out* scan_out*}
    north {noc_rst noc_in* link_n_*}
    south {noc_out* link_s_*}
  }

  # An east output lies at the y of the west input that it feeds in the next
  # tile, and a south output at the x of the north input below.
  set pairs {}
  foreach {out in width} {link_e_out link_w_in 68 link_e_in link_w_out 68 chain_out chain_in 50 res_out res_in 72 scan_out scan_in 5} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pairs 1 "$out\[$bit\]" "$in\[$bit\]"
    }
  }
  foreach {out in width} {link_s_out link_n_in 68 link_s_in link_n_out 68 noc_out noc_in 144} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pairs 0 "$out\[$bit\]" "$in\[$bit\]"
    }
  }
  set faults {}
  foreach {axis first second} $pairs {
    if {![llength [pin_box $first]] || ![llength [pin_box $second]]} {
      lappend faults "$first or $second missing"
      continue
    }
    set a [lindex [pin_centre $first] $axis]
    set b [lindex [pin_centre $second] $axis]
    if {$a != $b} {
      lappend faults [format "%s at %.3f um, %s at %.3f um" $first [um $a] $second [um $b]]
    }
  }
  verdict pins/facing $faults "[expr {[llength $pairs] / 3}] pin pairs face each other across the tile"

  # The NoC bus runs down the middle of the tile.
  set xs {}
  foreach port [ports_matching noc_in*] {
    lappend xs [lindex [pin_centre $port] 0]
  }
  if {![llength $xs]} {
    fail pins/noc "no noc_in pins"
  } else {
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set off [expr {abs($centre - $middle) / double([$die dx])}]
    set text [format "noc_in is centred %.1f%% of the width from the middle" [expr {100 * $off}]]
    if {$off > 0.05} {
      fail pins/noc $text
    } else {
      pass pins/noc $text
    }
  }
}

# Cluster: two rows of four tiles in R0 with narrow empty channels, the SRAMs
# at the ends of the west strip with their pins towards the middle
proc tile_instance {row column} {
  return [$::block findInst "u_tile_r${row}_c${column}"]
}

proc check_cluster {} {
  set faults {}
  set missing 0
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set inst [tile_instance $row $column]
      if {$inst eq "NULL"} {
        lappend faults "u_tile_r${row}_c${column} missing"
        incr missing
      } elseif {[$inst getOrient] ne "R0"} {
        lappend faults "u_tile_r${row}_c${column} in [$inst getOrient]"
      }
    }
  }
  verdict tiles/orientation $faults "eight tiles in R0"
  if {$missing} {
    return
  }

  # Channels between neighbours, and the cells in them
  set faults {}
  set channels {}
  set widths {}
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set box [[tile_instance $row $column] getBBox]
      if {$column < 3} {
        set east [[tile_instance $row [expr {$column + 1}]] getBBox]
        set gap [um [expr {[$east xMin] - [$box xMax]}]]
        lappend widths $gap
        if {[$east yMin] != [$box yMin]} {
          lappend faults "u_tile_r${row}_c$column and its east neighbour are not level"
        }
        lappend channels [list [$box xMax] [$box yMin] [$east xMin] [$box yMax]]
        if {$gap < 0 || $gap > $::channel_max} {
          lappend faults [format "channel east of u_tile_r%d_c%d is %.2f um" $row $column $gap]
        }
      }
      if {$row == 0} {
        set south [[tile_instance 1 $column] getBBox]
        set gap [um [expr {[$box yMin] - [$south yMax]}]]
        lappend widths $gap
        if {[$south xMin] != [$box xMin]} {
          lappend faults "u_tile_r0_c$column and the tile below are not aligned"
        }
        lappend channels [list [$box xMin] [$south yMax] [$box xMax] [$box yMin]]
        if {$gap < 0 || $gap > $::channel_max} {
          lappend faults [format "channel south of u_tile_r0_c%d is %.2f um" $column $gap]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set halo [$inst getHalo]
    if {$halo ne "NULL" && max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) > [[ord::get_db_tech] getDbUnitsPerMicron] * $::channel_max} {
      lappend faults "[$inst getName] has a keep-out over $::channel_max um"
    }
  }
  verdict channels/width $faults [format "channels %.2f to %.2f um" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]

  set crowded {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  verdict channels/empty $crowded "no cell stands in a channel between tiles"

  # SRAMs in the west strip, one at each end, pins towards the middle
  set west_edge [[tile_instance 0 0] getBBox]
  set die [$::block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set faults {}
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 2} {
    lappend faults "[llength $srams] SRAMs, planned 2"
  }
  set sides {}
  foreach inst $srams {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {$centre > $middle ? "north" : "south"}]
    lappend sides $side
    if {[$box xMax] > [$west_edge xMin]} {
      lappend faults "[$inst getName] reaches past the west strip"
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
    set pins [expr {$count ? $sum / $count : $centre}]
    if {($side eq "north" && $pins >= $centre) || ($side eq "south" && $pins <= $centre)} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its pins away from the middle"
    }
  }
  if {[lsort $sides] ne {north south}} {
    lappend faults "SRAMs at [join $sides { and }], planned one at each end"
  }
  verdict macros/srams $faults "two SRAMs in the west strip, one at each end, pins towards the middle"

  check_edges {
    west {clk noc_clk s_axis_*}
    east {m_axis_*}
    north {noc_in*}
    south {noc_out*}
  }

  # Each NoC slice over its tile column
  set faults {}
  for {set column 0} {$column < 4} {incr column} {
    set box [[tile_instance 0 $column] getBBox]
    for {set bit [expr {144 * $column}]} {$bit < 144 * ($column + 1)} {incr bit} {
      foreach port [list "noc_in\[$bit\]" "noc_out\[$bit\]"] {
        if {![llength [pin_box $port]]} {
          lappend faults "$port missing"
          continue
        }
        set x [lindex [pin_centre $port] 0]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend faults [format "%s at x %.2f um, outside tile column %d" $port [um $x] $column]
        }
      }
    }
  }
  verdict pins/noc $faults "each NoC slice enters and leaves over its tile column"
}

# Checks
check_instances
check_macros
if {$design eq "cgra_tile"} {
  check_tile
} else {
  check_cluster
}
set flow [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : [expr {$design eq "cgra_tile" ? "flow/tile" : "flow/cluster"}]}]
check_layers $flow
check_scan
finish
