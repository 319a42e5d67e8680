# Timing of reset clears through clear pins

source [file join [file dirname [info script]] timing_setup.tcl]

if {[llength $corners] != 1} {
  error "the clears are timed one corner a session, not for $corners"
}
set corner [lindex $corners 0]
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Find the register that drives a net
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}
proc driving_register {net_name} {
  global is_register
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![info exists is_register([get_full_name $cell])]} {
    return ""
  }
  return $cell
}

# Keep the pins that clear or preset their register
proc clear_pins {pins} {
  set found {}
  foreach pin $pins {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Find the reset registers
# The clk_q and clk_seg resets leave the block through q_aligned and seg_aligned, and the front-end reset
# through the last register of its chain.
set reset_nets {
  q_aligned   u_reset_sync/q_aligned
  seg_aligned u_reset_sync/seg_aligned
  fe_chain    u_reset_sync/u_sync_fe/q
}
set reset_registers {}
foreach {label net_name} $reset_nets {
  set register [driving_register $net_name]
  if {$register eq ""} {
    fail "no reset register drives $net_name in $layout"
    continue
  }
  set output [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  set clears [clear_pins [get_fanout -from $output -flat -endpoints_only]]
  if {[llength $clears] == 0} {
    fail "$label ([get_full_name $register]) reaches no clear pin"
    continue
  }
  dict set reset_registers $label [dict create cell $register clears $clears]
  foreach pin $clears {
    set cleared($label,[get_full_name [get_cells -of_objects $pin]]) 1
  }
  puts "reset register $label: [get_full_name $register], [llength $clears] clear pins"
}

# Sort the clocked cells by root gate
# clk_free and clk_fe are both clk_smp to the timer, so a capture is placed by the root gate above its clock
# pin. The root gates themselves sample their enables on the free branch.
set root_gates {
  clk_free u_clock_gen/u_gate_free/u_cell
  clk_fe   u_clock_gen/u_gate_fe/u_cell
  clk_seg  u_clock_gen/u_gate_seg/u_cell
  clk_q    u_clock_gen/u_gate_q/u_cell
}
array set timer_clock {clk_free clk_smp clk_fe clk_smp clk_seg clk_seg clk_q clk_q}
array set branch_of {}
foreach {branch gate_name} $root_gates {
  set gate [get_cells -quiet $gate_name]
  if {$gate eq ""} {
    error "no root gate $gate_name in $layout"
  }
  set branch_of([get_full_name $gate]) clk_free
  set cells [get_fanout -from [get_pins $gate_name/GCLK] -flat -only_cells]
  foreach cell $cells {
    set branch_of([get_full_name $cell]) $branch
  }
  puts "$branch: [llength $cells] cells below $gate_name"
}

# Turn the clear arcs on
set sta_preset_clear_arcs_enabled 1

# Time clears from the aligned resets at their real capture edge
# q_aligned and seg_aligned load only at clk_smp edges that are also clk_q edges (make reset-alignment proves
# it). A clear that they start is therefore captured by clk_seg two clk_smp periods later and by clk_q four
# periods later, so these paths get that many cycles in this session. The front-end chain changes at any
# clk_smp edge and keeps one period.
set cycles {
  q_aligned   {clk_seg 2 clk_q 4}
  seg_aligned {clk_seg 2 clk_q 4}
}
dict for {label multipliers} $cycles {
  if {![dict exists $reset_registers $label]} continue
  set register [dict get $reset_registers $label cell]
  set clears [dict get $reset_registers $label clears]
  dict for {clock multiplier} $multipliers {
    set_multicycle_path -setup -start $multiplier -from $register -through $clears -to [get_clocks $clock]
    set_multicycle_path -hold -start [expr {$multiplier - 1}] -from $register -through $clears -to [get_clocks $clock]
  }
}

# Captures that every layout must show
set expected {
  q_aligned   {clk_free clk_fe clk_seg clk_q}
  seg_aligned {clk_free clk_seg}
  fe_chain    {clk_free clk_fe clk_seg}
}

# Place an endpoint in its capture class
proc capture_class {path_end} {
  global branch_of timer_clock
  set pin [$path_end pin]
  set clock [get_name [$path_end target_clk]]
  if {[get_property $pin is_port]} {
    return $clock
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![info exists branch_of($cell)]} {
    fail "[get_full_name $pin] is clocked from no root gate"
    return ""
  }
  set branch $branch_of($cell)
  if {$timer_clock($branch) ne $clock} {
    fail "[get_full_name $pin] lies below the $branch root gate but is captured by $clock"
    return ""
  }
  return $branch
}

# Time every path through a clear pin, worst per endpoint
set path_limit 100000
set table {}
set skipped 0
set held 0
dict for {label entry} $reset_registers {
  set register [dict get $entry cell]
  set clears [dict get $entry clears]
  foreach {check delay} {setup max hold min} {
    puts "$label: $check paths through [llength $clears] clear pins"
    set ends [find_timing_paths -from $register -through $clears -path_delay $delay -group_path_count $path_limit \
      -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      fail "$label: $check search may have stopped at $path_limit endpoints"
    }
    foreach path_end $ends {
      # Leave out the recovery and removal arcs at the clear pins themselves
      # Those end at a clear pin and pass no other, and the sign-off timing covers them.
      set endpoint [get_full_name [$path_end pin]]
      if {[$path_end check_role] in {recovery removal}} {
        set passed {}
        foreach pin [[$path_end path] pins] {
          if {[get_full_name $pin] ne $endpoint} {
            lappend passed $pin
          }
        }
        if {[llength [clear_pins $passed]] == 0} {
          incr skipped
          continue
        }
      }
      # Leave out captures by registers that the same reset clears
      # Such a register is held at its reset value whatever it captures while the reset lasts.
      if {![get_property [$path_end pin] is_port]
          && [info exists cleared($label,[get_full_name [get_cells -of_objects [$path_end pin]]])]} {
        incr held
        continue
      }
      set class [capture_class $path_end]
      if {$class eq ""} continue
      set slack [$path_end slack]
      set key [list $label $class $check]
      dict incr table [list {*}$key count]
      if {![dict exists $table [list {*}$key slack]] || $slack < [dict get $table [list {*}$key slack]]} {
        dict set table [list {*}$key slack] $slack
        dict set table [list {*}$key endpoint] $endpoint
      }
    }
  }
}
puts "recovery and removal ends left out: $skipped, captures held in the same reset left out: $held"

# Write the table per reset register and capture
set report [file join $::env(ZTU_REPORT_DIR) reset_clear_timing_$corner.rpt]
set output [open $report.new w]
puts $output "Reset clears through clear pins at the $corner corner, $layout"
puts $output "Left out: $held captures by registers that the same reset clears, $skipped recovery and removal ends"
puts $output ""
set row_format "%-12s %-9s %6s %6s %9s  %-52s %6s %9s  %s"
puts $output [format $row_format "Reset" "Capture" "Cycles" "Ends" "Setup" "Worst setup endpoint" "Ends" "Hold" \
  "Worst hold endpoint"]
set worst {}
set class_order {clk_free clk_fe clk_seg clk_q}
foreach {label classes} $expected {
  if {![dict exists $reset_registers $label]} continue
  set seen [lsort -unique [lmap key [dict keys $table [list $label * * count]] {lindex $key 1}]]
  set rows {}
  foreach class [concat $class_order $seen] {
    if {$class ni $rows && ($class in $classes || $class in $seen)} {
      lappend rows $class
    }
  }
  foreach class $rows {
    set multiplier 1
    if {[dict exists $cycles $label $class]} {
      set multiplier [dict get $cycles $label $class]
    }
    set row [list $label $class $multiplier]
    foreach check {setup hold} {
      set key [list $label $class $check]
      if {![dict exists $table [list {*}$key count]]} {
        lappend row 0 - -
        if {$class in $classes} {
          fail "$label: no timed $check path through a clear pin into $class"
        }
        continue
      }
      set slack [dict get $table [list {*}$key slack]]
      set endpoint [dict get $table [list {*}$key endpoint]]
      lappend row [dict get $table [list {*}$key count]] [ns $slack] $endpoint
      if {$slack < 0} {
        fail "$label into $class: $check slack [ns $slack] ns at $endpoint"
      }
      if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $label $class $endpoint]
      }
    }
    puts $output [format $row_format {*}$row]
  }
}
puts $output ""

# Worst path from a register through clear pins to a target, read before the next search replaces it
proc worst_path {from through to delay} {
  set ends [find_timing_paths -from $from -through $through -to $to -path_delay $delay]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  return [dict create slack [$path_end slack] arrival [$path_end data_arrival_time] \
    required [$path_end data_required_time] endpoint [get_full_name [$path_end pin]] \
    cleared [get_full_name [lindex [clear_pins [[$path_end path] pins]] 0]]]
}

# Time the clear of CTRL.run into run_sync and the drain counter
# A clk_q reset clears cfg_run, and both registers on the free branch must see it at the same clk_smp edge, or
# the front end stops without its drain.
set run_register [driving_register u_regfile/cfg_run]
set named_targets [list run_sync [driving_register u_clock_gen/run_sync]]
foreach bit {0 1 2 3} {
  lappend named_targets "drain\[$bit\]" [driving_register "u_clock_gen/drain\[$bit\]"]
}
if {$run_register eq ""} {
  fail "no CTRL.run register drives u_regfile/cfg_run"
} elseif {![dict exists $reset_registers q_aligned]} {
  fail "the clear of CTRL.run is not timed without q_aligned"
} else {
  set run_clears [clear_pins [get_pins -of_objects $run_register]]
  set register [dict get $reset_registers q_aligned cell]
  puts $output "Clear of CTRL.run ([get_full_name $run_register]) from q_aligned"
  foreach {name target} $named_targets {
    if {$target eq ""} {
      fail "no register $name in u_clock_gen"
      continue
    }
    set setup [worst_path $register $run_clears $target max]
    set hold [worst_path $register $run_clears $target min]
    if {$setup eq "" || $hold eq ""} {
      fail "no timed path from q_aligned through the clear of CTRL.run into $name"
      continue
    }
    puts $output [format "  into %-9s arrival %7s ns, required %7s ns, setup %7s ns, hold %7s ns  (%s)" $name \
      [ns [dict get $setup arrival]] [ns [dict get $setup required]] [ns [dict get $setup slack]] \
      [ns [dict get $hold slack]] [dict get $setup endpoint]]
    if {[dict get $setup slack] < 0 || [dict get $hold slack] < 0} {
      fail "clear of CTRL.run into $name: setup [ns [dict get $setup slack]] ns, hold [ns [dict get $hold slack]] ns"
    }
  }
}
puts $output ""

# Time the clears into seg_on, the enable of the clk_seg root gate
set seg_on [driving_register u_clock_gen/seg_on]
if {$seg_on eq ""} {
  fail "no register drives u_clock_gen/seg_on"
} else {
  puts $output "Clears into seg_on ([get_full_name $seg_on])"
  set seg_on_paths 0
  dict for {label entry} $reset_registers {
    set setup [worst_path [dict get $entry cell] [dict get $entry clears] $seg_on max]
    set hold [worst_path [dict get $entry cell] [dict get $entry clears] $seg_on min]
    if {$setup eq "" || $hold eq ""} {
      puts $output [format "  from %-12s no path through a clear pin" $label]
      continue
    }
    incr seg_on_paths
    puts $output [format "  from %-12s arrival %7s ns, setup %7s ns, hold %7s ns  (through %s)" $label \
      [ns [dict get $setup arrival]] [ns [dict get $setup slack]] [ns [dict get $hold slack]] [dict get $setup cleared]]
  }
  if {$seg_on_paths == 0} {
    fail "no reset register reaches seg_on through a clear pin"
  }
}
set gate_enable [get_pins u_clock_gen/u_gate_seg/u_cell/GATE]
dict for {label entry} $reset_registers {
  set setup [worst_path [dict get $entry cell] [dict get $entry clears] $gate_enable max]
  if {$setup eq ""} {
    puts $output [format "  from %-12s into the gate enable itself: no path through a clear pin" $label]
  } else {
    puts $output [format "  from %-12s into the gate enable itself: setup %7s ns" $label [ns [dict get $setup slack]]]
  }
}
puts $output ""

# Summarize the worst of all
foreach check {setup hold} {
  if {![dict exists $worst $check]} {
    fail "no $check path through a clear pin at all"
    puts $output "Worst $check: none"
  } else {
    lassign [dict get $worst $check] slack label class endpoint
    puts $output [format "Worst %s: %s ns, %s into %s at %s" $check [ns $slack] $label $class $endpoint]
  }
}
if {$failed > 0} {
  puts $output "FAIL $failed"
} else {
  puts $output "pass"
}
close $output
file rename -force $report.new $report
puts "report $report"
if {$failed > 0} {
  error "$failed failures among the reset clears at the $corner corner"
}
puts "reset clears at the $corner corner: every path meets timing"
