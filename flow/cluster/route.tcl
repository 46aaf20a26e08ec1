# Cluster detailed route, then repair on extracted wires

source flow/common/backend.tcl

set corners {SS FF}
set out $::env(BUILD_DIR)/route
file mkdir $out/reports
set rules $::platform_dir/rcx_patterns.rules

read_built_session $corners grt

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $out/reports/drc_first.rpt
extract_parasitics -for_timing -ext_model_file $rules
report_backend_stage route_first $corners

# Setup repair on extracted wires. Hold waits for the ECO's balance.
repair_routed_timing -setup_margin 0 -skip_hold -extract_args [list -ext_model_file $rules -exact]

# Markers are counted on the database as it will be written
detailed_route -check_only -output_drc $out/reports/drc.rpt
write_stage route

extract_parasitics -for_timing -ext_model_file $rules
report_backend_stage route $corners
