# Cluster final stage: fill, final database and netlist, extracted timing

source flow/common/backend.tcl

set corners {SS FF}
set out $::env(BUILD_DIR)/final
file mkdir $out/reports

read_built_session $corners eco

# The tree rows' blockages end with the repairs, since every row must be
# filled for its n-wells to reach a tap
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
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
