# cgra_tile in functional mode (ps, fF)

# Clocks
set core_period 1250
set noc_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 32 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk noc_clk}]

# No signal crosses between clk and noc_clk, so the two clocks get no group and
# no false path. A path that appears between them is timed as synchronous and
# fails, which is what we want to see.

# Scan off
# Scan is inserted after synthesis. Functional timing holds the scan muxes and
# the test enables of the clock gates closed.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# A tile-to-tile cycle allows 35% of the period inside the sending tile and 50%
# inside the receiving one. For hold, the sending tile holds its outputs 30 ps
# past its mean clock. Inputs from a neighbour in the same row are taken from
# 15 ps after the receiving tile's mean clock on, and inputs from the other
# row from 7 ps after it, which leaves 15 and 23 ps for the spread of the two
# tiles' clock pins at FF. Scan chains and NoC ports start at the cluster's
# ports and are taken from the mean clock on. Control inputs come from the
# top's registers and keep 30 ps of early arrival.
set sender_hold 30
set row_early 15
set column_early 7
set early_input 0
set control_early -30

# Core-clock ports
set core [at_mean_arrival clk]
set row_inputs [get_ports {link_w_in link_e_in chain_in res_in}]
set column_inputs [get_ports {link_n_in link_s_in}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set neighbour_inputs [concat $row_inputs $column_inputs $scan_inputs]
set control_inputs [get_ports {rst ctl_swap ctl_slot ctl_active scan_en}]
set neighbour_outputs [get_ports {link_w_out link_e_out link_n_out link_s_out chain_out res_out scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set control_outputs [get_ports {ctl_drained ctl_error}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [concat $neighbour_inputs $control_inputs]
set_input_delay {*}$core -min $row_early $row_inputs
set_input_delay {*}$core -min $column_early $column_inputs
set_input_delay {*}$core -min $early_input $scan_inputs
set_input_delay {*}$core -min $control_early $control_inputs
set_output_delay {*}$core -max [expr {0.65 * $core_period}] [concat $neighbour_outputs $control_outputs]
set_output_delay {*}$core -min [expr {-$sender_hold}] $neighbour_outputs
set_output_delay {*}$core -min 0 $control_outputs

# NoC ports
# The NoC slice of row 0 is fed from the cluster's ports, whose hold the top
# pays for, and the one of row 1 from the tile above.
set noc [at_mean_arrival noc_clk]
set noc_inputs [get_ports {noc_rst noc_in scan_in[4]}]
set noc_outputs [get_ports {noc_out scan_out[4]}]
set_input_delay {*}$noc -max [expr {0.50 * $noc_period}] $noc_inputs
set_input_delay {*}$noc -min $early_input $noc_inputs
set_output_delay {*}$noc -max [expr {0.65 * $noc_period}] $noc_outputs
set_output_delay {*}$noc -min [expr {-$sender_hold}] $noc_outputs
