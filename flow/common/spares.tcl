# Spare cell groups for metal-only ECOs

# Kind, cell, count and tie level of one group, west to east
set spare_kinds {
  {tielo TIELOx1_ASAP7_75t_R 1 {}}
  {inv INVx1_ASAP7_75t_R 2 low}
  {nand2 NAND2x1_ASAP7_75t_R 2 low}
  {and2 AND2x2_ASAP7_75t_R 1 low}
  {xnor2 XNOR2x2_ASAP7_75t_R 1 low}
  {buf BUFx2_ASAP7_75t_R 1 low}
  {dff DFFHQNx1_ASAP7_75t_R 1 low}
  {nor2 NOR2x1_ASAP7_75t_R 2 high}
  {or2 OR2x2_ASAP7_75t_R 1 high}
  {aoi21 AOI21x1_ASAP7_75t_R 1 high}
  {oai21 OAI21x1_ASAP7_75t_R 1 high}
  {tiehi TIEHIx1_ASAP7_75t_R 1 {}}
}
set spare_reach 20.0

# Group centres over a box (um): the fewest grid points for which half the
# x pitch plus half the y pitch stays within the reach. EVEN asks for an
# even number of columns.
proc spare_grid {x0 y0 x1 y1 even} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 40} {incr columns} {
    if {$even && $columns % 2} {
      continue
    }
    set left [expr {$::spare_reach - $width / (2.0 * $columns)}]
    if {$left <= 0} {
      continue
    }
    set rows [expr {int(ceil($height / (2.0 * $left) - 1e-9))}]
    set count [expr {$columns * $rows}]
    if {$best eq {} || $count < [lindex $best 0]} {
      set best [list $count $columns $rows]
    }
  }
  lassign $best count columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
        [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  set worst [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
  puts [format "Spare grid %.2f by %.2f um: %d by %d, worst %.2f um" $width $height $columns $rows $worst]
  return [list $points $worst]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Places one group as near (X, Y) um as it fits, clear of placed cells and
# of the keep-out boxes (um), with its centre at most SLACK um (Manhattan)
# from the point. Returns its box, or {} where none fits.
proc place_spare_group {index x y slack keepouts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [dbu $::site_width]
  set row_height [dbu $::row_height]

  set width 0
  foreach kind $::spare_kinds {
    lassign $kind name master count
    incr width [expr {$count * [[$db findMaster $master] getWidth]}]
  }

  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $keepouts {
    lappend occupied [lmap value $box {dbu $value}]
  }

  # Candidate sites on whole sites of every row near the point, nearest first
  set target_x [dbu $x]
  set target_y [dbu $y]
  set reach [dbu $slack]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$dy > $reach} {
      continue
    }
    set start [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    set steps [expr {($reach - $dy) / $site_width + 1}]
    for {set step -$steps} {$step <= $steps} {incr step} {
      set left [expr {$start + $step * $site_width}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set offset [expr {abs($left + $width / 2 - $target_x) + $dy}]
      if {$offset <= $reach} {
        lappend candidates [list $offset $left $row_y [$row getOrient]]
      }
    }
  }

  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate offset left row_y orient
    set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]
    set clear 1
    foreach other $occupied {
      if {[boxes_overlap $box $other]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      add_spare_group $index $left $row_y $orient
      return $box
    }
  }
  return {}
}

# Cells of one group from LEFT on the row at Y, inputs on the group's ties
proc add_spare_group {index left y orient} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_g%02d" $index]
  set nets [dict create]
  foreach level {low high} {
    set net [odb::dbNet_create $block ${prefix}_$level]
    $net setSigType SIGNAL
    dict set nets $level $net
  }

  set cells {}
  set x $left
  foreach kind $::spare_kinds {
    lassign $kind name master_name count level
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${name}_$copy]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} {
          continue
        }
        if {$name eq "tielo" && [$term getIoType] eq "OUTPUT"} {
          $iterm connect [dict get $nets low]
        } elseif {$name eq "tiehi" && [$term getIoType] eq "OUTPUT"} {
          $iterm connect [dict get $nets high]
        } elseif {[$term getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets $level]
        }
      }
      incr x [$master getWidth]
    }
  }

  # Repair must never resize, buffer or remove a spare. The flop stays
  # free, because the tree builder stops on a do-not-touch flop.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
}

# Every grid point of the boxes gets a group, numbered from FIRST. Points
# inside a DROP box (um) are left out, since no register can sit there.
proc insert_spare_groups {first boxes drops keepouts even} {
  set index $first
  foreach box $boxes {
    lassign [spare_grid {*}$box $even] points worst
    set slack [expr {$::spare_reach - $worst}]
    foreach point $points {
      lassign $point x y
      set dropped 0
      foreach drop $drops {
        lassign $drop dx0 dy0 dx1 dy1
        if {$x >= $dx0 && $x <= $dx1 && $y >= $dy0 && $y <= $dy1} {
          set dropped 1
        }
      }
      if {$dropped} {
        puts [format "Spare point %.2f %.2f lies on a macro and is left out" $x $y]
        continue
      }
      set box [place_spare_group $index $x $y $slack $keepouts]
      if {$box eq {}} {
        error [format "no place for spare group %d within %.2f um of %.2f %.2f um" $index $slack $x $y]
      }
      lassign $box x0 y0 x1 y1
      puts [format "Spare group %d at %.3f %.3f um, %.2f um from its point" $index [microns $x0] [microns $y0] \
        [expr {abs([microns [expr {($x0 + $x1) / 2}]] - $x) + abs([microns [expr {($y0 + $y1) / 2}]] - $y)}]]
      incr index
    }
  }
  global_connect
  puts "Spares: [expr {$index - $first}] groups"
  return $index
}
