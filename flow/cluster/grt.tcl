# Cluster global route, with setup repair on the routes' parasitics

source flow/common/backend.tcl

set corners {SS FF}
set out $::env(BUILD_DIR)/grt
file mkdir $out/reports

read_built_session $corners cts

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/reports/congestion_first.rpt
estimate_parasitics -global_routing
report_backend_stage grt_first $corners

# Sizing for setup leaves some nets over their slew limit, so the limits
# are repaired again, with room for the detailed routes. Hold waits for the
# ECO, where the clocks are balanced on extracted wires.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_design -slew_margin 10
detailed_placement
check_placement

global_route -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
write_stage grt
report_backend_stage grt $corners
