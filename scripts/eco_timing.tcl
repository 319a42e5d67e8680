# Timing of the paths through the spares that a change took

source [file join [file dirname [info script]] timing_setup.tcl]

if {[llength $corners] != 1} {
  error "the change is timed one corner a session, not for $corners"
}
set corner [lindex $corners 0]
set record $::env(ZTU_ECO_PINS)
if {![file exists $record]} {
  error "list of changed pins $record does not exist"
}

# Read the output pins of the taken spares and the register pins that the change moved
set pins {}
set input [open $record]
foreach line [split [read $input] \n] {
  if {[string trim $line] ne ""} {
    lappend pins [string trim $line]
  }
}
close $input
if {[llength $pins] == 0} {
  error "$record lists no pin"
}

# Time the worst path through each pin
set report [file join $::env(ZTU_REPORT_DIR) eco_timing_$corner.rpt]
set output [open $report w]
puts $output [format "%-48s %10s %10s  %s" "Pin" "Setup" "Hold" "Worst setup endpoint"]
set worst_setup 1e9
set worst_hold 1e9
set failed 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name in the layout"
  }
  set setup_paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  set hold_paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
    puts $output [format "%-48s %10s %10s  %s" $name "-" "-" "no timed path"]
    puts "FAIL no timed path through $name"
    incr failed
    continue
  }
  set setup [expr {[[lindex $setup_paths 0] slack] * 1e9}]
  set hold [expr {[[lindex $hold_paths 0] slack] * 1e9}]
  set endpoint [get_full_name [[[lindex $setup_paths 0] path] pin]]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $output [format "%-48s %10.3f %10.3f  %s" $name $setup $hold $endpoint]
  if {$setup < 0 || $hold < 0} {
    puts "FAIL $name: setup $setup, hold $hold"
    incr failed
  }
}
puts $output [format "\nWorst through the change at the %s corner: setup %.3f ns, hold %.3f ns" $corner $worst_setup \
  $worst_hold]

# Time a reset's clear of a register through the change
# Paths through the clear pins of registers are left out of timing by default, so they are timed here with
# those arcs on, from the register that releases the reset, through the clear pin, to the pins named. That
# register loads only at a clk_q edge, which is also a clk_seg edge, so a clear reaches a clk_seg register
# at the next clk_seg edge, two clk_smp periods later: the path is given that many clk_smp cycles in this session.
if {[info exists ::env(ZTU_ECO_CLEAR_PATHS)] && $::env(ZTU_ECO_CLEAR_PATHS) ne ""} {
  set sta_preset_clear_arcs_enabled 1
  foreach {from through to cycles} $::env(ZTU_ECO_CLEAR_PATHS) {
    if {[get_cells -quiet $from] eq ""} {
      error "no register $from in the layout"
    }
    foreach name [list $through $to] {
      if {[get_pins -quiet $name] eq ""} {
        error "no pin $name in the layout"
      }
    }
    set_multicycle_path -setup -start $cycles -from [get_cells $from] -to [get_pins $to]
    set_multicycle_path -hold -start [expr {$cycles - 1}] -from [get_cells $from] -to [get_pins $to]
    set setup_paths [find_timing_paths -from [get_cells $from] -through [get_pins $through] -to [get_pins $to] \
      -path_delay max]
    set hold_paths [find_timing_paths -from [get_cells $from] -through [get_pins $through] -to [get_pins $to] \
      -path_delay min]
    if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
      puts "FAIL no timed path from $from through the clear $through to $to"
      incr failed
      continue
    }
    set setup [expr {[[lindex $setup_paths 0] slack] * 1e9}]
    set hold [expr {[[lindex $hold_paths 0] slack] * 1e9}]
    set arrival [expr {[[lindex $setup_paths 0] arrival] * 1e9}]
    puts $output [format "Clear from %s through %s to %s in %d cycles: arrival %.3f ns, setup %.3f ns, hold %.3f ns" \
      $from $through $to $cycles $arrival $setup $hold]
    if {$setup < 0 || $hold < 0} {
      puts "FAIL the clear through $through to $to: setup $setup, hold $hold"
      incr failed
    }
  }
  set sta_preset_clear_arcs_enabled 0
}
puts $output [format "Worst of the block: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $output
puts [format "change at the %s corner: %d pins, worst setup %.3f ns, worst hold %.3f ns" $corner [llength $pins] \
  $worst_setup $worst_hold]
if {$failed > 0} {
  error "$failed pins of the change miss timing or have no timed path"
}
