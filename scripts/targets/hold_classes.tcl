# Hold buffers of one level by the class of the path they pad, in the router

source scripts/targets/common.tcl
source flow/common/backend.tcl

set level [env_or TARGETS_LEVEL cgra_tile]
set report $out/hold_classes_$level.txt
set level_dir $build/$level/$stage
set database $level_dir/$level.odb

if {$level ni {cgra_tile cgra_cluster}} {
  verdict hold/inputs 0 "no level '$level'"
  finish $report
}
need_file $report hold/inputs $database

# Libraries first, since the scenes must exist before the database is
# timed. The flow's session procs take the level from the environment.
set ::env(DESIGN) $level
set ::env(BUILD_DIR) $build/$level
set ::env(SDC_FILE) $sdc_dir/$level.func.sdc
set ::env(MACRO_LEFS) {}
set ::env(MACRO_LIBS) {}
if {$level eq "cgra_cluster"} {
  set tile_lib $build/cgra_tile/abstract/cgra_tile_SS.lib
  foreach file [list $tile_lib [corner_view $tile_lib FF] $build/cgra_tile/abstract/cgra_tile.lef] {
    need_file $report hold/inputs $file
  }
  set ::env(MACRO_LEFS) [list $ram_lef $build/cgra_tile/abstract/cgra_tile.lef]
  set ::env(MACRO_LIBS) [list $ram_lib $tile_lib]
}
set corners {SS FF}
read_corners $corners
read_db $database
set block [ord::get_db_block]

# Cell kinds by the kit's names
proc kind_of {master pin} {
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "sram" : "tile"}]
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    set kinds {D D SI SI SE SE QN Q Q Q CLK clock}
  } elseif {[string match ICG* $name]} {
    set kinds {ENA enable SE enable GCLK clock CLK clock}
  } else {
    return logic
  }
  return [expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "unknown"}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A path end as {kind name}: port, register (Q, D, SI, SE), clock gate
# enable, tile pin, SRAM pin, or logic where the walk gives up
proc iterm_end {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set kind [kind_of [$inst getMaster] $pin]
  return [list $kind [plain [$inst getName]]/$pin]
}

# Back through repeaters to the chain's head
proc chain_head {inst} {
  set seen {}
  while 1 {
    dict set seen [$inst getName] 1
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
    set source [driver $net]
    if {$source eq {}} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [plain [$bterm getName]]]
        }
      }
      return {none {}}
    }
    set inst [$source getInst]
    if {![is_repeater $inst]} {
      return [iterm_end $source]
    }
    if {[dict exists $seen [$inst getName]]} {
      return {loop {}}
    }
  }
}

# Forward through repeaters to every load that is not one
proc chain_tails {inst} {
  set tails {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend tails [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend tails [iterm_end $iterm]
      }
    }
  }
  return [lsort -unique $tails]
}

# Hold buffers by name. The other repeaters are counted by the stem of
# their names, so that hold buffers under another name would show.
set holds {}
set stems {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} {
    continue
  }
  set name [plain [$inst getName]]
  if {[regexp {^hold\d+$} $name]} {
    lappend holds $inst
  } else {
    if {![regexp {^[a-z]+(_[a-z]+)?} [regsub {^.*[./]} $name {}] stem]} {
      set stem numbered
    }
    dict incr stems $stem
  }
}
note "$level: [llength $holds] hold buffers (hold*) in $database"
set stem_text {}
foreach {stem number} [lsort -stride 2 -index 1 -integer -decreasing $stems] {
  lappend stem_text "$stem $number"
}
note "other repeaters by name: [expr {[llength $stem_text] ? [join $stem_text {, }] : "none"}]"

# Starts and ends that the walk reaches directly
set start_kinds {port Q tile sram}
set end_kinds {port D SI SE enable tile sram}
set pending {}
set broken 0
foreach inst $holds {
  set name [plain [$inst getName]]
  set head($name) [chain_head $inst]
  set tails($name) [chain_tails $inst]
  set direct 1
  if {[lindex $head($name) 0] ni $start_kinds} {
    set direct 0
  }
  foreach tail $tails($name) {
    if {[lindex $tail 0] ni $end_kinds} {
      set direct 0
    }
  }
  if {![llength $tails($name)] || [lindex $head($name) 0] in {none loop}} {
    incr broken
  } elseif {!$direct} {
    lappend pending $name
  }
}
note "[expr {[llength $holds] - [llength $pending] - $broken}] chains reach their start and ends through\
  repeaters alone, [llength $pending] pass logic and are timed, $broken lead nowhere"

