# Cluster clock trees and repair. The tree builder makes the core tree for
# the top's registers alone. The SRAMs are then hung on its leaf nets, and the
# eight tile gates on one buffer that taps the tree where the tiles' own
# latency brings their registers level with the top's. The NoC clock gets a
# tree of its own, built by hand, to the eight noc_clk pins.

source flow/common/backend.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corners {SS FF}

read_corners $corners
read_db $build/place/$design.odb
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster cgra_tile]
read_modes $corners
set_mode func

# SRAM and tile gate clock pins off the tree. The tree builder would put
# the SRAMs on one macro tree with the tiles, clocked far from the top's
# registers, and it reaches the tile gates through the whole depth of a
# balanced tree, which then pads every top register by the tiles' own
# latency (the top's registers came out at 620 ps).
proc clock_pin_of {inst} {
  foreach name {clk CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  error "no clock pin on [$inst getName]"
}

set rams {}
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams $inst
  } elseif {[string match u_tile_gate_*.u_icg $name]} {
    lappend gates $inst
  }
}
foreach inst [concat $rams $gates] {
  [clock_pin_of $inst] disconnect
}

# The tree builder gave the NoC clock's eight pins a chain of 14 buffers
# (550 ps) whatever its options, which leaves every NoC input far short of
# hold. That tree is built by hand below.
set_cts_config -skip_nets noc_clk
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 30 \
  -max_slew 50 \
  -no_tree_balance

estimate_parasitics -placement

# Arrival (ps) of the late rising clock edge at a pin, at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return {}
}

proc nearest_leaf {block inst} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# SRAM clock pins on the nearest leaf net of the ungated register tree
foreach ram $rams {
  set leaf [nearest_leaf $block $ram]
  [clock_pin_of $ram] connect [[$leaf findITerm Y] getNet]
  puts "SRAM [$ram getName] clocked from [$leaf getName]"
}

# The tile gates hang on one buffer of their own, whose input taps the net
# of the register tree that lets the tiles' registers arrive with the top's:
# the top's mean arrival, less the tile's own mean latency and the delay
# from the tap to the tile pins.
set register_mean 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set late [late_arrival $pin]
  if {$late ne {}} {
    set register_mean [expr {$register_mean + $late}]
    incr count
  }
}
set register_mean [expr {$register_mean / $count}]

set tile_summary [open $::env(TILE_BUILD_DIR)/final/reports/summary.txt]
set tile_latency [lindex [regexp -inline -line {^clock\.mean\.clk\.SS\s+([-0-9.]+)} [read $tile_summary]] 1]
close $tile_summary

set gate_net [odb::dbNet_create $block tile_gates_clk]
set gate_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] tile_gates_clkbuf]
set x 0
set y 0
foreach gate $gates {
  lassign [$gate getLocation] gx gy
  set x [expr {$x + $gx / [llength $gates]}]
  set y [expr {$y + $gy / [llength $gates]}]
  [clock_pin_of $gate] connect $gate_net
}
$gate_driver setLocation $x $y
$gate_driver setPlacementStatus PLACED
[$gate_driver findITerm Y] connect $gate_net
[$gate_driver findITerm A] connect [$block findNet clk]
global_connect
estimate_parasitics -placement

# Delay from the tap to the tile pins, measured on the port net, then the
# tap whose arrival is closest to what the tiles need
set tile_pins [get_pins -of_objects [get_cells u_tile_r*] -filter "name == clk"]
set pin_mean 0.0
foreach pin $tile_pins {
  set pin_mean [expr {$pin_mean + [late_arrival $pin]}]
}
set pin_mean [expr {$pin_mean / [llength $tile_pins]}]
set port_arrival [late_arrival [get_pins tile_gates_clkbuf/A]]
set wanted [expr {$register_mean - $tile_latency - ($pin_mean - $port_arrival)}]
puts [format "Tile gates: top registers %.1f ps, tile %.1f ps, tap to tile pins %.1f ps, tap wanted at %.1f ps" \
  $register_mean $tile_latency [expr {$pin_mean - $port_arrival}] $wanted]

set tap [$block findNet clk]
set tap_arrival $port_arrival
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set arrival [late_arrival [get_pins [$inst getName]/Y]]
  if {$arrival ne {} && abs($arrival - $wanted) < abs($tap_arrival - $wanted)} {
    set tap [[$inst findITerm Y] getNet]
    set tap_arrival $arrival
  }
}
[$gate_driver findITerm A] disconnect
[$gate_driver findITerm A] connect $tap
puts [format "Tile gates tapped on %s at %.1f ps" [$tap getName] $tap_arrival]

# Each gate drives its tile's clock pin over up to 300 um, with a repeater
# half way
set gate_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gx gy
  foreach pin [$net getITerms] {
    if {[[$pin getInst] getMaster] eq $tile_master} {
      lassign [$pin getAvgXY] found px py
    }
  }
  set repeater [insert_buffer -net [$net getName] -buffer_cell BUFx12_ASAP7_75t_L -buffer_name tile_clk_repeater \
    -location [list [microns [expr {($gx + $px) / 2}]] [microns [expr {($gy + $py) / 2}]]]]
  lappend gate_nets [get_nets -of_objects [get_pins [$gate getName]/GCLK]] \
    [get_nets -of_objects [get_pins [get_name $repeater]/Y]]
}

# Repair took these nets for signal nets and strung small buffers on them,
# which put one tile 60 ps behind the rest, so they are left alone from here
set_dont_touch $gate_nets
detailed_placement

# NoC tree: a buffer beside each tile's noc_clk pin, one for each half of
# the array at the middle of its four, and one at the port. With one
# buffer for four pins, the pins' slew reached 270 ps.
set array_middle 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lassign [[$inst findITerm noc_clk] getAvgXY] found px py
    set array_middle [expr {$array_middle + $px / 8}]
  }
}
set leaves {west {} east {}}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  lassign [[$inst findITerm noc_clk] getAvgXY] found px py
  set leaf [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -buffer_name noc_clk_leaf \
    -load_pins [get_pins [$inst getName]/noc_clk] -location [list [microns $px] [microns $py]]]
  dict lappend leaves [expr {$px < $array_middle ? "west" : "east"}] [list $leaf $px $py]
}
foreach half {west east} {
  set x 0
  set y 0
  set pins {}
  foreach entry [dict get $leaves $half] {
    lassign $entry leaf px py
    set x [expr {$x + $px / 4}]
    set y [expr {$y + $py / 4}]
    lappend pins [get_pins [get_name $leaf]/A]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -buffer_name noc_clk_$half \
    -load_pins $pins -location [list [microns $x] [microns $y]]
}
insert_buffer -net noc_clk -buffer_cell BUFx12_ASAP7_75t_L -buffer_name noc_clk_root
detailed_placement

# Port budgets follow the tree from here on
read_built_modes
set_mode func
estimate_parasitics -placement
report_backend_stage cts_tree $corners

# Hold waits for the ECO. The tile gates sit in the west strip, so the far
# columns' pins arrive up to 170 ps after the near ones until the ECO's
# delay buffers stand, and hold repair on that tree padded 700 tile-to-tile
# paths that had over 100 ps of hold once it was balanced. Balancing on the
# estimates of placement or global routes instead missed the extracted
# arrivals by 50 to 90 ps.
repair_design
repair_timing -setup -setup_margin 10
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
write_stage cts
report_backend_stage cts $corners
