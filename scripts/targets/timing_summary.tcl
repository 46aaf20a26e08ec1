# Flat slack against the top's own, every mode and corner: tclsh

set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "place"}]
set out [expr {[info exists ::env(TARGETS_OUT)] ? $::env(TARGETS_OUT) : "build/targets/$stage"}]
set report $out/timing.txt
set results {}
set failures 0

proc verdict {name ok text} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::results "[expr {$ok ? {PASS} : {FAIL}}] $name: $text"
}

# One session's figures, or the reason they can't be read
proc load {file} {
  if {![file isfile $file]} {
    return [list {} "no file $file"]
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set figures [dict create]
  foreach line $lines {
    if {[regexp {^(view|mode|corner|constraints|parasitics|clocks) (.+)$} $line -> key value]} {
      dict set figures $key $value
    } elseif {[regexp {^(setup|hold) (-?[\d.]+) (-?[\d.]+) (\d+)$} $line -> check worst total count]} {
      dict set figures $check [list $worst $total $count]
    } elseif {[regexp {^(setup|hold)_(top|in_tile|into_tile|out_of_tile|tile_to_tile) (\d+)$} $line -> check kind count]} {
      dict set figures $check,$kind $count
    } elseif {[regexp {^reference (\w+) (\w+) (\S+)$} $line -> name clock pin]} {
      dict set figures reference,$name "$clock $pin"
    } elseif {[regexp {^(setup|hold)_path (-?[\d.]+) (\S+) (\S+)$} $line -> check slack from to]} {
      dict set figures $check,path "$from to $to"
    } else {
      return [list {} "unparsed line '$line' in $file"]
    }
  }
  foreach key {view mode corner constraints parasitics clocks setup hold} {
    if {![dict exists $figures $key]} {
      return [list {} "no $key in $file"]
    }
  }
  return [list $figures {}]
}

set table {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    lassign [load $out/timing/flat_${mode}_$corner.txt] flat fault
    if {$fault ne ""} {
      verdict timing/$mode/$corner 0 $fault
      continue
    }
    lassign [load $out/timing/top_${mode}_$corner.txt] top fault
    if {$fault ne ""} {
      verdict timing/$mode/$corner 0 $fault
      continue
    }
    foreach check {setup hold} {
      lassign [dict get $flat $check] worst total count
      set own [lindex [dict get $top $check] 0]
      set kinds {}
      foreach kind {top in_tile into_tile out_of_tile tile_to_tile} {
        set number [dict get $flat $check,$kind]
        if {$number} {
          lappend kinds "$number [string map {_ { }} $kind]"
        }
      }
      set text [format "flat %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
      if {[llength $kinds]} {
        append text " ([join $kinds {, }])"
      }
      if {[dict exists $flat $check,path]} {
        append text ", worst [dict get $flat $check,path]"
      }
      append text [format "; top alone %.1f ps" $own]
      verdict timing/$mode/$corner/$check [expr {$worst >= 0}] $text
      lappend table [format "%-6s %-3s %-6s %9.1f %9.1f %9.1f %6d" $mode $corner $check $worst $own [expr {$worst - $own}] $count]
    }
    lappend notes "$mode $corner: constraints [dict get $flat constraints], parasitics [dict get $flat parasitics], clocks [dict get $flat clocks]"
  }
}

set channel [open $report w]
puts $channel [format "%-6s %-3s %-6s %9s %9s %9s %6s" mode corner check flat_ps top_ps diff_ps count]
puts $channel [join $table \n]
puts $channel ""
if {[info exists notes]} {
  puts $channel [join $notes \n]
}
puts $channel [join $results \n]
close $channel
puts [join $results \n]
exit [expr {$failures > 0 || ![llength $table]}]
