# Two faulty copies of the tile's final layout for the spare check:
# openroad -exit, with SPARES_FAULTS_BUILD as the output folder

source flow/common/platform.tcl

set out $::env(SPARES_FAULTS_BUILD)
set def build/cgra_tile/final/cgra_tile.def
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

proc write_copy {name} {
  file mkdir $::out/$name/cgra_tile/final
  write_def $::out/$name/cgra_tile/final/cgra_tile.def
}

# One input of a spare taken off its tie net
set gate [$block findInst spare_g03_nand2_0]
if {$gate eq "NULL"} {
  error "no spare_g03_nand2_0 in $def"
}
[$gate findITerm A] disconnect
write_copy loose
[$gate findITerm A] connect [$block findNet spare_g03_low]

# A corner group removed, spare_g00, with its tie nets
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_g00_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach level {low high} {
  set net [$block findNet spare_g00_$level]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
if {$removed != 15} {
  error "removed $removed cells of spare_g00, 15 expected"
}
write_copy missing
