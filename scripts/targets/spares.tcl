# Spare groups of one level's layout: openroad -exit

source scripts/targets/common.tcl

set level [env_or TARGETS_LEVEL cgra_tile]
set report $out/spares_$level.txt
set reach 20.0
set edge_band 2.0
set channel_half 5.0

# The planned group: kind, cell, count, tie level of the inputs
set group_plan {
  tielo TIELOx1_ASAP7_75t_R 1 {}
  tiehi TIEHIx1_ASAP7_75t_R 1 {}
  inv INVx1_ASAP7_75t_R 2 low
  nand2 NAND2x1_ASAP7_75t_R 2 low
  and2 AND2x2_ASAP7_75t_R 1 low
  xnor2 XNOR2x2_ASAP7_75t_R 1 low
  buf BUFx2_ASAP7_75t_R 1 low
  dff DFFHQNx1_ASAP7_75t_R 1 low
  nor2 NOR2x1_ASAP7_75t_R 2 high
  or2 OR2x2_ASAP7_75t_R 1 high
  aoi21 AOI21x1_ASAP7_75t_R 1 high
  oai21 OAI21x1_ASAP7_75t_R 1 high
}
set planned_kinds [lmap {kind master count level_name} $group_plan {set kind}]
set planned_groups [dict create cgra_tile 16 cgra_cluster 22]
if {![dict exists $planned_groups $level]} {
  verdict spares/inputs 0 "no level '$level'"
  finish $report
}

set def $build/$level/$stage/$level.def
need_file $report spares/inputs $def
set lefs {}
if {$level eq "cgra_cluster"} {
  set tile_lef $build/cgra_tile/abstract/cgra_tile.lef
  need_file $report spares/inputs $tile_lef
  set lefs [list $ram_lef $tile_lef]
}
read_physical $lefs
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc um_box {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Spares by group
set groups [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind copy]} {
    dict lappend groups $group $inst
  } else {
    lappend strays $name
  }
}
verdict spares/$level/names [expr {[llength $strays] == 0}] \
  "[llength $strays] cells under the prefix spare_ outside the group names[expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]"

# Keep-outs: the core's edge band, and at the tile the NoC column, at the
# top everything between the channels' outer halves and the margins' tree rows
lassign [um_box $core] cx0 cy0 cx1 cy1
set keepouts [list \
  [list $cx0 $cy0 [expr {$cx0 + $edge_band}] $cy1] \
  [list [expr {$cx1 - $edge_band}] $cy0 $cx1 $cy1] \
  [list $cx0 $cy0 $cx1 [expr {$cy0 + $edge_band}]] \
  [list $cx0 [expr {$cy1 - $edge_band}] $cx1 $cy1]]
if {$level eq "cgra_tile"} {
  set column {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "noc_column"} {
      foreach box [$region getBoundaries] {
        lappend column [um_box $box]
      }
    }
  }
  if {![llength $column]} {
    verdict spares/inputs 0 "no region noc_column in $def"
    finish $report
  }
  lappend keepouts {*}$column
} else {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cgra_tile"} {
      lappend tiles [um_box [$inst getBBox]]
    }
  }
  if {[llength $tiles] != 8} {
    verdict spares/inputs 0 "[llength $tiles] tiles in $def, 8 expected"
    finish $report
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 0}]] - $channel_half}]
  set east [expr {[tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]] + $channel_half}]
  lappend keepouts [list $west $cy0 $east $cy1]

  # The five rows nearest the array in each margin that span it
  set low [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 3}]]
  set north {}
  set south {}
  foreach row [$block getRows] {
    lassign [um_box [$row getBBox]] x0 y0 x1 y1
    if {$x0 > $west + $channel_half || $x1 < $east - $channel_half} {
      continue
    }
    if {$y0 >= $high} {
      lappend north [list $y0 $y1]
    } elseif {$y1 <= $low} {
      lappend south [list $y0 $y1]
    }
  }
  set north [lrange [lsort -unique -real -index 0 $north] 0 4]
  set south [lrange [lsort -unique -real -decreasing -index 0 $south] 0 4]
  if {[llength $north] != 5 || [llength $south] != 5} {
    verdict spares/inputs 0 "the margins have [llength $north] and [llength $south] tree rows, 5 expected"
    finish $report
  }
  foreach rows [list $north $south] {
    lappend keepouts [list $cx0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] \
      $cx1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]]
  }
}

