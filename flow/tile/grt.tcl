# Tile global route, with setup and hold repair on the routes' parasitics

source flow/common/backend.tcl

set corners {SS FF}
set out $::env(BUILD_DIR)/grt
file mkdir $out/reports

read_built_session $corners cts

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $out/reports/congestion_first.rpt
estimate_parasitics -global_routing
report_backend_stage grt_first $corners

# Sizing for setup leaves some nets over their slew limit, so the limits
# are repaired again ahead of hold, with room for the detailed routes
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_design -slew_margin 10
repair_timing -hold -hold_margin 10

# The scan enable is held constant in both modes, so the timer computes no
# slew on its tree and repair never sized it, while sign-off read 354 ps on
# one of its branches against the kit's 320 ps. Its limits are repaired
# once with the enable free, aiming at 285 ps, and the case analysis then
# returns.
unset_case_analysis [get_ports scan_en]
set_max_transition 285 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

global_route -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
write_stage grt
report_backend_stage grt $corners
