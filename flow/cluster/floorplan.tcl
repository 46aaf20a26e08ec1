# Cluster floorplan: tile array, strips and margins, SRAMs, supply grid, pins and guides

source flow/common/views.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
file mkdir $build/floorplan

read_views SS
read_verilog $build/synth/$design.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Blocks and their sizes, from their abstracts
set tile_master [$db findMaster cgra_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_master [$db findMaster fakeram_256x64]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cgra_tile"} {
    set tiles([$inst getName]) $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend rams $inst
  }
}

# Tile origins go on a 0.192 um grid, the common step of the M4 to M7
# tracks, so that every tile pin lies on a track of the cluster
set grid 0.192
set channel 10.0
set pitch_x [snap_up [expr {$tile_width + $channel}] $grid]
set pitch_y [snap_up [expr {$tile_height + $channel}] $grid]

# Rows stop half a channel short of every macro, which leaves the channels
# free of rows and cells and keeps room for routing at the tiles' edges
set halo_x [expr {$channel / 2 + 0.1}]
set halo_y [expr {$channel / 2 + 0.1}]

# Strips and margins, at half density for the top's own logic. The west
# strip holds the SRAMs with rows of at least 14 um beside them, which tap
# cells need. The egress alone goes east.
set density 0.5
set edge [expr {4 * $row_height}]
set margin 12.0
set core_height_estimate [expr {2 * $pitch_y + 2 * $margin}]
set egress_cells [module_cells u_egress]
set logic {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend logic $inst
  }
}
set west_area [expr {[cell_area $logic] - [cell_area $egress_cells]}]
set west_rows [expr {max($ram_width + $halo_x + 14.0, $west_area / ($density * $core_height_estimate))}]
set east_rows [expr {max(14.0, [cell_area $egress_cells] / ($density * $core_height_estimate))}]

set array_x [snap_up [expr {$edge + $west_rows + $halo_x}] $grid]
set array_y [snap_up [expr {$edge + $margin}] $grid]
set array_right [expr {$array_x + 3 * $pitch_x + $tile_width}]
set array_top [expr {$array_y + $pitch_y + $tile_height}]
set core_x1 [snap_up [expr {$array_right + $halo_x + $east_rows}] $site_width]
set core_y1 [expr {$edge + [snap_up [expr {$array_top + $margin - $edge}] $row_height]}]
set die_width [expr {$core_x1 + $edge}]
set die_height [expr {$core_y1 + $edge}]
puts [format "Cluster: die %.3f by %.3f um, tile pitch %.3f by %.3f um" $die_width $die_height $pitch_x $pitch_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# M6 tracks mirror about the tile trees' axis, 26 nm up, so that both margins
# see the same tracks between the supply via stacks
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.026 -y_pitch 0.064
set_routing_layers -signal M2-M7 -clock M2-M7

# Tiles, all R0, row 0 to the north and column 0 to the west
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$array_x + $column * $pitch_x}]
    set y [expr {$array_y + (1 - $row) * $pitch_y}]
    place_macro -macro_name u_tile_r${row}_c${column} -location [list $x $y] -orientation R0
  }
}

