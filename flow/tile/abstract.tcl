# Tile views for the cluster: the abstract and a timing model of one corner,
# from the extracted final tile

source flow/common/views.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
file mkdir $build/abstract

read_views $corner
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib

# Mean latency from each clock pin to its registers, which the timing model
# hides. The cluster's constraints add the NoC one to the arrival at the
# tile's noc_clk pin, since its NoC ports count from the NoC registers, and
# its ECO brings the top's registers level with the tiles' by the core one.
foreach clock {clk noc_clk} {
  set channel [open $build/abstract/${clock}_latency_$corner.txt w]
  puts $channel [format "%.2f" [mean_clock_arrival $clock]]
  close $channel
}

# The tile owns M1 to M6 over its whole outline, so the cluster routes over
# it on M7 and above only
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
