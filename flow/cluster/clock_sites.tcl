# Sites of the tile clock trees in the margins and the west strip
#
# Both trees have the same shape. The root stands in the west strip at the
# die's mid-height, a trunk runs up the strip and along the north margin to
# the middle of tile row 0, and its mirror image runs down and along the
# south margin to the middle of row 1. In each margin a buffer at the middle
# feeds one buffer for each pair of columns, which feeds the two leaves
# above (or below) the column channels, and each leaf drives its tile's pin
# at the middle of the tile's west edge. Every branch thus has the same
# cells and the same wire lengths, and the two rows are mirror images.

# Leaves stand this far west of their tile's edge (um), over the column
# channel, and the NoC tree's a few rows further out
set tree_leaf_offset(clk) 4.0
set tree_leaf_offset(noc_clk) 2.0
set tree_row(clk) 0
set tree_row(noc_clk) 3

# Roots in the west strip (um from the die's west edge), the side of the
# axis each stands on, and the trunk's repeaters on each side
set tree_root_x(clk) 34.0
set tree_root_x(noc_clk) 32.0
set tree_root_side(clk) north
set tree_root_side(noc_clk) south
set tree_repeaters 3

# Rows of the two margins, from the tile side outwards
proc margin_rows {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cgra_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set tile_west [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 0}]]
  set tile_low [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
  set tile_east [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]]
  set tile_high [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 3}]]
  set north {}
  set south {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $tile_west || [$box xMax] < $tile_east} {
      continue
    }
    if {[$box yMin] >= $tile_high} {
      lappend north [list [$box yMin] [$row getOrient]]
    } elseif {[$box yMax] <= $tile_low} {
      lappend south [list [$box yMin] [$row getOrient]]
    }
  }
  set north [lsort -unique -integer -index 0 $north]
  set south [lsort -unique -integer -decreasing -index 0 $south]
  return [list $north $south]
}

# The row below the mirror axis for the south side of the root, above it
# for the north side
proc axis_rows {} {
  lassign [margin_rows] north south
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set axis [expr {([lindex $north 0 0] + [lindex $south 0 0] + $height) / 2}]
  set above {}
  set below {}
  foreach row [[ord::get_db_block] getRows] {
    set y [[$row getBBox] yMin]
    if {$y == $axis} {
      set above [list $y [$row getOrient]]
    } elseif {$y == $axis - $height} {
      set below [list $y [$row getOrient]]
    }
  }
  if {$above eq {} || $below eq {}} {
    error "no rows on either side of the tile trees' axis at [microns $axis] um"
  }
  return [list $axis $above $below]
}

# Tiles by row and column, with their clock pin's x
proc tile_grid {} {
  set grid {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tile_r(\d)_c(\d)$} [$inst getName] -> row column]} {
      dict set grid $row $column $inst
    }
  }
  return $grid
}

# Leaf, branch and middle sites of one margin tree, as {name x} with x in dbu.
# OFFSET is the leaf's distance west of its tile's edge.
proc margin_sites {offset} {
  set grid [tile_grid]
  set leaves {}
  for {set column 0} {$column < 4} {incr column} {
    lappend leaves [expr {[[[dict get $grid 0 $column] getBBox] xMin] - [dbu $offset]}]
  }
  set west [expr {([lindex $leaves 0] + [lindex $leaves 1]) / 2}]
  set east [expr {([lindex $leaves 2] + [lindex $leaves 3]) / 2}]
  return [list $leaves [list $west $east] [expr {($west + $east) / 2}]]
}

# Points along the trunk from the root at (X, axis) up the strip and east
# along a margin row to the middle buffer at MIDDLE, COUNT repeaters evenly
# spaced. Returns {x y} pairs for the north side, in dbu.
proc trunk_points {x axis margin_y middle count} {
  set rise [expr {$margin_y - $axis}]
  set run [expr {$middle - $x}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {($rise + $run) * $k / ($count + 1)}]
    if {$distance <= $rise} {
      lappend points [list $x [expr {$axis + $distance}]]
    } else {
      lappend points [list [expr {$x + $distance - $rise}] $margin_y]
    }
  }
  return $points
}

