# Worst setup and hold slack of the port paths of one level, mode and corner,
# with the project's SDC or with a standalone one

source scripts/targets/common.tcl

set level [env_or HANDOFF_LEVEL cgra_tile]
set mode [env_or HANDOFF_MODE func]
set corner [env_or HANDOFF_CORNER SS]
set session [env_or HANDOFF_SESSION project]
set report [env_or HANDOFF_REPORT $out/$session/$level.$mode.$corner.txt]
file mkdir [file dirname $report]

proc require {path} {
  if {![file isfile $path]} {
    error "no file '$path'"
  }
}

# Inputs
# The project's session reads the build's final files and the SDC from the
# checkout. The standalone one reads only the hand-off and the kit, and must
# not see the sign-off installation.
if {$session eq "standalone"} {
  if {[file exists /opt/signoff/sdc.tcl]} {
    error "the sign-off installation is visible in this session"
  }
  set handoff [env_or HANDOFF_DIR build/handoff]
  set tile_netlist $handoff/tile/cgra_tile.v
  set tile_spef $handoff/tile/cgra_tile.spef
  set cluster_netlist $handoff/cluster/cgra_cluster.v
  set cluster_spef $handoff/cluster/cgra_cluster.spef
  set folder [expr {$level eq "cgra_cluster" ? "cluster" : "tile"}]
  set sdc [env_or HANDOFF_SDC $handoff/$folder/$level.$mode.$corner.sdc]
} elseif {$session eq "project"} {
  set tile_spef $build/cgra_tile/$stage/cgra_tile.spef
  set cluster_spef $build/cgra_cluster/$stage/cgra_cluster.spef
  set sdc $sdc_dir/$level.$mode.sdc
} else {
  error "unknown session '$session'"
}
foreach path [list $sdc $tile_netlist $tile_spef] {
  require $path
}

if {$level eq "cgra_cluster"} {
  require $cluster_netlist
  require $cluster_spef
  link_flat $corner
  read_spef $cluster_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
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
}

# Constraints
# The project's cluster is read as its flat timing reads it, with the core
# ports counted from the top view's register.
if {$session eq "project"} {
  set ::clock_tree_built [expr {![llength [clock_tree_faults clk]]}]
  if {$level eq "cgra_cluster"} {
    set top_report $out/timing/top_${mode}_$corner.txt
    require $top_report
    set references {}
    foreach line [split [read_text $top_report] \n] {
      if {[regexp {^reference (\w+) (\w+) (\S+)$} $line -> name clock pin]} {
        dict set references $name [list $clock $pin]
      }
    }
    set note [read_flat_sdc $sdc [file rootname $report].flat.sdc $references]
  } else {
    read_sdc $sdc
    set note $sdc
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
} else {
  read_sdc $sdc
  set note $sdc
}

# Figures
# The worst slack of each kind, then the worst of every endpoint that a port
# path reaches, by the clock that launches it (none for a port without one)
proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

set lines [list "level $level" "mode $mode" "corner $corner" "session $session" "constraints $note"]
set endpoints {}
foreach {check side} {setup max hold min} {
  foreach {name where objects} [list from_inputs -from [all_inputs -no_clocks] to_outputs -to [all_outputs]] {
    set ends [find_timing_paths $where $objects -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no $check path $name"
    }
    set worst {}
    foreach end $ends {
      set slack [get_property $end slack]
      set endpoint [get_full_name [get_property $end endpoint]]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
      }
      set key "${check}_$name [clock_name [get_property $end startpoint_clock]] $endpoint"
      if {![dict exists $endpoints $key] || $slack < [dict get $endpoints $key]} {
        dict set endpoints $key $slack
      }
    }
    lappend lines [format "%s_%s %.3f %s %s" $check $name {*}$worst]
  }
}
dict for {key slack} $endpoints {
  lappend lines [format "endpoint %s %.3f" $key $slack]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