# Timing for the chains that pass logic, and for the clock pins of the
# cluster: both modes at both corners on the extracted wires
set timed [expr {[llength $pending] > 0 || $level eq "cgra_cluster"}]
if {$timed} {
  set spef $level_dir/$level.spef
  need_file $report hold/inputs $spef
  need_file $report hold/inputs $::env(SDC_FILE)
  need_file $report hold/inputs [shift_sdc]
  read_modes $corners
  read_built_modes
  read_spef $spef
  set_mode func
  note "timed with $::env(SDC_FILE), [shift_sdc] and $spef, scenes [join [lmap scene [sta::scenes] {$scene name}] {, }]"
}

# A pin of the timer as a path end
proc sta_end {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [list port $name]
  }
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master eq "NULL"} {
    return [list logic $name]
  }
  return [list [kind_of $master [get_property $pin lib_pin_name]] $name]
}

# The hold-critical path through a pin over every scene: its launch pin
# (the first output on the path), endpoint, slack, scene and the delay of
# the hold buffers on it
proc worst_hold {pin} {
  set worst {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1 -scenes [$scene name]] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $path [$scene name]]
      }
    }
  }
  if {$worst eq {}} {
    return {}
  }
  lassign $worst slack path scene
  set start [get_property $path startpoint]
  set launch [sta_end $start]
  if {[lindex $launch 0] ne "port"} {
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output"} {
        set launch [sta_end $point_pin]
        break
      }
    }
  }
  set padding 0.0
  set previous {}
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]] && $previous ne {}} {
      set padding [expr {$padding + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list $launch [sta_end [get_property $path endpoint]] $slack $scene $padding]
}

# Every endpoint that min paths through a pin reach
proc hold_endpoints {pin} {
  set ends {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -scenes [$scene name]] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict keys $ends]
}

# A chain whose loads pass logic is classed by the endpoint of its
# hold-critical path, and every endpoint behind it counts as served
foreach name $pending {
  set worst [worst_hold $name/A]
  if {$worst eq {}} {
    set head($name) {untimed {}}
    continue
  }
  set critical($name) $worst
  lassign $worst launch capture
  if {[lindex $head($name) 0] ni $start_kinds} {
    set head($name) $launch
  }
  set ends {}
  foreach tail $tails($name) {
    if {[lindex $tail 0] in $end_kinds} {
      lappend ends $tail
    }
  }
  if {[llength $ends] == [llength $tails($name)]} {
    continue
  }
  set judged($name) [list $capture]
  lappend ends $capture
  foreach end [hold_endpoints $name/Y] {
    lappend ends [sta_end [get_pins $end]]
  }
  set tails($name) [lsort -unique $ends]
}

