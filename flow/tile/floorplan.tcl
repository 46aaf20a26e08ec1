# Tile floorplan: outline, supply grid, pins, taps, scan flops and placement regions

source flow/common/views.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
file mkdir $build/floorplan

read_views SS
read_verilog $build/synth/$design.v
link_design $design
read_constraints

# Scan flops
# The swap comes ahead of the outline, because the 56% counts the cells that
# placement starts from, and each SDFH is 0.27 um wider than its DFFHQN.
set swapped [swap_scan_flops scan_en]
set gates [connect_gate_test_enables scan_en]
puts "Scan: $swapped flops swapped, $gates clock gate test enables on scan_en"

# Square outline at 56% of the cell area after the swap, in whole rows, with
# two rows of margin all round for the edge pins
set cell_area [cell_area [[ord::get_db_block] getInsts]]
set utilization 0.56
set rows [expr {int(ceil(sqrt($cell_area / $utilization) / $row_height))}]
set core_side [expr {$rows * $row_height}]
set margin [expr {2 * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]
puts [format "Tile outline: %.2f um2 of cells, %d rows, die %.3f um square" $cell_area $rows $die_side]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Supply grid: rails on M1 and M2 along the rows, a VDD and VSS pair of
# straps every 5.4 um on M5 and M6, and the M6 straps as the tile's pins.
# The M6 pairs are centred on the core, so that no row is more than 3.3 um
# from a VDD strap. With the first pair at the core's bottom edge, the top
# rows were 5.2 um away, the last strap missed the M5 straps, and the NoC
# input buffers there dropped 0.45% of the supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.613
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# West edge, north to south: PE row 0, then both clocks, reset, sequencer
# control and scan enable in the middle, then PE row 1. Scan inputs close
# each row's group, so that chains 0 and 1 run in the north half. The
# clock pins sit at the middle of the edge, because the cluster feeds tile
# row 0 from the north margin and row 1 from the south margin and matches
# the two by mirror symmetry.
set middle [expr {$die_side / 2}]
set edge_gap 1.0
set centre_gap 3.0

set row0 [concat \
  {scan_in[0]} \
  [interleave [bus_bits link_w_in 0 33] [bus_bits link_w_out 0 33]] \
  [bus_bits chain_in 0 24] \
  [bus_bits res_in 0 35] \
  {scan_in[1]}]
set row1 [concat \
  {scan_in[2]} \
  [interleave [bus_bits link_w_in 34 67] [bus_bits link_w_out 34 67]] \
  [bus_bits chain_in 25 49] \
  [bus_bits res_in 36 71] \
  {scan_in[3]}]
set control [concat \
  scan_en rst ctl_swap [bus_bits ctl_slot 0 2] \
  clk noc_clk \
  ctl_active ctl_drained [bus_bits ctl_error 0 1] {scan_in[4]}]

place_pin_group $row0 west M4 [expr {$die_side - $edge_gap}] [expr {$middle + $centre_gap}]
place_pin_group $control west M4 [expr {$middle + $centre_gap - 0.5}] [expr {$middle - $centre_gap + 0.5}]
place_pin_group $row1 west M4 [expr {$middle - $centre_gap}] $edge_gap

# East edge: each output at the y of the west input that it feeds in the
# next tile, and each input at the y of the west output that feeds it
set east_pairs {}
for {set bit 0} {$bit < 68} {incr bit} {
  lappend east_pairs "link_e_out\[$bit\]" "link_w_in\[$bit\]" "link_e_in\[$bit\]" "link_w_out\[$bit\]"
}
for {set bit 0} {$bit < 50} {incr bit} {
  lappend east_pairs "chain_out\[$bit\]" "chain_in\[$bit\]"
}
for {set bit 0} {$bit < 72} {incr bit} {
  lappend east_pairs "res_out\[$bit\]" "res_in\[$bit\]"
}
for {set chain 0} {$chain < 5} {incr chain} {
  lappend east_pairs "scan_out\[$chain\]" "scan_in\[$chain\]"
}
place_pins_opposite $east_pairs east M4

# North edge, west to east: PE column 0, the NoC slice in the middle with
# its reset, then PE column 1
set noc_half 8.0
set column0 [interleave [bus_bits link_n_in 0 33] [bus_bits link_n_out 0 33]]
set column1 [interleave [bus_bits link_n_in 34 67] [bus_bits link_n_out 34 67]]
place_pin_group $column0 north M5 $edge_gap [expr {$middle - $noc_half - 1.0}]
place_pin_group {noc_rst} north M5 [expr {$middle - $noc_half - 0.4}] [expr {$middle - $noc_half - 0.4}]
place_pin_group [bus_bits noc_in 0 143] north M5 [expr {$middle - $noc_half}] [expr {$middle + $noc_half}]
place_pin_group $column1 north M5 [expr {$middle + $noc_half + 1.0}] [expr {$die_side - $edge_gap}]

# South edge: each output at the x of the north input that it feeds in the
# tile below, and the NoC slice straight under its inputs
set south_pairs {}
for {set bit 0} {$bit < 68} {incr bit} {
  lappend south_pairs "link_s_out\[$bit\]" "link_n_in\[$bit\]" "link_s_in\[$bit\]" "link_n_out\[$bit\]"
}
for {set bit 0} {$bit < 144} {incr bit} {
  lappend south_pairs "noc_out\[$bit\]" "noc_in\[$bit\]"
}
place_pins_opposite $south_pairs south M5

# Taps at 25 um, inside the 30 um that the wells allow
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

global_connect

# NoC slice flops in a column under the bus, as wide as they need at half
# density. This region stays for the whole flow.
set noc_flops {}
foreach cell [all_registers -clock noc_clk -cells] {
  lappend noc_flops [sta::sta_to_db_inst $cell]
}
set column_width [expr {max(2.0, 2.0 * [cell_area $noc_flops] / $core_side)}]
set core_end [expr {$margin + $core_side}]
set west_end [expr {$middle - $column_width / 2}]
set east_start [expr {$middle + $column_width / 2}]
add_guide noc_column [list [list $west_end $margin $east_start $core_end]] $noc_flops

# Each PE in its own quadrant, local row 0 to the north and column 0 to the
# west, on either side of the NoC column. A band across the middle is left
# for the tile's own logic at half density.
set pe_area 0.0
foreach row {0 1} {
  foreach column {0 1} {
    set pe_cells($row,$column) [module_cells "g_row\[$row\].g_col\[$column\].u_pe"]
    set pe_area [expr {$pe_area + [cell_area $pe_cells($row,$column)]}]
  }
}
set top_area [expr {[cell_area [[ord::get_db_block] getInsts]] - $pe_area - [cell_area $noc_flops]}]
set band [expr {max(4 * $row_height, 2.0 * $top_area / $core_side)}]
puts [format "Band for the tile's own logic: %.2f um" $band]
foreach row {0 1} {
  foreach column {0 1} {
    set x0 [expr {$column == 0 ? $margin : $east_start}]
    set x1 [expr {$column == 0 ? $west_end : $core_end}]
    set y0 [expr {$row == 0 ? $middle + $band / 2 : $margin}]
    set y1 [expr {$row == 0 ? $core_end : $middle - $band / 2}]
    add_guide pe_r${row}_c${column} [list [list $x0 $y0 $x1 $y1]] $pe_cells($row,$column)
  }
}

# Spare groups over the core, clear of the NoC column and of the band along
# the core's edges where the edge pins' buffers go. An odd number of
# columns would put one on the NoC column.
source flow/common/spares.tcl
set edge_band 2.0
set keepouts [list \
  [list $west_end $margin $east_start $core_end] \
  [list $margin $margin [expr {$margin + $edge_band}] $core_end] \
  [list [expr {$core_end - $edge_band}] $margin $core_end $core_end] \
  [list $margin $margin $core_end [expr {$margin + $edge_band}]] \
  [list $margin [expr {$core_end - $edge_band}] $core_end $core_end]]
insert_spare_groups 0 [list [list $margin $margin $core_end $core_end]] {} $keepouts 1

save_stage floorplan
report_stage floorplan 0
