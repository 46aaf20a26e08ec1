# Cluster views for the chip: the abstract and a timing model of one corner,
# from the final cluster and its extracted parasitics

source flow/common/views.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
file mkdir $build/abstract

# Macro views of this corner
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
