# Inputs, corners and verdicts common to the target scripts

source flow/common/platform.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set stage [env_or TARGETS_STAGE place]
set build [env_or TARGETS_BUILD build]
set out [env_or TARGETS_OUT $build/targets/$stage]
file mkdir $out

set sdc_dir [env_or TARGETS_SDC_DIR constraints]
# The cluster's constraints read the tile's NoC latency beside its views
set ::env(TILE_BUILD_DIR) $build/cgra_tile
set tile_netlist $build/cgra_tile/$stage/cgra_tile.v
set cluster_netlist $build/cgra_cluster/$stage/cgra_cluster.v

set tiles {u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r0_c3 u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2 u_tile_r1_c3}
set ram_lef $platform_dir/lef/fakeram_256x64.lef
set ram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# Verdicts
set results {}
set failures 0

proc verdict {name ok text} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr ::failures
  }
  lappend ::results "$word $name: $text"
  puts "$word $name: $text"
}

proc note {text} {
  lappend ::results "note: $text"
  puts "note: $text"
}

# Writes the report and leaves with 1 on any failure, or when nothing was judged
proc finish {report} {
  if {![llength [lsearch -all -regexp $::results {^(PASS|FAIL) }]]} {
    verdict report 0 "no figure was judged"
  }
  set channel [open $report w]
  puts $channel [join $::results \n]
  close $channel
  exit [expr {$::failures > 0}]
}

proc need_file {report name path} {
  if {$path eq "" || ![file isfile $path]} {
    verdict $name 0 "no file '$path'"
    finish $report
  }
}

proc read_physical {lefs} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
}

# The whole cluster as one netlist: the top with every tile copy inside
proc link_flat {corner} {
  if {[info commands read_lef] ne ""} {
    read_physical [list $::ram_lef]
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_liberty $::ram_lib
  read_verilog $::tile_netlist
  read_verilog $::cluster_netlist
  # The router's timer keeps the tile copies as hierarchy only when told,
  # which read_spef -path needs
  if {[info commands read_lef] ne ""} {
    link_design -hier cgra_cluster
  } else {
    link_design cgra_cluster
  }
}

# Parasitics of a level: extracted at the stage when the flow has written
# them, else estimated from the placed DEF, else none
proc parasitics_file {level} {
  set extracted $::build/$level/$::stage/$level.spef
  if {[file isfile $extracted]} {
    return [list $extracted extracted]
  }
  if {[file isfile $::out/$level.spef]} {
    return [list $::out/$level.spef "estimated from placement"]
  }
  return {{} "ideal wires"}
}

proc read_parasitics {with_tiles} {
  lassign [parasitics_file cgra_cluster] file label
  set ::parasitics_label "top $label"
  if {$file ne ""} {
    read_spef $file
    append ::parasitics_label " ($file)"
  }
  if {!$with_tiles} {
    return
  }
  lassign [parasitics_file cgra_tile] file label
  append ::parasitics_label ", tiles $label"
  if {$file ne ""} {
    foreach tile $::tiles {
      read_spef -path $tile $file
    }
    append ::parasitics_label " ($file)"
  }
}

# A level has a clock tree when its clock port drives buffers or inverters
# only. Before the tree, the port drives gates and flops directly.
proc clock_tree_faults {port} {
  set nets [list top $port]
  foreach tile $::tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] && [get_property $cell is_hierarchical]} {
      lappend nets $tile $tile/$port
    }
  }
  set faults {}
  foreach {level name} $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      lappend faults "$level has no net $name"
      continue
    }
    set direct 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        incr direct
      }
    }
    if {$direct} {
      lappend faults "$port drives $direct gate, flop or macro pins directly in $level"
    }
  }
  return $faults
}

# A file's text
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Where the top's constraints name a tile's noc_clk pin, the flat view takes
# the leaf pin that it drives inside the tile (the input of the NoC tree's
# root buffer), because the timer times no clock at a module pin. A module
# pin that drives no single leaf pin stops the run.
proc leaf_clock_pin {name} {
  set net [get_nets -quiet $name]
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend leaves $pin
    }
  }
  if {[llength $leaves] != 1} {
    error "$name drives [llength $leaves] leaf pins, not one"
  }
  return [lindex $leaves 0]
}

# Reads the top's SDC in the flat view, from a copy written to FILE in which
# each tile clock pin is taken to its leaf pin and each port reference named
# in REFERENCES ({variable {clock pin}}) replaces the SDC's at_mean_arrival
# call. A reference "none" leaves the call to the helper. Returns what was
# changed.
proc read_flat_sdc {sdc file references} {
  set text [read_text $sdc]
  set count 0
  foreach {match name clock} [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $text] {
    if {![dict exists $references $name]} {
      continue
    }
    lassign [dict get $references $name] clock pin
    # A clock whose registers all sit in the tiles has no reference in the
    # top view, and the helper finds them in the flat netlist.
    if {$pin eq "none"} {
      continue
    }
    set words "-clock $clock -reference_pin \[get_pins {$pin}\]"
    set text [string map [list $match "set $name \[list $words\]"] $text]
    incr count
  }
  set leaves [regsub -all {\[get_pins \$tile/noc_clk\]} $text {[leaf_clock_pin $tile/noc_clk]} text]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $file
  return "$sdc with $count port references from the top view and $leaves tile clock pins taken to their leaf pins"
}
