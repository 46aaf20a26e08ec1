# Standalone SDC of one level, mode and corner, from the final layout. The
# project's SDC is read statement by statement in a timer session with the
# sign-off helper, and every port delay that counts from a register's clock
# arrival is written out as a number for this corner. Every other line is
# copied as it is.

source scripts/targets/common.tcl

set level [env_or HANDOFF_LEVEL cgra_tile]
set mode [env_or HANDOFF_MODE func]
set corner [env_or HANDOFF_CORNER SS]
set sdc $sdc_dir/$level.$mode.sdc
set target [env_or HANDOFF_SDC $out/$level.$mode.$corner.sdc]

proc require {path} {
  if {![file isfile $path]} {
    error "no file '$path'"
  }
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Netlists and parasitics
set tile_spef $build/cgra_tile/$stage/cgra_tile.spef
set cluster_spef $build/cgra_cluster/$stage/cgra_cluster.spef
require $sdc
require $tile_netlist
require $tile_spef
if {$level eq "cgra_cluster"} {
  require $cluster_netlist
  require $cluster_spef
  link_flat $corner
  read_parasitics 1
  set sources [list $cluster_netlist $cluster_spef $tile_netlist $tile_spef]
} else {
  if {[info commands read_lef] ne ""} {
    read_physical {}
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_verilog $tile_netlist
  link_design cgra_tile
  read_spef $tile_spef
  set sources [list $tile_netlist $tile_spef]
}

set faults [clock_tree_faults clk]
if {[llength $faults]} {
  error "no clock tree: [join $faults {; }]"
}
set ::clock_tree_built 1

# Flat copy of the cluster's SDC
# read_flat_sdc writes the copy and reads it at once. We need the copy alone,
# so read_sdc does nothing while it runs.
set source_file $sdc
if {$level eq "cgra_cluster"} {
  set top_report $out/timing/top_${mode}_$corner.txt
  require $top_report
  set references {}
  foreach line [split [read_text $top_report] \n] {
    if {[regexp {^reference (\w+) (\w+) (\S+)$} $line -> name clock pin]} {
      dict set references $name [list $clock $pin]
    }
  }
  set source_file $out/$level.$mode.$corner.flat.sdc
  rename read_sdc project_read_sdc
  proc read_sdc {file} {}
  set flat_note [read_flat_sdc $sdc $source_file $references]
  rename read_sdc {}
  rename project_read_sdc read_sdc
  puts "flat copy: $flat_note"
}

# Statements
# A statement is a comment or blank line, or one complete command.
set statements {}
set pending ""
foreach line [split [string trimright [read_text $source_file] \n] \n] {
  if {$pending eq "" && ([string trim $line] eq "" || [regexp {^\s*#} $line])} {
    lappend statements [list text $line]
    continue
  }
  append pending $line \n
  if {[info complete $pending]} {
    lappend statements [list code [string trimright $pending \n]]
    set pending ""
  }
}
if {$pending ne ""} {
  error "$source_file ends inside a command"
}

# Every port delay and path bound is recorded with the statement that set it
set calls {}
set current -1
foreach command {set_input_delay set_output_delay set_max_delay} {
  rename $command project_$command
  proc $command {args} [format {
    lappend ::calls [list $::current %1$s $args]
    project_%1$s {*}$args
  } $command]
}

set index 0
foreach statement $statements {
  lassign $statement kind text
  if {$kind eq "code"} {
    set current $index
    uplevel #0 $text
  }
  incr index
}
set current -1
set_propagated_clock [all_clocks]

# Delay calls
proc parse_delay {command words} {
  set call [dict create command $command sides {} clock "" reference "" flags {}]
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -max - -min {
        dict lappend call sides [string range $word 1 end]
      }
      -clock {
        dict set call clock [get_name [lindex [get_clocks [lindex $words [incr at]]] 0]]
      }
      -reference_pin {
        dict set call reference [get_full_name [lindex [lindex $words [incr at]] 0]]
      }
      -rise - -fall - -add_delay {
        dict lappend call flags $word
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command $word is not handled"
        }
        break
      }
    }
  }
  if {[llength $words] - $at != 2} {
    error "$command $words: no delay and port list at the end"
  }
  if {![llength [dict get $call sides]]} {
    dict set call sides {max min}
  }
  dict set call delay [lindex $words $at]
  set ports {}
  foreach port [lindex $words $at+1] {
    if {[catch {get_property $port direction}]} {
      error "$command: [get_full_name $port] is not a port"
    }
    lappend ports [get_full_name $port]
  }
  dict set call ports $ports
  return $call
}

# Early and late arrival of a clock's rising edge at a pin
proc clock_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival of $clock at $pin: $text"
  }
  return [list $early $late]
}

