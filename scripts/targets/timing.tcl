# Setup and hold of one view, mode and corner: sta -exit

source scripts/targets/common.tcl

set view [env_or TARGETS_VIEW flat]
set mode [env_or TARGETS_MODE func]
set corner [env_or TARGETS_CORNER SS]
file mkdir $out/timing
set report $out/timing/${view}_${mode}_$corner.txt

# Netlists and views
# The flat view holds every tile copy as its own netlist. The top view
# takes the tile's timing model, as the cluster's own flow does.
set sdc $sdc_dir/cgra_cluster.$mode.sdc
need_file $report inputs $sdc
need_file $report inputs $cluster_netlist
if {$view eq "flat"} {
  need_file $report inputs $tile_netlist
  link_flat $corner
} else {
  set tile_lib $build/cgra_tile/abstract/cgra_tile_$corner.lib
  need_file $report inputs $tile_lib
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_liberty $ram_lib
  read_liberty $tile_lib
  read_verilog $cluster_netlist
  link_design cgra_cluster
}

read_parasitics [expr {$view eq "flat"}]
set tree [expr {![llength [clock_tree_faults clk]]}]
set ::clock_tree_built $tree

# The top's constraints count the core ports from the register nearest the
# mean clock arrival. In the top view, where the tiles are macros, that mean
# is over the top's registers, as sign-off reads it. The flat view would put
# every tile register into the mean as well, so it takes the top view's
# register of the same mode and corner instead, and the ports keep the
# budgets that sign-off judges. The NoC registers all sit in the tiles, so
# the top view has no reference for them, and the flat view leaves them to
# the helper.
set text [read_text $sdc]
set means [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $text]
set references {}
if {$view eq "flat"} {
  set top_report $out/timing/top_${mode}_$corner.txt
  need_file $report inputs $top_report
  foreach line [split [read_text $top_report] \n] {
    if {[regexp {^reference (\w+) (\w+) (\S+)$} $line -> name clock pin]} {
      dict set references $name [list $clock $pin]
    }
  }
  foreach {match name clock} $means {
    if {![dict exists $references $name]} {
      error "$top_report gives no reference for $name"
    }
  }
  set sdc_note [read_flat_sdc $sdc $out/timing/cgra_cluster.$mode.flat.sdc $references]
} else {
  set sdc_note $sdc
  read_sdc $sdc
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Figures
set lines [list "view $view" "mode $mode" "corner $corner" "constraints $sdc_note" "parasitics $parasitics_label" \
  "clocks [expr {$tree ? {propagated} : {ideal}}]"]

# The register that each port reference of the top view names
if {$view eq "top"} {
  foreach {match name clock} $means {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    set pin [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
    lappend lines "reference $name [lindex $words 1] $pin"
  }
}

proc where {pin} {
  if {[regexp {^(u_tile_r\d_c\d)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set kinds [dict create]
  foreach path $paths {
    set from [where [get_property $path startpoint]]
    set to [where [get_property $path endpoint]]
    if {$from eq $to} {
      set kind [expr {$from eq "top" ? "top" : "in_tile"}]
    } else {
      set kind [expr {$from eq "top" ? "into_tile" : ($to eq "top" ? "out_of_tile" : "tile_to_tile")}]
    }
    dict incr kinds $kind
  }
  lappend lines [format "%s %.1f %.1f %d" $check $worst $total [llength $paths]]
  foreach kind {top in_tile into_tile out_of_tile tile_to_tile} {
    lappend lines [format "%s_%s %d" $check $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
  }
  set first [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $first]} {
    set path [lindex $first 0]
    lappend lines [format "%s_path %.1f %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $side -group_path_count 1 -digits 1 > $out/timing/${view}_${mode}_${corner}_$check.rpt
  }
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
