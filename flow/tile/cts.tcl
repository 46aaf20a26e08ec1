# Tile clock trees, then setup and hold repair at the slow and fast corners

source flow/common/backend.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corners {SS FF}

read_corners $corners
read_db $build/place/$design.odb
read_modes $corners
set_mode func

# NoC tree by hand: the slice's clock gate, in low Vt, drives the NoC
# registers itself, and the two registers ahead of the gate get one buffer,
# as deep as the gate. The tree builder made five levels (150 ps at the slow
# corner) for the 145 NoC registers, and a gate with four leaf buffers took
# 42.5 ps at the fast corner (T13). The cluster pays the tile's NoC latency
# in hold buffers on every NoC input, since those count from the tile's
# noc_clk pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A net takes its driver's name with _net, since a netlist reader refuses
# a net and a cell of one name
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [new_clock_net $name]
  [$inst findITerm Y] connect $net
  return $net
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    set x [expr {$x + $px / double([llength $pins])}]
    set y [expr {$y + $py / double([llength $pins])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Past the port's input buffer
set noc_net [$block findNet noc_clk]
while {[llength [$noc_net getITerms]] == 1} {
  set port_buffer [[lindex [$noc_net getITerms] 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    break
  }
  set noc_net [[$port_buffer findITerm Y] getNet]
}
set noc_gate {}
set direct {}
foreach pin [$noc_net getITerms] {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    set noc_gate [$pin getInst]
  } elseif {[$pin isInputSignal]} {
    lappend direct $pin
  }
}
if {$noc_gate eq {}} {
  error "no clock gate on the NoC clock"
}
set gated_net [[$noc_gate findITerm GCLK] getNet]
set payload {}
foreach pin [$gated_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend payload [list $pin {*}[[$pin getInst] getLocation]]
  }
}
set column [centre [lmap sink $payload {lindex $sink 0}]]
$noc_gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
$noc_gate setLocation {*}$column
set noc_tree_nets [list [$gated_net getName]]

foreach pin $direct {
  $pin disconnect
}
set balance [new_buffer noc_clk_balance0 $buffer_master {*}[centre $direct] $noc_net]
foreach pin $direct {
  $pin connect $balance
}
lappend noc_tree_nets [$balance getName]
detailed_placement
set_cts_config -skip_nets noc_clk

# Trees of BUFx12 in low Vt. In regular Vt the core tree took 272 ps at the
# slow corner, over the tile's 250 ps, and in low Vt 226 ps. The tree
# builder aims at 30 ps of skew, and the sink slew of 50 ps keeps the clock
# pins under the kit's 60 ps at the typical corner.
# The tree builder sizes the slot clock gates, and the DC gates' clock pin
# loads the free-running tree with 5.56 fF against 2.06 fF for the plain
# family at every drive. With 302 DC gates a tile (T18) the free tree's
# switching rose by 0.15 mW a tile, while gated branches barely toggle at
# full load, so the plain family drives them and buffers follow the gate.
set_dont_use [get_lib_cells ICG*DC_ASAP7_75t_R]
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 30 \
  -max_slew 50

set_dont_touch [get_nets $noc_tree_nets]
set_dont_touch [get_cells [list noc_clk_balance0 [$noc_gate getName]]]

# Port budgets follow the tree from here on
read_built_modes
set_mode func
estimate_parasitics -placement
report_backend_stage cts_tree $corners

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
write_stage cts
report_backend_stage cts $corners
