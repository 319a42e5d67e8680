# Slack of the paths between functional clocks

source [file join [file dirname [info script]] timing_setup.tcl]

set pairs {
  clk_smp clk_seg
  clk_seg clk_smp
  clk_smp clk_q
  clk_q clk_smp
  clk_seg clk_q
  clk_q clk_seg
}
set path_limit 1000000

# Refuse constraints that lack a functional clock
foreach clock [lsort -unique $pairs] {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints define no clock $clock"
  }
}

# Find the worst path into every endpoint of each group
# Recovery and removal checks on the reset pins count with setup and hold.
set failures 0
set groups_with_paths 0
foreach {from to} $pairs {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -corner $corner -group_path_count $path_limit -endpoint_path_count 1]
      set count [llength $ends]
      if {$count >= $path_limit} {
        error "more than $path_limit endpoints from $from to $to"
      }
      set worst ""
      set worst_end ""
      set failing 0
      set total 0.0
      foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
          error "no slack on a path from $from to $to at the $corner corner"
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end $end
        }
        if {$slack < 0.0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
      set result($from,$to,$corner,$check) [list $count $worst $failing $total]
      if {$count > 0} {
        set startpoint($from,$to,$corner,$check) [get_full_name [get_property $worst_end startpoint]]
        set endpoint($from,$to,$corner,$check) [get_full_name [get_property $worst_end endpoint]]
        incr groups_with_paths
      }
      if {$failing > 0} {
        incr failures
      }
      puts [format "%s to %s, %s %s: %d endpoints, worst %s" $from $to $corner $check $count \
        [expr {$count > 0 ? [format %.3f $worst] : "none"}]]
    }
  }
}
if {$groups_with_paths == 0} {
  error "no path between any two functional clocks"
}

# Write the table
set report [file join $::env(ZTU_REPORT_DIR) crossing_slack.rpt]
set out [open $report w]
puts $out "Slack between functional clocks (ns)"
puts $out "Layout $layout, parasitics $parasitics"
puts $out ""
puts $out [format "%-9s %-9s %-6s %-6s %10s %9s %8s %9s" From To Corner Check Endpoints Worst Failing TNS]
foreach {from to} $pairs {
  foreach corner $corners {
    foreach check {setup hold} {
      lassign $result($from,$to,$corner,$check) count worst failing total
      if {$count == 0} {
        puts $out [format "%-9s %-9s %-6s %-6s %10d %9s %8s %9s" $from $to $corner $check 0 none "" ""]
      } else {
        puts $out [format "%-9s %-9s %-6s %-6s %10d %9.3f %8d %9.3f" $from $to $corner $check $count $worst \
          $failing $total]
      }
    }
  }
}
puts $out ""
puts $out "Worst path of each group"
foreach {from to} $pairs {
  foreach corner $corners {
    foreach check {setup hold} {
      if {![info exists startpoint($from,$to,$corner,$check)]} continue
      puts $out [format "  %s to %s, %s %s: %s -> %s" $from $to $corner $check \
        $startpoint($from,$to,$corner,$check) $endpoint($from,$to,$corner,$check)]
    }
  }
}
close $out
puts [read [set in [open $report]]][close $in]

if {$failures > 0} {
  error "$failures crossing groups have negative slack, see $report"
}
puts "every crossing group has positive slack"