# Path classes in order of precedence: the first rule that matches wins
proc port_group {name} {
  regsub {\[.*$} $name {} base
  return $base
}

proc tile_class {start ends} {
  lassign $start kind name
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  if {$kind eq "port"} {
    set base [port_group $name]
    switch -glob -- $base {
      link_*_in - chain_in - res_in {return "neighbour inputs"}
      ctl_* - rst {return "control inputs"}
      noc_in - noc_rst {return "NoC inputs"}
      scan_in {return "scan inputs"}
    }
    return other
  }
  if {$kind ne "Q"} {
    return other
  }
  if {$end_kinds eq "SI"} {
    return "shift"
  }
  if {"port" in $end_kinds} {
    return "outputs"
  }
  if {[llength [lsearch -all -inline -not -regexp $end_kinds {^(D|enable)$}]] == 0} {
    return "register to register"
  }
  return other
}

proc cluster_class {start ends} {
  lassign $start kind name
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set end_names [lmap end $ends {lindex $end 1}]
  if {$kind eq "sram" || "sram" in $end_kinds} {
    return "SRAM pins"
  }
  set noc_ports [lsearch -all -inline -regexp $end_names {^noc_}]
  if {($kind eq "port" && [string match noc_* $name]) || ("port" in $end_kinds && [llength $noc_ports])} {
    return "NoC ports"
  }
  if {$kind eq "port" || "port" in $end_kinds} {
    return "top ports"
  }
  set tile_scan_in [lsearch -all -inline -regexp $end_names {/scan_in\[}]
  if {$end_kinds eq "SI" || ($kind eq "tile" && [string match */scan_out* $name] && [llength $tile_scan_in])} {
    return "shift"
  }
  if {$kind eq "tile" && $end_kinds eq "tile"} {
    return "tile to tile"
  }
  if {$kind eq "Q" && $end_kinds eq "tile"} {
    return "top registers to tiles"
  }
  if {$kind eq "tile" && [llength [lsearch -all -inline -not -regexp $end_kinds {^(D|enable)$}]] == 0} {
    return "tiles to top registers"
  }
  if {$kind eq "Q" && [llength [lsearch -all -inline -not -regexp $end_kinds {^(D|enable)$}]] == 0} {
    return "top register to register"
  }
  return other
}

if {$level eq "cgra_tile"} {
  set classes {"neighbour inputs" "control inputs" "NoC inputs" "scan inputs" "shift" "register to register" \
    "outputs" other}
} else {
  set classes {"NoC ports" "tile to tile" "shift" "top ports" "SRAM pins" "top registers to tiles" \
    "tiles to top registers" "top register to register" other}
}
foreach class $classes {
  set buffers($class) 0
  set margins($class) {}
  set paths($class) {}
  set examples($class) {}
}
set unclassified {}
set listing {}
set class_of [expr {$level eq "cgra_tile" ? "tile_class" : "cluster_class"}]
foreach inst $holds {
  set name [plain [$inst getName]]
  set start $head($name)
  set ends $tails($name)
  if {[lindex $start 0] in {none loop untimed} || ![llength $ends]} {
    lappend unclassified "$name ([expr {[llength $ends] ? "start [lindex $start 0]" : "no load"}])"
    continue
  }
  set class [$class_of $start [expr {[info exists judged($name)] ? $judged($name) : $ends}]]
  incr buffers($class)
  if {$timed && ![info exists critical($name)]} {
    set critical($name) [worst_hold $name/A]
  }
  if {$timed && [llength $critical($name)]} {
    lassign $critical($name) launch capture slack scene padding
    dict set margins($class) [lindex $capture 1] [list $slack [expr {$slack - $padding}]]
  }
  foreach end $ends {
    dict set paths($class) [lindex $end 1] 1
  }
  set first [expr {[info exists judged($name)] ? [lindex $judged($name) 0 1] : [lindex $ends 0 1]}]
  set text "[lindex $start 1] to $first"
  if {[llength $ends] > 1} {
    append text " and [expr {[llength $ends] - 1}] more"
  }
  if {[llength $examples($class)] < 4} {
    lappend examples($class) "$name: $text"
  }
  lappend listing [format "%-12s %-26s %s" $name $class $text]
}
set channel [open $out/hold_classes_$level.buffers w]
puts $channel [join $listing \n]
close $channel

# Table and a line per class
proc median {values} {
  if {![llength $values]} {
    return -
  }
  return [format %.1f [lindex [lsort -real $values] [expr {[llength $values] / 2}]]]
}

set table [list "Hold buffers of $level ($database)" "" \
  [format "%-26s %8s %8s %9s %9s %9s %9s" class buffers paths "per path" critical slack "unpadded"]]
set total 0
set all_paths {}
foreach class $classes {
  set served [dict size $paths($class)]
  incr total $buffers($class)
  set all_paths [dict merge $all_paths $paths($class)]
  set ratio [expr {$served ? double($buffers($class)) / $served : 0.0}]
  set slacks [lmap pair [dict values $margins($class)] {lindex $pair 0}]
  set unpadded [lmap pair [dict values $margins($class)] {lindex $pair 1}]
  lappend table [format "%-26s %8d %8d %9.2f %9d %9s %9s" $class $buffers($class) $served $ratio \
    [llength $slacks] [median $slacks] [median $unpadded]]
  note [format "hold/%s/%s: %d buffers, %d paths, %.2f buffers per path, median hold slack %s ps, %s ps without\
    the buffers" $level [string map {" " _} $class] $buffers($class) $served $ratio [median $slacks] [median $unpadded]]
}
lappend table [format "%-26s %8d %8d" "all classes" $total [dict size $all_paths]]
lappend table [format "%-26s %8d" unclassified [llength $unclassified]] ""
lappend table "A path is an endpoint, and an endpoint that buffers of two classes serve counts in both. Critical" \
  "counts the endpoints of the classes' hold-critical paths (the worst min path through each buffer over every" \
  "scene). Slack is their median hold slack in ps, and unpadded the same less the delay of the hold buffers on" \
  "the path, which leaves out the change in load and slew." ""
foreach class $classes {
  if {[llength $examples($class)]} {
    lappend table "$class, for example:"
    foreach example $examples($class) {
      lappend table "  $example"
    }
  }
}
if {[llength $unclassified]} {
  lappend table "unclassified: [join [lrange $unclassified 0 9] {, }]"
}
if {$buffers(other)} {
  note "other: $buffers(other) buffers, for example [join $examples(other) {; }]"
}

# Early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $early $late]
  }
  return {}
}