# The credit for clock reconvergence that the timer gives the worst path to each
# output port, against the clock path of the port's reference pin. The paths
# of the path delay group never count from that pin and are left out.
proc reconvergence_credits {side} {
  with_output_to_variable text {
    report_checks -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -digits 6 -format full
  }
  set credits {}
  foreach block [lrange [split [string map [list "\nStartpoint:" \x01] \n$text] \x01] 1 end] {
    if {![regexp {Endpoint: (\S+) \(output port clocked by (\S+)\)} $block -> port clock]
        || ![regexp {Path Group: (\S+)} $block -> group]} {
      if {[regexp {Endpoint: \S+ \(output port} $block]} {
        error "unparsed path to an output:\n$block"
      }
      continue
    }
    if {$group ne $clock} {
      continue
    }
    set credit 0.0
    regexp {\n\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $block -> credit
    dict set credits $clock $port $credit
  }
  return $credits
}

set credits [dict create max [reconvergence_credits max] min [reconvergence_credits min]]
set arrivals {}
set delays {}
set values {}
set bounds {}
foreach call $calls {
  lassign $call index command words
  if {$command eq "set_max_delay"} {
    if {"-ignore_clock_latency" in $words && [lsearch $words -from] >= 0
        && [lsearch -regexp $words {^-(to|through|rise_to|fall_to)$}] < 0} {
      lappend bounds [list $index [lindex $words 0] [lindex $words [lsearch $words -from]+1]]
    }
    continue
  }
  set delay [parse_delay $command $words]
  set clock [dict get $delay clock]
  set reference [dict get $delay reference]
  if {![string is double -strict [dict get $delay delay]]} {
    error "$command $words: the delay is no number"
  }
  if {$reference ne "" && ![dict exists $arrivals $reference]} {
    dict set arrivals $reference [list $clock {*}[clock_arrival $clock $reference]]
  }
  foreach side [dict get $delay sides] {
    foreach port [dict get $delay ports] {
      set value [dict get $delay delay]
      if {$reference ne ""} {
        lassign [dict get $arrivals $reference] - early late
        if {$command eq "set_input_delay"} {
          set value [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
          set credit 0.0
          if {[dict exists $credits $side $clock $port]} {
            set credit [dict get $credits $side $clock $port]
          }
          set value [expr {$value - ($side eq "max" ? $early : $late) - $credit}]
        }
      }
      set key [list $command $side $clock $port]
      if {[dict exists $values $key] && "-add_delay" ni [dict get $delay flags]} {
        error "$command -$side on $port is set twice"
      }
      dict set values $key [list [dict get $delay delay] $value]
      lappend delays [list $index $command $side $clock [dict get $delay flags] [format %.3f $value] $port]
    }
  }
}

# Port lists, with a whole bus as NAME[*]
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc port_list {names} {
  set buses {}
  set words {}
  set names [lsort -dictionary $names]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    }
  }
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [llength [dict get $buses $bus]] == [dict get $::bus_width $bus]} {
      if {"$bus\[*\]" ni $words} {
        lappend words "$bus\[*\]"
      }
    } else {
      lappend words $name
    }
  }
  set lines {}
  set line ""
  foreach word $words {
    if {$line ne "" && [string length "$line $word"] > 90} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return "\[get_ports {[join $lines " \\\n  "]}\]"
}

# The commands that replace one statement. A statement that sets one value on
# all its ports keeps its own port list.
proc delay_lines {index text} {
  set groups {}
  foreach delay $::delays {
    lassign $delay at command side clock flags value port
    if {$at == $index} {
      dict lappend groups [list $command $side $clock $flags $value] $port
    }
  }
  set lines {}
  set own ""
  if {[dict size $groups] == 1} {
    regexp {^set_\w+_delay \{\*\}\$\w+ -(?:max|min) (?:\[expr \{[^\}]*\}\]|\S+) (\$\w+|\[(?:get_ports|concat) [^\]]*\])$} $text -> own
  }
  dict for {group ports} $groups {
    lassign $group command side clock flags value
    set list [expr {$own ne "" ? $own : [port_list $ports]}]
    lappend lines [join [list $command -clock $clock {*}$flags -$side $value $list]]
  }
  return $lines
}

# Port section: from the helper's source line to the last statement that sets a
# port delay
set first -1
set last -1
set index 0
foreach statement $statements {
  lassign $statement kind text
  if {$kind eq "code" && [regexp {^source\s+\S*sdc\.tcl\s*$} $text]} {
    set first $index
  }
  incr index
}
foreach delay $delays {
  set last [expr {max($last, [lindex $delay 0])}]
}
if {$first < 0 || $last < $first} {
  error "$sdc has no helper source line before its port delays"
}

# Names that only the helper's references need: procs of the port section and
# the variables set from them
set dropped {}
for {set index $first} {$index <= $last} {incr index} {
  lassign [lindex $statements $index] kind text
  if {$kind eq "code" && [regexp {^proc\s+(\w+)} $text -> name]} {
    lappend dropped $name
  }
}
lappend dropped at_mean_arrival

