# Clock insertion delay and skew

source [file join [file dirname [info script]] timing_setup.tcl]

set domains {clk_smp clk_seg clk_q}
array set insertion_limit {clk_smp 2.7 clk_seg 3.2 clk_q 3.2}
set skew_limit 0.6
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set async_pins {RESET_B SET_B SCD SCE}
if {[info exists ::env(ZTU_IDEAL_CLOCKS)] && $::env(ZTU_IDEAL_CLOCKS) eq "1"} {
  error "clock arrivals need propagated clocks"
}
if {[llength $corners] != 1} {
  error "clock arrivals are measured one corner a session, not for $corners"
}
set corner [lindex $corners 0]

# Sort the clock sinks into domains
# Sinks are every register and macro clock pin. Each must see exactly one functional clock.
set clock_pin_of {}
foreach domain $domains {
  set sinks($domain) {}
}
foreach pin [all_registers -clock_pins] {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set name [get_full_name $pin]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
    error "clock pin $name sees clocks {$clocks}, not one of $domains"
  }
  # Key every sink by the database's name, which escapes what the timer's does not
  set instance [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getName]
  lappend sinks([lindex $clocks 0]) $instance
  dict set clock_pin_of $instance $pin
  set domain_of($instance) [lindex $clocks 0]
}
foreach domain $domains {
  if {[llength $sinks($domain)] == 0} {
    error "no register is clocked by $domain"
  }
  puts "$domain: [llength $sinks($domain)] sinks"
}

# Walk the logic between sinks
# Each walk stops at registers, macros and clock gates. Clock, reset and scan pins do not count as data.
set block [ord::get_db_block]
proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc is_data_input {iterm} {
  global async_pins
  if {[$iterm getIoType] ne "INPUT"} {
    return 0
  }
  set instance [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  set clock_pin [get_name [dict get $::clock_pin_of $instance]]
  return [expr {$pin_name ni $async_pins && $pin_name ne $clock_pin}]
}

proc walk {direction domain} {
  global block domain_of clock_gate_masters
  set queue {}
  foreach name $::sinks($domain) {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [is_supply $net]} continue
      if {($direction eq "forward" && [$iterm getIoType] eq "OUTPUT") ||
          ($direction eq "backward" && [is_data_input $iterm])} {
        lappend queue $net
      }
    }
  }
  set reached {}
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} continue
      set instance [$iterm getInst]
      set name [$instance getName]
      if {[info exists domain_of($name)]} {
        if {$direction eq "backward" || [is_data_input $iterm]} {
          dict set reached $name 1
        }
        continue
      }
      if {[[$instance getMaster] getName] in $clock_gate_masters} continue
      foreach next [$instance getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [is_supply $next_net]} continue
        if {($direction eq "forward" && [$next getIoType] eq "OUTPUT") ||
            ($direction eq "backward" && [$next getIoType] eq "INPUT")} {
          lappend queue $next_net
        }
      }
    }
  }
  return [dict keys $reached]
}

foreach domain $domains {
  set fanout($domain) [walk forward $domain]
  set fanin($domain) [walk backward $domain]
  puts "$domain: [llength $fanout($domain)] sinks downstream, [llength $fanin($domain)] upstream"
}

# Collect the crossing flops of each pair of domains
foreach {first second} {clk_smp clk_seg clk_smp clk_q clk_seg clk_q} {
  set crossing {}
  foreach {from to} [list $first $second $second $first] {
    foreach name $fanout($from) {
      if {$domain_of($name) eq $to} {
        dict set crossing $name 1
      }
    }
    foreach name $fanin($to) {
      if {$domain_of($name) eq $from} {
        dict set crossing $name 1
      }
    }
  }
  set crossings($first/$second) [dict keys $crossing]
  puts "$first/$second: [llength $crossings($first/$second)] crossing sinks"
}

# Measure clock arrivals from the clk_smp pin
# Late arrivals are used throughout, so that skew is the spread of the tree and not the OCV derate.
foreach name [dict keys $clock_pin_of] {
  set pin [dict get $clock_pin_of $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival($name) $late
  set early_arrival($name) $early
}

proc spread {names} {
  set ordered [lsort -command {apply {{a b} {expr {$::arrival($a) < $::arrival($b) ? -1 : $::arrival($a) > $::arrival($b)}}}} $names]
  return [list [lindex $ordered 0] [lindex $ordered end]]
}

# Judge the limits
set failures 0
set report [file join $::env(ZTU_REPORT_DIR) clock_tree_$corner.rpt]
set out [open $report w]
puts $out "Clock tree at the $corner corner"
puts $out "Layout $layout, parasitics $parasitics"
puts $out ""
puts $out [format "%-16s %6s %9s %9s %9s %7s %7s %7s  %s" Domain Sinks Earliest Latest Insertion Limit Skew Limit Result]
foreach domain $domains {
  lassign [spread $sinks($domain)] first last
  set insertion $arrival($last)
  set skew [expr {$arrival($last) - $arrival($first)}]
  set result PASS
  if {$insertion > $insertion_limit($domain) || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts $out [format "%-16s %6d %9.3f %9.3f %9.3f %7.2f %7.3f %7.2f  %s" $domain [llength $sinks($domain)] \
    $arrival($first) $arrival($last) $insertion $insertion_limit($domain) $skew $skew_limit $result]
  set extremes($domain) [list $first $last]
}
puts $out ""
puts $out [format "%-16s %6s %9s %9s %9s %7s %7s %7s  %s" Crossing Sinks Earliest Latest "" "" Skew Limit Result]
foreach pair {clk_smp/clk_seg clk_smp/clk_q clk_seg/clk_q} {
  if {[llength $crossings($pair)] == 0} {
    puts $out [format "%-16s %6d  no crossing path" $pair 0]
    continue
  }
  lassign [spread $crossings($pair)] first last
  set skew [expr {$arrival($last) - $arrival($first)}]
  set result [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts $out [format "%-16s %6d %9.3f %9.3f %9s %7s %7.3f %7.2f  %s" $pair [llength $crossings($pair)] \
    $arrival($first) $arrival($last) "" "" $skew $skew_limit $result]
  set extremes($pair) [list $first $last]
}
puts $out ""
puts $out "Earliest and latest sinks (late arrival, early arrival in parentheses)"
foreach group [concat $domains {clk_smp/clk_seg clk_smp/clk_q clk_seg/clk_q}] {
  if {![info exists extremes($group)]} continue
  foreach name $extremes($group) {
    puts $out [format "  %-16s %8.3f (%6.3f)  %s" $group $arrival($name) $early_arrival($name) \
      [get_full_name [dict get $clock_pin_of $name]]]
  }
}
close $out
puts [read [set in [open $report]]][close $in]

if {$failures > 0} {
  error "$failures clock tree limits missed at the $corner corner, see $report"
}
puts "clock tree limits met at the $corner corner"