# SRAMs at the two ends of the west strip, against the die's west edge.
# Their pins all lie on the macro's west edge, so both are mirrored to face
# east, into the strip. The south one is also flipped, so that the two pin
# columns mirror each other about the middle of the die.
set ram_names {}
foreach inst $rams {
  lappend ram_names [$inst getName]
}
lassign [lsort $ram_names] north_ram south_ram
# place_macro puts the pins on tracks, which lifted the north SRAM's top
# edge 18 nm past the core, so it steps down a track at a time until it fits
set ram_y [expr {$core_y1 - $ram_height}]
place_macro -macro_name $north_ram -location [list $edge $ram_y] -orientation MY
while {[[[$block findInst $north_ram] getBBox] yMax] > [dbu $core_y1]} {
  set ram_y [expr {$ram_y - 0.048}]
  [$block findInst $north_ram] setPlacementStatus PLACED
  place_macro -macro_name $north_ram -location [list $edge $ram_y] -orientation MY
}
place_macro -macro_name $south_ram -location [list $edge $edge] -orientation R180
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows with taps at 25 um, cut round the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Supply grid. M1 and M2 rails along the rows reach M7 by via stacks. M7
# straps run over the whole die and land on the tiles' M6 pins, and an M8
# and M9 mesh carries the supply from the bumps. The cut pitches keep the
# M6-M7 and M8-M9 via arrays at the kit's spacing, also inside the stacks
# from the rails, whose V6 cuts stood 34 nm apart (17,650 markers).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
# The kit gives M7 to M9 the same 0.4 ohm a square, and the bumps feed the
# mesh at points 50 um apart, so both mesh layers are dense. M8 carries a
# pair every 5 um, at the 1 um spacing of wide wires.
add_pdn_stripe -grid cluster -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 4.0
# Every bump column carries three VDD and three VSS straps, alternating,
# under the bump pads. With one strap of each net, the bumps fed a strap of
# 31 squares for every 50 um, and the SRAMs at the west edge, 53 um from a
# bump of one net, dropped 2% of the supply with the tiles' current left
# out. With the nets alternating from column to column instead, the SRAMs
# lay 65 um from the nearest VSS strap and dropped 6.3%.
set bump_pitch 50.0
set bump_x0 [expr {$bump_pitch / 2}]
set strap_width 1.6
set strap_gap 1.0
set group_width [expr {6 * $strap_width + 5 * $strap_gap}]
for {set pair 0} {$pair < 3} {incr pair} {
  set offset [expr {$bump_x0 - $group_width / 2 + 2 * $pair * ($strap_width + $strap_gap)}]
  add_pdn_stripe -grid cluster -layer M9 -width $strap_width -spacing $strap_gap \
    -pitch $bump_pitch -offset $offset
}
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cgra_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAMs' supply pins run east-west on M4, so each SRAM gets its own M5
# and M6 straps up to the cluster's M7
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x64
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid rams -layer M6 -width 0.576 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Supply pins at the bumps
# The bumps stand at 50 um, VDD and VSS alternating along each column, each
# over its own net's strap. Each gets one pin shape on that strap, as long as
# the bump pad (16 um, a third of the pitch) and cut at the strap's end, so
# that the drop analysis feeds the straps where the bumps do and not along
# their whole length.
set pad 16.0
set m9 [[ord::get_db_tech] findLayer M9]
proc strap_near {net layer x} {
  set best {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {![llength $best] || abs($centre - $x) < abs([lindex $best 0] - $x)} {
        set best [list $centre [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $best
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set terms($name) $bterm
}
set bump_count 0
for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  set row 0
  for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lassign [strap_near [$block findNet $name] $m9 [dbu $x]] centre x0 x1 y0 y1
    set bpin [odb::dbBPin_create $terms($name)]
    odb::dbBox_create $bpin $m9 $x0 [expr {max($y0, [dbu [expr {$y - $pad / 2}]])}] \
      $x1 [expr {min($y1, [dbu [expr {$y + $pad / 2}]])}]
    $bpin setPlacementStatus FIRM
    incr bump_count
    incr row
  }
}
puts "Supply pins: $bump_count bumps"

# NoC ports straight over and under the slice pins of each tile column,
# with the NoC reset in the middle of the north edge. The core reset
# enters there too: besides the synchroniser in the west strip it
# gates s_axis_tready at the west edge and m_axis_tvalid at the east edge
# within one period, and from the middle neither path crosses the whole
# die.
for {set column 0} {$column < 4} {incr column} {
  set north $tiles(u_tile_r0_c$column)
  set south $tiles(u_tile_r1_c$column)
  for {set bit 0} {$bit < 144} {incr bit} {
    set port [expr {144 * $column + $bit}]
    place_port "noc_in\[$port\]" north M5 [iterm_centre $north "noc_in\[$bit\]" x]
    place_port "noc_out\[$port\]" south M5 [iterm_centre $south "noc_out\[$bit\]" x]
  }
}
set middle_x [expr {$die_width / 2}]
place_pin_group {noc_rst_n rst_n} north M5 [expr {$middle_x - 0.5}] [expr {$middle_x + 0.5}]

# Scan ports level with the chain pins of the tiles at the two ends of
# each row
for {set row 0} {$row < 2} {incr row} {
  for {set chain 0} {$chain < 5} {incr chain} {
    set port [expr {5 * $row + $chain}]
    place_port "scan_in\[$port\]" west M4 [iterm_centre $tiles(u_tile_r${row}_c0) "scan_in\[$chain\]" y]
    place_port "scan_out\[$port\]" east M4 [iterm_centre $tiles(u_tile_r${row}_c3) "scan_out\[$chain\]" y]
  }
}

# West edge: the ingress lanes in PE-row order from north to south, which
# puts lanes 0 and 1 beside tile row 0, with the stream's control and both
# clocks between lanes 1 and 2. The NoC clock enters here, beside the root
# of its tile tree, since from the north edge its feed to the root had put
# 60 ps more on every NoC pin at FF, which the NoC inputs paid in hold. Test and status ports and
# the ends of the west strip's own chain go to the north end, below the
# SRAM.
set middle_y [expr {$die_height / 2}]
set north_lanes [bus_bits s_axis_tdata 0 63]
set south_lanes [bus_bits s_axis_tdata 64 127]
set stream [concat [bus_bits s_axis_tuser 0 1] s_axis_tlast s_axis_tvalid s_axis_tready clk noc_clk scan_en]
set strip_y0 [expr {$edge + $ram_height + $halo_y}]
set strip_y1 [expr {$core_y1 - $ram_height - $halo_y}]
set test_ports [concat mbist_start mbist_done [bus_bits mbist_fail 0 1] \
  status_bad_packet status_refused_load status_overrun status_pair_error \
  [bus_bits status_overrun_count 0 7]]
set lanes_top [expr {$strip_y1 - 0.4 * [llength $test_ports] - 1.0}]
set lanes_bottom [expr {$strip_y0 + 2.0}]
place_pin_group [concat $test_ports {{scan_in[10]} {scan_out[10]}}] west M4 $strip_y1 [expr {$lanes_top + 0.5}]
place_pin_group $north_lanes west M4 $lanes_top [expr {$middle_y + 2.0}]
place_pin_group $stream west M4 [expr {$middle_y + 1.5}] [expr {$middle_y - 1.5}]
place_pin_group $south_lanes west M4 [expr {$middle_y - 2.0}] $lanes_bottom

# East edge: the egress lanes in the same order, each lane's keep and
# column bits beside its data, and the ends of the east strip's own chain
# below them.
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend lanes [concat \
    [bus_bits m_axis_tdata [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [bus_bits m_axis_tkeep [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [bus_bits m_axis_tuser [expr {3 * $lane}] [expr {3 * $lane + 2}]]]
}
place_pin_group [concat [lindex $lanes 0] [lindex $lanes 1]] east M4 $lanes_top [expr {$middle_y + 2.0}]
place_pin_group {m_axis_tlast m_axis_tvalid m_axis_tready} east M4 [expr {$middle_y + 1.0}] [expr {$middle_y - 1.0}]
place_pin_group [concat [lindex $lanes 2] [lindex $lanes 3]] east M4 [expr {$middle_y - 2.0}] $lanes_bottom
place_pin_group {{scan_in[11]} {scan_out[11]}} east M4 [expr {$lanes_bottom - 0.5}] [expr {$lanes_bottom - 1.0}]

# Scan flops
set swapped [swap_scan_flops scan_en]
set gates [connect_gate_test_enables scan_en]
global_connect
puts "Scan: $swapped flops swapped, $gates clock gate test enables on scan_en"

# Guides for the first placement. Between the SRAMs, the west strip holds
# the ingress along the die edge and the sequencer next to tile column 0.
# The egress fills the east strip.
set strip_x1 [expr {$array_x - $halo_x}]
set ingress_cells [module_cells u_ingress]
set ingress_width [expr {max(4.0, [cell_area $ingress_cells] / ($density * ($strip_y1 - $strip_y0)))}]
set ingress_x1 [snap_up [expr {$edge + $ingress_width}] $site_width]
add_guide ingress [list [list $edge $strip_y0 $ingress_x1 $strip_y1]] $ingress_cells

# Tile clock gates at the leaves of the tile clock tree, over the column
# channels in the margins, in low Vt like the rest of that tree
source flow/cluster/clock_sites.tcl
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
lassign [margin_rows] north_rows south_rows
lassign [margin_sites $tree_leaf_offset(clk)] leaf_xs
foreach inst [$block getInsts] {
  if {![string match u_tile_gate_*.u_icg [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[regexp {^u_tile_r(\d)_c(\d)$} [[$pin getInst] getName] -> row column]} {
      set margin_row [lindex [expr {$row == 0 ? $north_rows : $south_rows}] 0]
      $inst swapMaster $gate_master
      place_clock_cell $inst [lindex $leaf_xs $column] [lindex $margin_row 0] [lindex $margin_row 1]
    }
  }
  if {![$inst isFixed]} {
    error "tile gate [$inst getName] drives no tile"
  }
}

# The status block and the top's reset registers stay in the strip with
# the sequencer. Left free, the fixed gates in the margins drew 30 of them
# out to the margins, and the register tree took 13 levels to reach them.
set control_cells [concat [module_cells u_sequencer] [module_cells u_status] [module_cells u_reset_sync]]
foreach inst [$block getInsts] {
  if {[string match {rst*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend control_cells $inst
  }
}
add_guide sequencer [list [list $ingress_x1 $strip_y0 $strip_x1 $strip_y1]] $control_cells
add_guide egress [list [list [expr {$array_right + $halo_x}] $edge $core_x1 $core_y1]] [module_cells u_egress]

# Spare groups in the west and east strips, off the SRAMs, the band along
# the core's edges and the sites that the tile trees' roots and trunks take
# at the clock tree stage
source flow/common/spares.tcl
set edge_band 2.0
set rams_grown {}
foreach inst $rams {
  set box [$inst getBBox]
  lappend rams_grown [list [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
    [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
}
set keepouts [concat $rams_grown [list \
  [list $edge $edge [expr {$edge + $edge_band}] $core_y1] \
  [list [expr {$core_x1 - $edge_band}] $edge $core_x1 $core_y1] \
  [list $edge $edge $core_x1 [expr {$edge + $edge_band}]] \
  [list $edge [expr {$core_y1 - $edge_band}] $core_x1 $core_y1]]]
set tree_clear 1.0
set tree_cell_width [microns [[$db findMaster BUFx12_ASAP7_75t_L] getWidth]]
foreach clock {clk noc_clk} {
  foreach site [tile_tree_sites $clock] {
    lassign [lmap value $site {microns $value}] x y
    lappend keepouts [list [expr {$x - $tree_clear}] $y [expr {$x + $tree_cell_width + $tree_clear}] [expr {$y + $row_height}]]
  }
}

# The trees' rows in each margin, over the whole width
lassign [margin_rows] north_rows south_rows
set tree_rows [expr {max($tree_row(clk), $tree_row(noc_clk)) + 2}]
foreach rows [list $north_rows $south_rows] {
  set ys [lmap row [lrange $rows 0 [expr {$tree_rows - 1}]] {microns [lindex $row 0]}]
  lappend keepouts [list $edge [tcl::mathfunc::min {*}$ys] $core_x1 [expr {[tcl::mathfunc::max {*}$ys] + $row_height}]]
}
set regions [list \
  [list $edge $edge $strip_x1 $core_y1] \
  [list [expr {$array_right + $halo_x}] $edge $core_x1 $core_y1]]
insert_spare_groups 0 $regions $rams_grown $keepouts 0

save_stage floorplan
report_stage floorplan 0