# Scan chain order in the tile. Each register whose SI is driven, through
# repeaters only, by another register's Q is one link of a chain. Skew is
# the capture clock's mean arrival less the launch clock's, at FF, so a
# positive skew eats into hold.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq {}} {
      return port
    }
    set cell [$source getInst]
    if {![is_repeater $cell]} {
      return [plain [$cell getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

proc mean_arrival {inst} {
  set arrival [clock_arrival [get_pins [plain [$inst getName]]/CLK] FF]
  if {![llength $arrival]} {
    return {}
  }
  return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

proc average {values} {
  if {![llength $values]} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

if {$level eq "cgra_tile"} {
  set micron [$block getDbUnitsPerMicron]
  set links {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set on_link 0
    set source [driver [$si getNet]]
    while {$source ne {} && [is_repeater [$source getInst]]} {
      if {[regexp {^hold\d+$} [plain [[$source getInst] getName]]]} {
        incr on_link
      }
      set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq {} || [kind_of [[$source getInst] getMaster] [[$source getMTerm] getName]] ne "Q"} {
      continue
    }
    set launch [$source getInst]
    lassign [$launch getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    set same [expr {[clock_source $launch] eq [clock_source $inst]}]
    set skew {}
    if {$timed} {
      set launch_at [mean_arrival $launch]
      set capture_at [mean_arrival $inst]
      if {$launch_at ne {} && $capture_at ne {}} {
        set skew [expr {$capture_at - $launch_at}]
      }
    }
    lappend links [list $same $distance $on_link $skew]
  }
  set far_limit 20.0
  lappend table "" "Scan chain links (a register's Q to the next register's SI), far when over $far_limit um apart" \
    "(Manhattan), skew at FF in ps:" \
    [format "  %-24s %6s %7s %8s %13s %13s" group links padded buffers "skew, padded" "skew, others"]
  foreach {group test} {
    "same clock gate, near" {$same && $distance <= $far_limit}
    "same clock gate, far" {$same && $distance > $far_limit}
    "other clock gate, near" {!$same && $distance <= $far_limit}
    "other clock gate, far" {!$same && $distance > $far_limit}
    "every link" 1
  } {
    set number 0
    set padded 0
    set padding 0
    set padded_skews {}
    set other_skews {}
    foreach link $links {
      lassign $link same distance on_link skew
      if {![expr $test]} {
        continue
      }
      incr number
      incr padding $on_link
      if {$on_link} {
        incr padded
      }
      if {$skew ne {}} {
        if {$on_link} {
          lappend padded_skews $skew
        } else {
          lappend other_skews $skew
        }
      }
    }
    lappend table [format "  %-24s %6d %7d %8d %13s %13s" $group $number $padded $padding \
      [average $padded_skews] [average $other_skews]]
    note [format "hold/%s/chain/%s: %d links, %d with %d hold buffers, mean skew %s ps padded, %s ps others" \
      $level [string map {" " _ , {}} $group] $number $padded $padding [average $padded_skews] [average $other_skews]]
  }
}

# The clock path that drives a tile pin, as the driving pins from the tile
# back to the port, through buffers and clock gates
proc clock_path {tile clock} {
  set pins {}
  set net [[[ord::get_db_block] findInst $tile] findITerm $clock]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq {}} {
      break
    }
    set cell [$source getInst]
    lappend pins "[plain [$cell getName]]/[[$source getMTerm] getName]"
    if {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $pins
}

# Early and late arrival at the last pin that two tile pins' clock paths
# share, whose difference the timer credits back on a check between them
proc common_credit {launch capture clock corner} {
  set capture_path [clock_path $capture $clock]
  foreach pin [clock_path $launch $clock] {
    if {$pin in $capture_path} {
      set arrival [clock_arrival [get_pins $pin] $corner]
      if {[llength $arrival]} {
        return [list $pin [expr {[lindex $arrival 1] - [lindex $arrival 0]}]]
      }
    }
  }
  return [list port 0.0]
}

# Clock arrival at the tile pins of the top, and between neighbours
if {$level eq "cgra_cluster"} {
  lappend table "" "Clock arrival at the tile pins (rise, early to late, ps):"
  foreach clock {clk noc_clk} {
    foreach corner $corners {
      set lates {}
      set line {}
      foreach tile $tiles {
        set arrival [clock_arrival [get_pins $tile/$clock] $corner]
        if {![llength $arrival]} {
          verdict hold/$level/clock_pins 0 "no arrival of $clock at $tile/$clock at $corner"
          continue
        }
        set at($tile) $arrival
        lappend lates [lindex $arrival 1]
        lappend line [format "%s %.1f:%.1f" [string range $tile 7 end] {*}$arrival]
      }
      if {[llength $lates] != [llength $tiles]} {
        continue
      }
      # Neighbours by late arrival, and the early launch against the late
      # capture that a hold check between them sees
      set neighbour 0.0
      set pair {}
      set crossed 0.0
      set crossed_pair {}
      set credited {row 0.0 column 0.0}
      set credited_pair {row - column -}
      foreach {row column} {0 0 0 1 0 2 0 3 1 0 1 1 1 2 1 3} {
        foreach {next_row next_column direction} [list $row [expr {$column + 1}] row [expr {$row + 1}] $column column] {
          set a u_tile_r${row}_c$column
          set b u_tile_r${next_row}_c$next_column
          if {$b ni $tiles} {
            continue
          }
          set gap [expr {abs([lindex $at($a) 1] - [lindex $at($b) 1])}]
          if {$gap > $neighbour} {
            set neighbour $gap
            set pair "$a and $b"
          }
          foreach {launch capture} [list $a $b $b $a] {
            set gap [expr {[lindex $at($capture) 1] - [lindex $at($launch) 0]}]
            if {$gap > $crossed} {
              set crossed $gap
              set crossed_pair "$launch to $capture"
            }
            lassign [common_credit $launch $capture $clock $corner] common credit
            if {$gap - $credit > [dict get $credited $direction]} {
              dict set credited $direction [expr {$gap - $credit}]
              dict set credited_pair $direction "$launch to $capture, $common shared"
            }
          }
        }
      }
      set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
      lappend table "  $clock $corner: [join $line {, }]" \
        [format "    late arrival spread %.1f ps over the eight tiles, %.1f ps at most between neighbours (%s)," \
          $spread $neighbour $pair] \
        [format "    early launch to late capture %.1f ps at most between neighbours (%s)," $crossed $crossed_pair] \
        [format "    with the shared part of the tree credited, %.1f ps in a row (%s)" \
          [dict get $credited row] [dict get $credited_pair row]] \
        [format "    and %.1f ps in a column (%s)" [dict get $credited column] [dict get $credited_pair column]]
      note [format "hold/%s/pins/%s/%s: spread %.1f ps, neighbours %.1f ps (%s), early to late %.1f ps (%s), credited %.1f ps in a row (%s), %.1f ps in a column (%s)" \
        $level $clock $corner $spread $neighbour $pair $crossed $crossed_pair \
        [dict get $credited row] [dict get $credited_pair row] [dict get $credited column] [dict get $credited_pair column]]
    }
  }
}

# Every hold buffer must land in a class
set found [llength $holds]
if {[llength $unclassified]} {
  verdict hold/$level/total 0 "$total of $found hold buffers classified, [llength $unclassified] not:\
    [join [lrange $unclassified 0 9] {, }]"
} else {
  verdict hold/$level/total [expr {$total == $found}] "$total of $found hold buffers classified"
}

set ::results [concat $table [list ""] $::results]
finish $report
