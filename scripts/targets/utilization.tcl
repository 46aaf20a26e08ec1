# Tile utilization at the floorplan: openroad -exit

source scripts/targets/common.tcl

set report $out/utilization.txt
set target_pct 56.0
set tolerance_pct 1.0

# The 56% counts the cells that placement starts from: the floorplan's cells
# without taps, scan flops included. The synthesized share, before the scan
# swap, is given beside it.
set def $build/cgra_tile/floorplan/cgra_tile.def
set netlist $build/cgra_tile/synth/cgra_tile.v
need_file $report inputs $def
need_file $report inputs $netlist
read_physical {}
read_def $def
set block [ord::get_db_block]
set db [ord::get_db]

proc area {master} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set channel [open $netlist]
set text [read $channel]
close $channel
set synthesized 0.0
set cells 0
set unknown {}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $text] {
  if {$master eq "module"} {
    continue
  }
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    lappend unknown $master
    continue
  }
  incr cells
  set synthesized [expr {$synthesized + [area $found]}]
}
if {[llength $unknown]} {
  verdict utilization/netlist 0 "[llength $unknown] instances of unknown cells, first [join [lsort -unique $unknown] {, }]"
}

set placed 0.0
set spares 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set placed [expr {$placed + [area $master]}]
    if {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + [area $master]}]
    }
  }
}

set core [$block getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$cells == 0 || $core_area <= 0} {
  verdict utilization/floorplan 0 "no cells in $netlist or no core in $def"
  finish $report
}
note [format "core %.3f by %.3f um, %.1f um2" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
note [format "synthesized cells %.1f um2, %.1f%% of the core" $synthesized [expr {100.0 * $synthesized / $core_area}]]
note [format "without the spare cells (%.1f um2): %.1f%%" $spares [expr {100.0 * ($placed - $spares) / $core_area}]]
set share [expr {100.0 * $placed / $core_area}]
verdict utilization/floorplan [expr {$placed > 0 && abs($share - $target_pct) <= $tolerance_pct}] \
  [format "%.1f%% from %.1f um2 of floorplan cells without taps, scan flops and spares included, planned %.0f%% within %.0f point, from %s" \
  $share $placed $target_pct $tolerance_pct $def]
finish $report