proc uses_dropped {text} {
  foreach name $::dropped {
    if {[regexp "(\\\$|\\\[|\\m)(::)?$name\\M" $text]} {
      return 1
    }
  }
  return 0
}

set reference_notes {}
dict for {pin arrival} $arrivals {
  lassign $arrival clock early late
  lappend reference_notes [format "%s at %s, early %.3f and late %.3f ps" $clock $pin $early $late]
}

# Generated SDC
set sums {}
foreach path [concat [list $sdc] $sources] {
  lappend sums "#   [sha256 $path]  $path"
}
set view [expr {$level eq "cgra_cluster"
  ? "the cluster's netlist with the tile's netlist and SPEF under each of its eight instances (flat)"
  : "the tile's netlist and SPEF"}]
set lines {}
lassign [lindex $statements 0] kind title
if {$kind eq "text" && [string match #* $title]} {
  lappend lines $title
}
lappend lines "# Generated by scripts/handoff/standalone_sdc.tcl at $corner on the final layout of the build" \
  "# [file dirname [file normalize $build/cgra_tile]], from these files:" {*}$sums \
  "# It is meant for $view," "# and its port delays hold numbers for $corner only. Edit the source SDC, not this file."

set comments {}
set blank 0
set index 0
foreach statement $statements {
  lassign $statement kind text
  if {$index == 0 && [llength $lines] && $kind eq "text" && $text eq $title} {
    incr index
    continue
  }
  set in_section [expr {$index >= $first && $index <= $last}]
  set made [lsearch -all -index 0 $delays $index]
  if {$kind eq "text"} {
    if {[string trim $text] eq ""} {
      if {[llength $comments]} {
        lappend lines {*}$comments
        set comments {}
        set blank 0
      }
      if {!$blank} {
        lappend lines ""
      }
      set blank 1
    } else {
      lappend comments $text
    }
    incr index
    continue
  }
  set out_lines {}
  if {$index == $first} {
    set out_lines [list \
      "# The port delays are numbers at $corner. Each counts from the clock arrival at the" \
      "# register that the project's timing takes for the clock's mean arrival:" \
      {*}[lmap note $reference_notes {string cat "#   " $note}] \
      "# An input adds the late arrival to its -max and the early one to its -min. An" \
      "# output takes the early arrival off its -max and the late one off its -min, and" \
      "# also the credit for clock reconvergence that the timer gives the port's worst" \
      "# path against that register, so outputs of one budget can differ from port to port." \
      {*}[expr {$level eq "cgra_cluster" ? [list \
        "# In the flat netlist every NoC port counts from the NoC register nearest the mean," \
        "# as the helper finds it, and not from the tiles' noc_clk pins."] : {}}]]
  } elseif {[llength $made]} {
    set out_lines [delay_lines $index $text]
  } elseif {$in_section && [regexp {^proc\s} $text]} {
    set comments {}
  } elseif {$in_section && [regexp {^set\s+\w+\s} $text] && ([uses_dropped $text] || [string match *-reference_pin* $text])} {
    regexp {^set\s+(\w+)} $text -> name
    lappend dropped $name
    lappend lines {*}$comments
  } elseif {[uses_dropped $text]} {
    error "this statement needs the helper and sets no port delay:\n$text"
  } else {
    set out_lines [list $text]
  }
  # A path bound that ignores clock latency never saw the reference arrival
  # that the output delays now hold, so each output that it reaches gets a
  # bound of its own, with that arrival taken back out.
  foreach bound [lsearch -all -inline -index 0 $bounds $index] {
    lassign $bound - limit from
    if {![string is double -strict $limit]} {
      error "set_max_delay $limit: the bound is no number"
    }
    set from_list [port_list [lmap port $from {get_full_name $port}]]
    set ends [find_timing_paths -from $from -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1]
    set groups {}
    foreach name [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]] {
      set key [lsearch -inline -exact -index 3 [lsearch -all -inline -exact -index 1 \
        [lsearch -all -inline -exact -index 0 [dict keys $values] set_output_delay] max] $name]
      if {$key eq ""} {
        continue
      }
      lassign [dict get $values $key] original value
      if {abs($value - $original) > 0.0005} {
        dict lappend groups [format %.3f [expr {$limit + $value - $original}]] $name
      }
    }
    dict for {value names} $groups {
      lappend out_lines "set_max_delay $value -ignore_clock_latency -from $from_list -to [port_list $names]"
    }
  }
  if {[llength $out_lines]} {
    lappend lines {*}$comments {*}$out_lines
    set blank 0
  }
  set comments {}
  incr index
}
lappend lines {*}$comments "" "# Clock trees" "# The delays count on the propagated trees of the final layout." \
  "set_propagated_clock \[all_clocks\]"

set channel [open $target w]
puts $channel [string trimright [join $lines \n] \n]
close $channel
puts "standalone SDC: $target ([llength $delays] port delays, [dict size $arrivals] reference pins)"