# Each group complete, fixed, tied and open, and out of the keep-outs
set complete {}
set kind_counts [dict create]
set faults {}
dict for {group insts} $groups {
  set by_kind [dict create]
  foreach inst $insts {
    regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    dict lappend by_kind $kind $inst
  }
  set group_faults {}
  set nets [dict create low spare_g${group}_low high spare_g${group}_high]
  foreach {kind master count level_name} $group_plan {
    set found [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
    dict incr kind_counts $kind [llength $found]
    if {[llength $found] != $count} {
      lappend group_faults "[llength $found] $kind, $count planned"
    }
    foreach inst $found {
      set name [$inst getName]
      if {[[$inst getMaster] getName] ne $master} {
        lappend group_faults "$name is [[$inst getMaster] getName], $master planned"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend group_faults "$name is [$inst getPlacementStatus], not fixed"
      }
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$kind in {tielo tiehi}} {
          set wanted [dict get $nets [expr {$kind eq "tielo" ? "low" : "high"}]]
          if {$net_name ne $wanted} {
            lappend group_faults "$name/[$term getName] drives '$net_name', not $wanted"
          }
        } elseif {[$term getIoType] eq "INPUT"} {
          set wanted [dict get $nets $level_name]
          if {$net_name ne $wanted} {
            lappend group_faults "$name/[$term getName] is on '$net_name', not $wanted"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend group_faults "$name/[$term getName] drives $net_name"
        }
      }
      set box [um_box [$inst getBBox]]
      foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
          lappend group_faults "$name lies in a keep-out ([join [lmap value $keepout {format %.2f $value}] { }])"
          break
        }
      }
    }
  }
  foreach kind [dict keys $by_kind] {
    if {$kind ni $planned_kinds} {
      lappend group_faults "unplanned kind $kind"
    }
  }
  foreach level_name {low high} {
    set net [$block findNet [dict get $nets $level_name]]
    if {$net eq "NULL"} {
      lappend group_faults "no net [dict get $nets $level_name]"
    }
  }
  if {[llength $group_faults]} {
    lappend faults "group $group: [join $group_faults {; }]"
    continue
  }
  set boxes [lmap inst $insts {um_box [$inst getBBox]}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend complete [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
foreach fault [lrange $faults 0 9] {
  note $fault
}
verdict spares/$level/groups [expr {[llength $faults] == 0}] \
  "[llength $complete] of [dict size $groups] groups complete, fixed, tied and clear of the keep-outs"
set planned [dict get $planned_groups $level]
verdict spares/$level/count [expr {[llength $complete] == $planned}] "[llength $complete] complete groups, $planned planned"

set counts {}
foreach {kind master count level_name} $group_plan {
  lappend counts "$kind [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]"
}
note "$level spares by kind: [join $counts {, }]"

# Reach: every flop of the level to the nearest complete group
set flops 0
set worst 0.0
set worst_flop ""
set beyond 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  lassign [um_box [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest {}
  foreach entry $complete {
    lassign $entry group gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq {}} {
    set nearest Inf
  }
  if {$nearest > $reach} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [$inst getName]
  }
}
verdict spares/$level/reach [expr {$flops > 0 && $beyond == 0}] \
  [format "%d flops, worst %.2f um to a complete group (%s), %d beyond the %.0f um reach" $flops $worst $worst_flop $beyond $reach]

# Leakage at SS, with the tie levels on the inputs
set cells [get_cells spare_*]
if {![llength $cells]} {
  verdict spares/$level/leakage 0 "no spare cells to measure"
  finish $report
}
sta::redirect_string_begin
report_power -instances $cells -digits 6
set text [sta::redirect_string_end]
set leakage 0.0
set measured 0
foreach line [split $text \n] {
  if {[regexp {^\s*$} $line] || [regexp {^\s*(Internal|Power|-+$)} $line]} {
    continue
  }
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leak total name]
      && [string is double -strict $leak]} {
    set leakage [expr {$leakage + $leak}]
    incr measured
  } else {
    verdict spares/$level/leakage 0 "unparsed line '$line'"
    finish $report
  }
}
verdict spares/$level/leakage [expr {$measured == [llength $cells]}] \
  [format "%.3f uW over %d spare cells at SS, from %s" [expr {$leakage * 1e6}] $measured $def]

finish $report
