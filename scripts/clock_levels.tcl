# Clock path levels

source [file join [file dirname [info script]] timing_setup.tcl]

set domains {clk_smp clk_seg clk_q}
set root_clock clk_smp
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set root_gate_prefix u_clock_gen/
set tolerance 0.001
set detour_margin 5.0
if {$ideal_clocks} {
  error "clock levels need propagated clocks"
}
if {[llength $corners] != 1} {
  error "clock levels are measured one corner a session, not for $corners"
}
set corner [lindex $corners 0]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Read the late derates back from the timer
# Arc delays come without derates, and the sum must match arrivals that carry them.
set written_sdc [file join $::env(ZTU_REPORT_DIR) clock_levels_$corner.sdc]
write_sdc $written_sdc
set derate(cell) 1.0
set derate(net) 1.0
set in [open $written_sdc]
foreach line [split [read $in] "\n"] {
  if {![string match "set_timing_derate *" $line] || "-late" ni $line || "-data" in $line} continue
  set factor [lindex $line end]
  if {"-cell" in $line} {
    error "per-cell derates are not handled: $line"
  }
  if {"-net_delay" in $line} {
    set derate(net) $factor
  } elseif {"-cell_delay" in $line} {
    set derate(cell) $factor
  } elseif {"-cell_check" ni $line} {
    set derate(cell) $factor
    set derate(net) $factor
  }
}
close $in
file delete $written_sdc
puts "late derates: cell $derate(cell), net $derate(net)"

# Sort the clock sinks into domains
foreach domain $domains {
  set sinks($domain) {}
}
foreach pin [all_registers -clock_pins] {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
    error "clock pin [get_full_name $pin] sees clocks {$clocks}, not one of $domains"
  }
  set domain [lindex $clocks 0]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  lappend sinks($domain) $name
  set arrival($name) $late
  set domain_of($name) $domain
}
foreach domain $domains {
  if {[llength $sinks($domain)] == 0} {
    error "no register is clocked by $domain"
  }
  set sinks($domain) [lsort -command {apply {{a b} {
    expr {$::arrival($a) < $::arrival($b) ? -1 : $::arrival($a) > $::arrival($b)}
  }}} $sinks($domain)]
  puts "$domain: [llength $sinks($domain)] sinks"
}

# Choose the sinks to report
# A sink chosen for several reasons is reported once with all of them.
set chosen {}
if {[info exists ::env(ZTU_LEVEL_SINKS)] && [string trim $::env(ZTU_LEVEL_SINKS)] ne ""} {
  foreach name $::env(ZTU_LEVEL_SINKS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![info exists domain_of([get_full_name $pin])]} {
      error "$name is not one clock sink"
    }
    dict lappend chosen [get_full_name $pin] "given"
  }
} else {
  set earliest_all [lindex $sinks($root_clock) 0]
  foreach domain $domains {
    set first [lindex $sinks($domain) 0]
    if {$arrival($first) < $arrival($earliest_all)} {
      set earliest_all $first
    }
  }
  dict lappend chosen [lindex $sinks($root_clock) end] "latest $root_clock"
  dict lappend chosen [lindex $sinks($root_clock) 0] "earliest $root_clock"
  dict lappend chosen $earliest_all "earliest of all"
  foreach domain $domains {
    if {$domain ne $root_clock} {
      dict lappend chosen [lindex $sinks($domain) end] "latest $domain"
    }
  }
}

# Locate pins and ports in microns
proc pin_point {object} {
  global microns
  if {[sta::object_type $object] eq "Port"} {
    set box [[sta::sta_to_db_port $object] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $object] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc is_clock_gate {instance} {
  return [expr {[get_property [get_lib_cells -of_objects $instance] name] in $::clock_gate_masters}]
}

proc is_root_gate {instance} {
  return [expr {[is_clock_gate $instance] && [string match "$::root_gate_prefix*" [get_full_name $instance]]}]
}

# Find the clock input of a cell that drives an output pin
# A mux passes several inputs, so the one that carries a clock and accounts for the arrival is taken.
proc clock_input {instance output rise_fall} {
  set found ""
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {[llength [get_property $input clocks]] == 0} continue
    if {[catch {get_timing_edges -from $input -to $output} edges]} continue
    if {[llength $edges] == 0} continue
    lappend found $input
  }
  if {[llength $found] != 1} {
    error "[get_full_name $instance] has [llength $found] clock inputs to [get_full_name $output]"
  }
  return [lindex $found 0]
}

# Sum the derated delay of the edges between two pins for one output transition
# Returns {delay input_transition}.
proc edge_delay {from to rise_fall kind} {
  if {[catch {get_timing_edges -from $from -to $to} edges]} {
    set edges {}
  }
  if {[llength $edges] == 0} {
    error "no timing edge from [get_full_name $from] to [get_full_name $to]"
  }
  set edge [lindex $edges 0]
  set delay [get_property $edge delay_max_$rise_fall]
  set input_transition $rise_fall
  if {[get_property $edge sense] eq "negative_unate"} {
    set input_transition [expr {$rise_fall eq "rise" ? "fall" : "rise"}]
  }
  return [list [expr {$delay * $::derate($kind)}] $input_transition]
}

# Measure the routed length of a net by layer
# Returns a dict of layer to microns, or an empty dict where the net has no wire.
proc routed_length {net} {
  global microns
  set lengths {}
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    return $lengths
  }
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set layer [[$decoder getLayer] getName]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + \
          (abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($microns)}]
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $lengths
}

