# Clock insertion and skew over the whole cluster at one corner, in the
# timer of the flat view

source scripts/targets/common.tcl

set corner [env_or TARGETS_CORNER SS]
set report $out/clock_tree_$corner.txt
set insertion_limit 600.0
set skew_limit 100.0

set sdc $sdc_dir/cgra_cluster.func.sdc
need_file $report inputs $sdc
need_file $report inputs $tile_netlist
need_file $report inputs $cluster_netlist
link_flat $corner
read_parasitics 1
note "parasitics $parasitics_label"

set faults [clock_tree_faults clk]
if {[llength $faults]} {
  verdict clock/tree 0 "no clock tree: [join $faults {; }]"
  finish $report
}
verdict clock/tree 1 "clk drives buffers only, at the top and in every tile"
set faults [clock_tree_faults noc_clk]
if {[llength $faults]} {
  note "noc_clk has no tree yet: [join $faults {; }]"
}

set ::clock_tree_built 1
note "constraints [read_flat_sdc $sdc $out/clock_tree_$corner.sdc {}]"
set_propagated_clock [all_clocks]

# Latency of a register is the mean of its early and late arrival, as the
# port budgets count it. Groups are the top, the SRAMs and each tile.
proc latencies {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set group sram
    } elseif {[regexp {^(u_tile_r\d_c\d)/} [get_full_name $pin] -> tile]} {
      set group $tile
    } else {
      set group top
    }
    dict lappend found $group [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  return $found
}

foreach clock {clk noc_clk} {
  set groups [latencies $clock]
  set all {}
  dict for {group entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    note [format "%s %s: %d registers, %.1f to %.1f ps" $clock $group [llength $sorted] \
      [lindex $sorted 0 0] [lindex $sorted end 0]]
    set all [concat $all $sorted]
  }
  if {![llength $all]} {
    verdict clock/$clock/$corner 0 "no register of $clock has a clock arrival"
    continue
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] first first_pin
  lassign [lindex $all end] last last_pin
  set text [format "%d registers, insertion %.1f ps at %s, skew %.1f ps down to %s" \
    [llength $all] $last $last_pin [expr {$last - $first}] $first_pin]
  if {$clock eq "clk"} {
    verdict clock/insertion/$corner [expr {$last <= $insertion_limit}] [format "%s, limit %.0f ps" $text $insertion_limit]
    verdict clock/skew/$corner [expr {$last - $first <= $skew_limit}] [format "%.1f ps across the cluster, limit %.0f ps" \
      [expr {$last - $first}] $skew_limit]
    foreach tile $tiles {
      if {![dict exists $groups $tile]} {
        verdict clock/skew/$corner 0 "clk reaches no register of $tile"
      }
    }
  } else {
    note "$clock at $corner: $text"
  }
}
finish $report
