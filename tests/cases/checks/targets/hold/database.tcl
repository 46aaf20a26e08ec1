# The hand-written tile as a final database under HOLD_FAULTS_BUILD

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_verilog tests/cases/checks/targets/hold/cgra_tile.v
link_design cgra_tile

set folder $::env(HOLD_FAULTS_BUILD)/cgra_tile/final
file mkdir $folder
write_db $folder/cgra_tile.odb
