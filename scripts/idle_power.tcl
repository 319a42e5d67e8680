# Idle against workload standard-cell power

source [file join [file dirname [info script]] timing_setup.tcl]

set idle_limit_pct 15.0
set min_annotated_pct 95.0
foreach name {ZTU_WORKLOAD_ACTIVITY ZTU_IDLE_ACTIVITY ZTU_ACTIVITY_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner [lindex $corners 0]

# Read one run's activity and return its power by group in mW
# Both runs dump every net of the netlist, so the second file overwrites every pin that the first annotated.
proc run_power {run file} {
  global corner min_annotated_pct
  if {![file exists $file]} {
    error "activity $file of the $run run does not exist"
  }
  puts "reading $run activity $file"
  read_saif -scope $::env(ZTU_ACTIVITY_SCOPE) $file

  # Refuse an activity file that names too few pins
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set total 0
  foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      error "cannot read the activity annotation line '$line'"
    }
    incr total $count
    if {$origin in {saif vcd}} {
      incr annotated $count
    }
  }
  if {$total == 0} {
    error "the activity annotation report is empty"
  }
  set share [expr {100.0 * $annotated / $total}]
  puts [format "%s run: %.1f%% of %d pins annotated" $run $share $total]
  if {$share < $min_annotated_pct} {
    error [format "the %s activity annotates %.1f%% of the pins, under %.0f%%" $run $share $min_annotated_pct]
  }

  sta::redirect_string_begin
  report_power -corner $corner
  set text [sta::redirect_string_end]
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage sum]} {
      error "no $group line in the power report of the $run run"
    }
    foreach value [list $internal $switching $leakage $sum] {
      if {![string is double -strict $value]} {
        error "cannot read '$value' in the $group line of the $run run"
      }
    }
    dict set groups $group [expr {$sum * 1000.0}]
  }
  dict set groups Cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  dict set groups Annotated $share
  return $groups
}

set workload [run_power workload $::env(ZTU_WORKLOAD_ACTIVITY)]
set idle [run_power idle $::env(ZTU_IDLE_ACTIVITY)]
set ratio [expr {100.0 * [dict get $idle Cells] / [dict get $workload Cells]}]

# Write the figures
set report [file join $::env(ZTU_REPORT_DIR) idle_power.rpt]
set out [open $report w]
puts $out "Standard-cell power at the $corner corner (mW)"
puts $out "Layout $layout, parasitics $parasitics"
puts $out "Workload activity $::env(ZTU_WORKLOAD_ACTIVITY)"
puts $out "Idle activity $::env(ZTU_IDLE_ACTIVITY)"
puts $out ""
puts $out [format "%-14s %10s %10s" Group Workload Idle]
foreach group {Sequential Combinational Clock Cells Macro} {
  puts $out [format "%-14s %10.3f %10.3f" $group [dict get $workload $group] [dict get $idle $group]]
}
puts $out [format "%-14s %9.1f%% %9.1f%%" "Pins annotated" [dict get $workload Annotated] [dict get $idle Annotated]]
puts $out ""
puts $out [format "Idle standard-cell power is %.1f%% of the workload's (limit %.0f%%)" $ratio $idle_limit_pct]
close $out
puts [read [set in [open $report]]][close $in]

if {$ratio > $idle_limit_pct} {
  error [format "idle power %.1f%% of the workload's is over %.0f%%" $ratio $idle_limit_pct]
}
puts "idle power within its limit"
