# Cluster clock trees and repair. The tree builder makes the core tree for
# the top's registers alone. The SRAMs are then hung on its leaf nets, and
# the tile trees of both clocks are built by hand with the same cells and
# wire lengths on every branch. The core one taps the register tree where
# the tiles' own latency brings their registers level with the top's.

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
proc late_arrival {pin {scene SS}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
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

# Tile trees, matched by construction (flow/cluster/clock_sites.tcl). The
# gates were placed at the leaves of the core tree with the floorplan, and
# the NoC tree gets a leaf buffer at the same place in its own rows.
source flow/cluster/clock_sites.tcl
set buffer_master BUFx12_ASAP7_75t_L
set tree_nets {}
set tree_cells {}

set gate_leaves {}
foreach gate $gates {
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[regexp {^u_tile_r(\d)_c(\d)$} [[$pin getInst] getName] -> row column]} {
      dict set gate_leaves $row $column [list $gate CLK]
      lappend tree_nets [[$gate findITerm GCLK] getNet]
      lappend tree_cells $gate
    }
  }
}
lassign [build_tile_tree clk $gate_leaves [dbu $tree_root_x(clk)] $tree_root_side(clk) $tree_repeaters $buffer_master] clk_root nets
lappend tree_nets {*}$nets

set noc_leaves {}
lassign [margin_sites $tree_leaf_offset(noc_clk)] noc_xs
dict for {row columns} [tile_grid] {
  dict for {column tile} $columns {
    set pin [$tile findITerm noc_clk]
    $pin disconnect
    set leaf [clock_buffer noc_clk_leaf_r${row}_c$column $buffer_master]
    set margin [margin_row [expr {$row == 0 ? "north" : "south"}] $tree_row(noc_clk)]
    place_clock_cell $leaf [lindex $noc_xs $column] [lindex $margin 0] [lindex $margin 1]
    set net [clock_net noc_clk_leaf_r${row}_c$column]
    [$leaf findITerm Y] connect $net
    $pin connect $net
    dict set noc_leaves $row $column [list $leaf A]
    lappend tree_nets $net
    lappend tree_cells $leaf
  }
}
lassign [build_tile_tree noc_clk $noc_leaves [dbu $tree_root_x(noc_clk)] $tree_root_side(noc_clk) $tree_repeaters $buffer_master] noc_root nets
lappend tree_nets {*}$nets

# The NoC port beside the root drives it directly
[$noc_root findITerm A] connect [$block findNet noc_clk]

foreach net $tree_nets {
  foreach pin [$net getITerms] {
    lappend tree_cells [$pin getInst]
  }
}
global_connect
estimate_parasitics -placement

# The core tree's root taps the register tree where the tiles' registers
# come out level with the top's, on the mean of the slow and fast corner:
# the top's mean arrival, less the tile's own mean latency and the delay
# from the root's input to the tile pins.
proc tile_latency {scene} {
  set channel [open $::env(TILE_BUILD_DIR)/abstract/clk_latency_$scene.txt]
  set latency [string trim [read $channel]]
  close $channel
  return $latency
}

proc register_mean {scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set late [late_arrival $pin $scene]
    if {$late ne {}} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

[$clk_root findITerm A] connect [$block findNet clk]
estimate_parasitics -placement
set tile_pins [get_pins -of_objects [get_cells u_tile_r*] -filter "name == clk"]
set wanted 0.0
foreach scene {SS FF} {
  set pin_mean 0.0
  foreach pin $tile_pins {
    set pin_mean [expr {$pin_mean + [late_arrival $pin $scene] / [llength $tile_pins]}]
  }
  set root_arrival [late_arrival [get_pins [$clk_root getName]/A] $scene]
  set top_mean($scene) [register_mean $scene]
  set wanted [expr {$wanted + ($top_mean($scene) - [tile_latency $scene] - ($pin_mean - $root_arrival)) / 2}]
  puts [format "Tile tree at %s: top registers %.1f ps, tile %.1f ps, root to tile pins %.1f ps" \
    $scene $top_mean($scene) [tile_latency $scene] [expr {$pin_mean - $root_arrival}]]
}

set tap [$block findNet clk]
set tap_arrival [expr {([late_arrival [get_pins [$clk_root getName]/A] SS] + [late_arrival [get_pins [$clk_root getName]/A] FF]) / 2}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set arrival [expr {([late_arrival $pin SS] + [late_arrival $pin FF]) / 2}]
  if {abs($arrival - $wanted) < abs($tap_arrival - $wanted)} {
    set tap [[$inst findITerm Y] getNet]
    set tap_arrival $arrival
  }
}
[$clk_root findITerm A] disconnect
[$clk_root findITerm A] connect $tap
puts [format "Tile tree root wanted at %.1f ps, tapped on %s at %.1f ps" $wanted [$tap getName] $tap_arrival]

# Double spacing on the tile trees. With the default rule the north side
# came out 12 ps behind its mirror image at the slow corner on the same
# lengths (run C15). Double width as well made the north wires hop over
# the via stacks of the supply straps (C16). The north side still lies
# about 9 ps behind (C20).
create_ndr -name tile_tree -spacing *2
foreach net $tree_nets {
  assign_ndr -ndr tile_tree -net [$net getName]
}

# The rows of the tile trees stay free of other cells in both margins. The
# NoC inputs' hold buffers filled the north margin's rows (1,500 of them,
# none in the south) and their wires pushed the north tree nets off their
# tracks, so the north half came out behind its mirror image. Fixed cells
# in those rows, the trees' own among them, are left out of the blockages.
lassign [margin_rows] north_rows south_rows
set tree_rows [expr {max($tree_row(clk), $tree_row(noc_clk)) + 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]
foreach rows [list $north_rows $south_rows] {
  set ys [lmap row [lrange $rows 0 [expr {$tree_rows - 1}]] {lindex $row 0}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [expr {[tcl::mathfunc::max {*}$ys] + $row_height}]
  set gaps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMax] > $low && [$box yMin] < $high} {
      lappend gaps [list [$box xMin] [$box xMax]]
    }
  }
  set x [$die xMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_low gap_high
    if {$gap_low > $x} {
      odb::dbBlockage_create $block $x $low $gap_low $high
    }
    set x [expr {max($x, $gap_high)}]
  }
  if {$x < [$die xMax]} {
    odb::dbBlockage_create $block $x $low [$die xMax] $high
  }
}

# Repair took the tile trees' nets for signal nets and strung small buffers
# on them, so they and their cells are left alone from here
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
set_dont_touch [get_cells [lsort -unique [lmap inst $tree_cells {$inst getName}]]]
detailed_placement

# Port budgets follow the tree from here on
read_built_modes
set_mode func
estimate_parasitics -placement
report_backend_stage cts_tree $corners

# Hold waits for the ECO, which balances the tile tree against the
# register tree on extracted wires. Hold repair ahead of the balance padded
# paths for an imbalance that the ECO then removed.
repair_design
repair_timing -setup -setup_margin 10
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
write_stage cts
report_backend_stage cts $corners