# Place a cell FIRM at (X, Y), Y snapped down to its row, X to the site,
# nudged along the row past any fixed cell it would overlap
proc place_clock_cell {inst x y {orient {}}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set height [$site getHeight]
  set origin [[lindex [$block getRows] 0] getBBox]
  set y [expr {[$origin yMin] + (($y - [$origin yMin]) / $height) * $height}]
  set x [expr {[$origin xMin] + round(double($x - [$origin xMin]) / $site_width) * $site_width}]
  if {$orient eq {}} {
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
        break
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  if {![info exists ::fixed_boxes]} {
    set ::fixed_boxes {}
    foreach other [$block getInsts] {
      if {[$other isFixed]} {
        set box [$other getBBox]
        lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
    set left [expr {$x + $shift * $site_width}]
    set clear 1
    foreach box $::fixed_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $y + $height && $y1 > $y && $x0 < $left + $width && $x1 > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      lappend ::fixed_boxes [list $left $y [expr {$left + $width}] [expr {$y + $height}]]
      return [expr {$shift * $site_width}]
    }
  }
  error "no free site for [$inst getName] near [microns $x] [microns $y]"
}

# COUNT points evenly spaced along the path from (X0, Y0) through the
# corner (XC, YC) to (X1, Y1)
proc path_points {x0 y0 xc yc x1 y1 count} {
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set second [expr {abs($x1 - $xc) + abs($y1 - $yc)}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {($first + $second) * $k / double($count + 1)}]
    if {$distance <= $first} {
      set share [expr {$first > 0 ? $distance / $first : 0}]
      lappend points [list [expr {round($x0 + ($xc - $x0) * $share)}] [expr {round($y0 + ($yc - $y0) * $share)}]]
    } else {
      set share [expr {($distance - $first) / $second}]
      lappend points [list [expr {round($xc + ($x1 - $xc) * $share)}] [expr {round($yc + ($y1 - $yc) * $share)}]]
    }
  }
  return $points
}

# A net takes its driver's name with _net, since a netlist reader refuses
# a net and a cell of one name
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master} {
  return [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
}

# Row of the margin at index INDEX from the tile side, on SIDE
proc margin_row {side index} {
  lassign [margin_rows] north south
  return [lindex [expr {$side eq "north" ? $north : $south}] $index]
}

# Sites (dbu) of a tile tree's root and trunk repeaters, which the tree
# builds later, so that the floorplan keeps other fixed cells off them
proc tile_tree_sites {clock} {
  global tree_row tree_leaf_offset tree_root_x tree_root_side tree_repeaters
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign [axis_rows] axis above below
  lassign [margin_sites $tree_leaf_offset($clock)] leaf_xs branch_xs middle_x
  set x_root [dbu $tree_root_x($clock)]
  set root_row [expr {$tree_root_side($clock) eq "north" ? $above : $below}]
  set sites [list [list $x_root [lindex $root_row 0]]]
  set north_y [lindex [margin_row north [expr {$tree_row($clock) + 1}]] 0]
  foreach point [path_points $x_root $axis $x_root $north_y $middle_x $north_y $tree_repeaters] {
    lassign $point x y
    set y [expr {$axis + (($y - $axis) / $height) * $height}]
    lappend sites [list $x $y] [list $x [expr {2 * $axis - $y - $height}]]
  }
  return $sites
}

# One tile tree. LEAVES maps row and column to the leaf cell and its clock
# input. Returns the root, whose input is left open, and the tree's nets.
proc build_tile_tree {clock leaves x_root root_side repeaters master} {
  global tree_row tree_leaf_offset
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign [axis_rows] axis above below
  lassign [margin_sites $tree_leaf_offset($clock)] leaf_xs branch_xs middle_x
  set nets {}

  set root [clock_buffer ${clock}_tile_root $master]
  set root_row [expr {$root_side eq "north" ? $above : $below}]
  place_clock_cell $root $x_root [lindex $root_row 0] [lindex $root_row 1]
  set root_net [clock_net ${clock}_tile_root]
  [$root findITerm Y] connect $root_net
  lappend nets $root_net

  foreach side {north south} row {0 1} {
    set branch_row [margin_row $side [expr {$tree_row($clock) + 1}]]
    set margin_y [lindex $branch_row 0]

    # Trunk, laid out on the north side and mirrored about the axis
    set north_y [lindex [margin_row north [expr {$tree_row($clock) + 1}]] 0]
    set driver_net $root_net
    set k 0
    foreach point [path_points $x_root $axis $x_root $north_y $middle_x $north_y $repeaters] {
      lassign $point x y
      set y [expr {$axis + (($y - $axis) / $height) * $height}]
      if {$side eq "south"} {
        set y [expr {2 * $axis - $y - $height}]
      }
      set repeater [clock_buffer ${clock}_tile_${side}_trunk$k $master]
      place_clock_cell $repeater $x $y
      [$repeater findITerm A] connect $driver_net
      set driver_net [clock_net ${clock}_tile_${side}_trunk$k]
      [$repeater findITerm Y] connect $driver_net
      lappend nets $driver_net
      incr k
    }

    # Middle of the margin, one branch for each pair of columns
    set middle [clock_buffer ${clock}_tile_${side}_middle $master]
    place_clock_cell $middle $middle_x $margin_y [lindex $branch_row 1]
    [$middle findITerm A] connect $driver_net
    set middle_net [clock_net ${clock}_tile_${side}_middle]
    [$middle findITerm Y] connect $middle_net
    lappend nets $middle_net
    foreach half {west east} branch_x $branch_xs columns {{0 1} {2 3}} {
      set branch [clock_buffer ${clock}_tile_${side}_$half $master]
      place_clock_cell $branch $branch_x $margin_y [lindex $branch_row 1]
      [$branch findITerm A] connect $middle_net
      set branch_net [clock_net ${clock}_tile_${side}_$half]
      [$branch findITerm Y] connect $branch_net
      lappend nets $branch_net
      foreach column $columns {
        lassign [dict get $leaves $row $column] leaf pin
        [$leaf findITerm $pin] connect $branch_net
      }
    }
  }
  return [list $root $nets]
}
