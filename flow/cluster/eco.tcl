# Cluster clock balance and hold repair on the routed database. Each round
# measures on extracted wires, adds shared delay buffers ahead of the
# register tree or the tile tree, routes the touched nets and extracts
# again.

source flow/common/backend.tcl

set corners {SS FF}
set out $::env(BUILD_DIR)/eco
file mkdir $out/reports
set rules $::platform_dir/rcx_patterns.rules

read_built_session $corners route
set_mode func
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

source flow/cluster/balance.tcl

proc measure_routed {} {
  extract_parasitics -for_timing -ext_model_file $::rules
}

proc start_edits {} {
  global_route -start_incremental
}

proc route_edits {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::out/reports/drc_balance.rpt
}

set report [open $out/reports/balance.txt w]
balance_clocks measure_routed start_edits route_edits $report 3

# Early registers of the top's own tree. The tile registers run up to 51 ps
# after the top's mean at SS since the tile's slot gates came from the plain
# family (T19), so groups more than 14 ps ahead are lifted. At 18 ps the
# flat skew at SS was 77.1 ps (C46). At 10 ps it was 60.6 ps, but sequencer
# groups were lifted too, and the top ports took 48 more hold buffers (C47).
start_edits
if {[lift_early_registers 14.0 $report]} {
  route_edits
  measure_routed
} else {
  global_route -end_incremental
}

# Port budgets again, now that the tree is balanced and the wires are
# extracted. The SDCs were read on the routed database before either, and
# the helper then took rst_tile_delay_q[1] for the register nearest the
# mean. Its early arrival at FF lies 8 ps after that of the register nearest
# the balanced mean, so the core inputs' hold read 8 ps better here than at
# sign-off.
read_built_modes

# Timing on the balanced tree, the level's only hold repair, with 10 ps in
# hand at the fast corner for the flat view, then the markers as the
# database will be written
set_mode func
repair_routed_timing -setup_margin 0 -hold_margin 10 -extract_args [list -ext_model_file $rules -exact] \
  -hold_args {-max_buffer_percent 100}
detailed_route -check_only -output_drc $out/reports/drc.rpt
write_stage eco

extract_parasitics -for_timing -ext_model_file $rules
report_balance $report
close $report
report_backend_stage eco $corners
