# cgra_cluster in scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name scan_clk -period $shift_period [get_ports clk]
create_clock -name scan_noc_clk -period $shift_period [get_ports noc_clk]
set_clock_uncertainty -setup 40 [get_clocks {scan_clk scan_noc_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_noc_clk}]

# Every chain stays inside one clock domain, so the two shift clocks share no
# path and get no group.

# Scan on
# The tester holds scan_en high for the whole shift, which selects the scan
# inputs of every register and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The library SRAM has a typical view only, so its delays carry twice the
# derate of the other cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core-clock ports
set core [at_mean_arrival scan_clk]
set core_inputs [get_ports {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready mbist_start scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tuser m_axis_tlast m_axis_tvalid mbist_done mbist_fail status_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# NoC ports, with chains 4 and 9 through the tiles' NoC registers
# Every NoC register sits inside a tile, and the ports count from their mean
# clock arrival, as the other ports do. In a flat netlist the helper finds
# the registers. Where the tiles are timing models, a port counts from the
# noc_clk pin of the tile that it enters or leaves. The registers lie the
# tile's mean NoC latency after that pin, which the tile's view stage
# measures on the final tile (noc_clk_latency_CORNER.txt), so an input's latest
# arrival and an output's earliest change move later by that latency. The
# other two bounds stay at the pin, where they are the tighter ones, and
# where sign-off's sdc check reads them, since it takes the tile pins for
# the registers.
set noc [at_mean_arrival scan_noc_clk]
set noc_flat [expr {"-reference_pin" in $noc}]

proc noc_clock {tile} {
  if {$::noc_flat || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $::noc
  }
  return [list -clock scan_noc_clk -reference_pin [get_pins $tile/noc_clk]]
}

# A session of one corner takes that corner's latency. The flow's repair
# loads the slow and the fast corner together, and then takes the slow
# latency for the inputs' -max (setup) and the fast one for the outputs' -min
# (hold).
proc noc_latency {side} {
  if {$::noc_flat || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  set corner [expr {$side eq "max" ? "SS" : "FF"}]
  foreach name {SIGNOFF_CORNER TARGETS_CORNER CORNER} {
    if {[info exists ::env($name)]} {
      set corner [string map {slow SS typical TT fast FF} $::env($name)]
      break
    }
  }
  set folder [expr {[info exists ::env(TILE_BUILD_DIR)] ? $::env(TILE_BUILD_DIR) : "build/cgra_tile"}]
  set channel [open $folder/abstract/noc_clk_latency_$corner.txt]
  set latency [string trim [read $channel]]
  close $channel
  return $latency
}

proc bits {name low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return [get_ports $names]
}

set early [noc_latency min]
set late [noc_latency max]

for {set column 0} {$column < 4} {incr column} {
  set into [noc_clock u_tile_r0_c$column]
  set from [noc_clock u_tile_r1_c$column]
  set slice_in [bits noc_in [expr {144 * $column}] 144]
  set slice_out [bits noc_out [expr {144 * $column}] 144]
  set_input_delay {*}$into -max [expr {4000 + $late}] $slice_in
  set_input_delay {*}$into -min 0 $slice_in
  set_output_delay {*}$from -max 4000 $slice_out
  set_output_delay {*}$from -min [expr {-$early}] $slice_out
}

# noc_rst_n enters every tile and counts from the first one on its way.
set into [noc_clock u_tile_r0_c0]
set_input_delay {*}$into -max [expr {4000 + $late}] [get_ports noc_rst_n]
set_input_delay {*}$into -min 0 [get_ports noc_rst_n]

foreach {chain first last} {4 u_tile_r0_c0 u_tile_r0_c3 9 u_tile_r1_c0 u_tile_r1_c3} {
  set into [noc_clock $first]
  set from [noc_clock $last]
  set_input_delay {*}$into -max [expr {4000 + $late}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$into -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$from -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$from -min [expr {-$early}] [get_ports "scan_out\[$chain\]"]
}

# Asynchronous reset
# The tester holds rst_n high while shifting, but it still gates both
# handshakes and mbist_start directly. Its paths are bounded to one shift period, which
# leaves the output budget room, and have no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
