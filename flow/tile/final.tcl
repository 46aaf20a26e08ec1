# Tile final stage: fill, final database and netlist, extracted timing

source flow/common/backend.tcl

set corners {SS FF}
set out $::env(BUILD_DIR)/final
file mkdir $out/reports

read_built_session $corners route

filler_placement $::fill_cells
global_connect
check_placement
write_stage final

# The extraction reaches the timer through the SPEF, and the port budgets
# are counted again on it
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out/$::env(DESIGN).spef
read_spef $out/$::env(DESIGN).spef
read_built_modes
report_backend_stage final $corners