# Take the half perimeter of the pins of a net
proc pin_spread {net} {
  set points {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend points [pin_point $pin]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend points [pin_point $port]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Walk back from a sink to the clock port
# Returns the levels from the port down, each a dict of the driver and the net towards the sink.
proc clock_path {sink} {
  set levels {}
  set load [get_pins $sink]
  set rise_fall rise
  while {1} {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1} {
      error "net [get_full_name $net] on the clock path of $sink has [llength $driver] drivers"
    }
    lassign [edge_delay $driver $load $rise_fall net] wire_delay rise_fall
    set level [dict create driver $driver load $load net $net wire_delay $wire_delay rise_fall $rise_fall]
    if {[sta::object_type $driver] eq "Port"} {
      dict set level instance ""
      dict set level cell_delay 0.0
      set levels [linsert $levels 0 $level]
      break
    }
    set instance [get_cells -of_objects $driver]
    set input [clock_input $instance $driver $rise_fall]
    lassign [edge_delay $input $driver $rise_fall cell] cell_delay rise_fall
    dict set level instance $instance
    dict set level input $input
    dict set level cell_delay $cell_delay
    set levels [linsert $levels 0 $level]
    set load $input
  }
  return $levels
}

proc level_driver_name {level} {
  set driver [dict get $level driver]
  if {[dict get $level instance] eq ""} {
    return "port [get_full_name $driver]"
  }
  return [get_full_name [dict get $level instance]]
}

proc level_master {level} {
  if {[dict get $level instance] eq ""} {
    return port
  }
  return [get_property [get_lib_cells -of_objects [dict get $level instance]] name]
}

# Report each chosen sink level by level
set report [file join $::env(ZTU_REPORT_DIR) clock_levels_$corner.rpt]
set out [open $report w]
puts $out "Clock path levels at the $corner corner"
puts $out "Layout $layout, parasitics $parasitics"
puts $out "Late arrivals, cell and net delays derated by $derate(cell) and $derate(net)"
puts $out "Locations are the driver output pins. Step is the distance (x plus y) from the driver to the next pin,"
puts $out "To sink that from the next pin to the sink, Away how much farther the next pin is from the sink than the"
puts $out "driver, and Excess the length of the step beyond the direct way to the sink. Arrival sums the levels, and"
puts $out "Timer is the timer's arrival at the next pin. Lengths are routed, by layer, or the span of unrouted pins."
set mismatches 0
set summaries {}
foreach {sink reasons} $chosen {
  set reason [join $reasons ", "]
  puts "walking $sink ($reason)"
  set levels [clock_path $sink]
  set sink_point [pin_point [get_pins $sink]]
  set start [get_property [dict get [lindex $levels 0] driver] arrival_max_rise]
  if {![string is double -strict $start]} {
    set start 0.0
  }
  set cumulative $start
  set cell_total 0.0
  set wire_total 0.0
  set length_total 0.0
  set unrouted 0
  set root_output ""
  set leaf_output ""
  set detour_delay 0.0
  set detour_away 0.0

  puts $out ""
  puts $out "Sink $sink ($domain_of($sink), $reason)"
  puts $out [format "%4s %-58s %-16s %11s %6s %6s %6s %6s %8s %6s %6s %7s %6s %7s  %s" \
    Lvl Driver Master Location Cell Wire Fanout Step "To sink" Away Excess Arrival Timer Length Layers]
  set index 0
  foreach level $levels {
    set driver [dict get $level driver]
    set load [dict get $level load]
    set net [dict get $level net]
    set driver_point [pin_point $driver]
    set load_point [pin_point $load]
    set cell_delay [dict get $level cell_delay]
    set wire_delay [dict get $level wire_delay]
    set cumulative [expr {$cumulative + $cell_delay + $wire_delay}]
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set step [distance $driver_point $load_point]
    set to_sink [distance $load_point $sink_point]
    set excess [expr {$step + $to_sink - [distance $driver_point $sink_point]}]
    set away [expr {$to_sink - [distance $driver_point $sink_point]}]
    set timer [get_property $load arrival_max_[dict get $level rise_fall]]

    # Describe the wire, routed or not
    set lengths [routed_length $net]
    if {[dict size $lengths] == 0} {
      set length [pin_spread $net]
      set layers [format "not routed, pins span %.0f um" $length]
      incr unrouted
    } else {
      set length [tcl::mathop::+ {*}[dict values $lengths]]
      set layers [join [lmap {layer layer_length} $lengths {format "%s %.0f" $layer $layer_length}] ", "]
    }
    set length_total [expr {$length_total + $length}]

    # Mark the gates that split the path
    set instance [dict get $level instance]
    if {$instance ne "" && [is_clock_gate $instance]} {
      if {[is_root_gate $instance]} {
        set root_output [expr {$cumulative - $wire_delay}]
      } else {
        set leaf_output [expr {$cumulative - $wire_delay}]
      }
    }
    set mark ""
    if {$away > $detour_margin} {
      set mark "*"
      set detour_delay [expr {$detour_delay + $cell_delay + $wire_delay}]
      set detour_away [expr {$detour_away + $away}]
    }
    set location [format "%.0f,%.0f" {*}$driver_point]
    puts $out [format "%3d%1s %-58s %-16s %11s %6.3f %6.3f %6d %6.0f %8.0f %6.0f %6.0f %7.3f %6.3f %7.0f  %s" \
      $index $mark [level_driver_name $level] [level_master $level] $location $cell_delay $wire_delay $fanout $step \
      $to_sink $away $excess $cumulative $timer $length $layers]
    incr index
  }

  # Compare the sum with the timer
  set timer_arrival $arrival($sink)
  set difference [expr {$cumulative - $timer_arrival}]
  puts $out [format "Summed arrival %.4f ns, timer arrival %.4f ns, difference %.1f ps" $cumulative $timer_arrival \
    [expr {$difference * 1000}]]
  if {abs($difference) > $tolerance} {
    puts $out "ERROR: the levels do not add up to the timer's arrival"
    incr mismatches
  }

  # Split the arrival at the root and leaf gates
  if {$root_output eq ""} {
    set before_root "-"
    set root_to_leaf "-"
    set after_leaf [format "%.3f" $cumulative]
  } elseif {$leaf_output eq ""} {
    set before_root [format "%.3f" $root_output]
    set root_to_leaf [format "%.3f" [expr {$cumulative - $root_output}]]
    set after_leaf "no leaf gate"
  } else {
    set before_root [format "%.3f" $root_output]
    set root_to_leaf [format "%.3f" [expr {$leaf_output - $root_output}]]
    set after_leaf [format "%.3f" [expr {$cumulative - $leaf_output}]]
  }
  set length_note [format "%.0f" $length_total]
  if {$unrouted > 0} {
    set length_note "$length_note ($unrouted nets by pin span)"
  }
  lappend summaries [list $sink $reason $cell_total $wire_total $length_note [llength $levels] $before_root \
    $root_to_leaf $after_leaf $cumulative $timer_arrival $detour_delay $detour_away]
}

# Summarize the chosen sinks
puts $out ""
puts $out "Summary (ns, um). Levels count the port and every driving cell. Detour is the delay of the levels"
puts $out "marked with a star, whose next pin lies more than $detour_margin um farther from the sink than their driver,"
puts $out "and Away the sum of those distances."
puts $out [format "%-30s %6s %6s %7s %6s %8s %8s %12s %7s %7s %7s %6s  %s" Sink Cell Wire Length Levels \
  "To root" "To leaf" "After" Summed Timer Detour Away Pin]
foreach summary $summaries {
  lassign $summary sink reason cell wire length count before middle after summed timer detour away
  puts $out [format "%-30s %6.3f %6.3f %7s %6d %8s %8s %12s %7.3f %7.3f %7.3f %6.0f  %s" $reason $cell $wire \
    [lindex $length 0] $count $before $middle $after $summed $timer $detour $away $sink]
}

# Count the levels below the root gate for every clk_smp sink
# Counts are kept per driver pin, so that each branch is walked once.
proc levels_below_root {pin} {
  global below_root
  set key [get_full_name $pin]
  if {[info exists below_root($key)]} {
    return $below_root($key)
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set below_root($key) ""
    return ""
  }
  set instance [get_cells -of_objects $driver]
  if {[is_root_gate $instance]} {
    set count 1
  } else {
    set above [levels_below_root [clock_input $instance $driver rise]]
    set count [expr {$above eq "" ? "" : $above + 1}]
  }
  set below_root($key) $count
  return $count
}

puts "counting levels of [llength $sinks($root_clock)] $root_clock sinks"
set outside 0
set histogram {}
set latest {}
set latest_sink {}
foreach sink $sinks($root_clock) {
  set count [levels_below_root [get_pins $sink]]
  if {$count eq ""} {
    incr outside
    continue
  }
  dict incr histogram $count
  if {![dict exists $latest $count] || $arrival($sink) > [dict get $latest $count]} {
    dict set latest $count $arrival($sink)
    dict set latest_sink $count $sink
  }
}
puts $out ""
puts $out "$root_clock sinks by cells from the root gate (included) to the sink"
puts $out [format "%6s %6s %8s  %s" Levels Sinks Latest "Latest sink"]
foreach count [lsort -integer [dict keys $histogram]] {
  puts $out [format "%6d %6d %8.3f  %s" $count [dict get $histogram $count] [dict get $latest $count] \
    [dict get $latest_sink $count]]
}
if {$outside > 0} {
  puts $out "$outside sinks are not behind a root gate"
}
close $out
puts [read [set in [open $report]]][close $in]

if {$mismatches > 0} {
  error "$mismatches sinks have levels that do not add up to the timer's arrival, see $report"
}
puts "clock levels written to $report"
