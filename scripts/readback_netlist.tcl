# Port slack of the routed netlist

source [file join [file dirname [info script]] timing_setup.tcl]

if {[llength $corners] != 1} {
  error "the read-back times one corner a session, not $corners"
}
set corner [lindex $corners 0]
if {$ideal_clocks} {
  error "the read-back needs propagated clocks"
}

# Pick the clocks of the mode
# In functional mode the divided clocks start at their root gates. Shift mode has scan_clk alone.
set mode [expr {[info exists ::env(ZTU_READBACK_MODE)] ? $::env(ZTU_READBACK_MODE) : "func"}]
switch -- $mode {
  func {
    set clocks {clk_smp clk_seg clk_q}
    set divided {clk_seg clk_q}
    set stem [file join $::env(ZTU_REPORT_DIR) readback_$corner]
  }
  shift {
    set clocks {scan_clk}
    set divided {}
    set stem [file join $::env(ZTU_REPORT_DIR) readback_shift_$corner]
  }
  default {
    error "ZTU_READBACK_MODE must be func or shift, not $mode"
  }
}
if {![info exists ::env(ZTU_READBACK_STEP)] || $::env(ZTU_READBACK_STEP) ni {budgets slack}} {
  error "ZTU_READBACK_STEP must be budgets or slack"
}
set step $::env(ZTU_READBACK_STEP)

# Find the worst setup and hold slack at each port
# Only paths that the port's own clock launches or captures count, because the model relates every arc to
# its one clock pin and so also times pairs of clocks that no register of the block has at that port.
proc port_slack {port direction clock delay} {
  global corner
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Time the ports under the budgets of the first step
# The constraints read here are the netlist's file of that step, with absolute port delays.
if {$step eq "slack"} {
  set input [open $stem.ports.list]
  set budgeted [read $input]
  close $input
  set table [open $stem.netlist.tsv w]
  puts $table "port\tdirection\tclock\tsetup\thold"
  set count 0
  foreach {port direction clock} $budgeted {
    set setup [port_slack $port $direction $clock max]
    set hold [port_slack $port $direction $clock min]
    puts $table "$port\t$direction\t$clock\t$setup\t$hold"
    if {[incr count] % 200 == 0} {
      puts "netlist: $count of [expr {[llength $budgeted] / 3}] ports timed"
    }
  }
  close $table
  puts "netlist: $count ports timed, slack in $stem.netlist.tsv"
  exit 0
}

# Measure the mean clock arrival of each clock
foreach clock $clocks {
  set latency($clock) [mean_clock_arrival $clock $corner]
  if {![string is double -strict $latency($clock)] || $latency($clock) <= 0.0} {
    error "no clock arrival for $clock at the $corner corner"
  }
  puts [format "%s: mean arrival %.3f ns" $clock $latency($clock)]
}

# Measure the source latency of each divided clock
# A divided clock starts at its root gate, so at a port it arrives with the delay from clk_smp to that gate.
# The model meets the divided clocks at its clk_smp pin, where they get this delay as source latency.
set primary [lindex $clocks 0]
set source_early($primary) 0.0
set source_late($primary) 0.0
foreach clock $divided {
  set origin [lindex [get_property [get_clocks $clock] sources] 0]
  sta::redirect_string_begin
  report_arrival -digits 6 $origin
  set arrivals [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $arrivals -> early late]} {
    error "cannot read the arrival of $clock at [get_full_name $origin]: $arrivals"
  }
  set source_early($clock) $early
  set source_late($clock) $late
  puts [format "%s: source latency %.3f to %.3f ns at %s" $clock $early $late [get_full_name $origin]]
}

# Read the constraints back as the timer holds them
set written $stem.written.sdc
write_sdc $written
set input [open $written]
set text [string map [list "\\\n" " "] [read $input]]
close $input

# Sort the constraints for the two sessions
# Port delays that count from a reference pin are turned into delays from the clock's edge at its source, so
# that both sessions see the same budgets. The clock's mean arrival at the registers, less its source latency,
# is added to an input delay and taken from an output delay. Clocks and derates stay with
# the netlist, because the model has no inner clock pins.
set clock_lines {}
set derate_lines {}
set common_lines {}
set port_lines {}
set model_port_lines {}
set budgeted {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]} {
    continue
  }
  set command [lindex [regexp -inline {^\S+} $line] 0]
  if {$command in {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty}} {
    lappend clock_lines $line
  } elseif {$command eq "set_timing_derate"} {
    lappend derate_lines $line
  } elseif {$command in {set_input_delay set_output_delay} && [string first -reference_pin $line] >= 0} {
    if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\w+)\}\] (.*) -reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports \{([^\}]*)\}\])$} \
          $line -> command delay clock options ports port_name]} {
      error "cannot read the port constraint: $line"
    }
    if {![info exists latency($clock)]} {
      error "port $port_name counts from $clock, which is not a clock of $mode mode"
    }
    set source [expr {($source_early($clock) + $source_late($clock)) / 2}]
    if {$command eq "set_input_delay"} {
      set absolute [format %.4f [expr {$delay + $latency($clock) - $source}]]
    } else {
      set absolute [format %.4f [expr {$delay - $latency($clock) + $source}]]
    }
    lappend port_lines "$command $absolute -clock \[get_clocks {$clock}\] $options $ports"

    # Shift the model's copy by the divided clock's source latency
    # The netlist credits the path from clk_smp to the root gate, which launch and capture share, so an
    # input's late arrival counts from the early source latency and its early arrival from the late one, and
    # an output is required from the late source latency for setup and from the early one for hold.
    set sides [regexp -all -inline -- {-min|-max} $options]
    if {[llength $sides] != 1} {
      error "port $port_name has one delay for both -min and -max: $line"
    }
    set other [string map {-min "" -max ""} $options]
    if {$command eq "set_input_delay"} {
      set shift [expr {$sides eq "-max" ? $source_early($clock) : $source_late($clock)}]
    } else {
      set shift [expr {$sides eq "-max" ? -$source_late($clock) : -$source_early($clock)}]
    }
    set shifted [format %.4f [expr {$absolute + $shift}]]
    lappend model_port_lines "$command $shifted -clock \[get_clocks {$clock}\] $sides $other $ports"
    dict set budgeted $port_name [expr {$command eq "set_input_delay" ? "input" : "output"}]
    dict set clock_of $port_name $clock
  } else {
    lappend common_lines $line
  }
}
if {[dict size $budgeted] == 0} {
  error "no port delay counts from a reference pin in $::env(ZTU_SDC)"
}
puts "[dict size $budgeted] ports with budgets, [llength $common_lines] other constraints"

# Write the model's constraints
# The divided clocks enter the model at its clk_smp pin, so they are defined there beside clk_smp.
set period [get_property [get_clocks $primary] period]
set model_sdc [open $stem.model.sdc w]
puts $model_sdc "create_clock -name $primary -period $period \[get_ports {$primary}\]"
if {$mode eq "func"} {
  puts $model_sdc "create_clock -name clk_seg -period [expr {2 * $period}] -waveform {0 [expr {$period / 2}]} -add \[get_ports {clk_smp}\]"
  puts $model_sdc "create_clock -name clk_q -period [expr {4 * $period}] -waveform {0 [expr {$period / 2}]} -add \[get_ports {clk_smp}\]"
}
foreach line $clock_lines {
  if {[string match set_clock_uncertainty* $line]} {
    puts $model_sdc $line
  }
}
puts $model_sdc "set_propagated_clock \[all_clocks\]"
puts $model_sdc [join $derate_lines \n]
puts $model_sdc [join $common_lines \n]
puts $model_sdc [join $model_port_lines \n]
close $model_sdc

# Write the netlist's constraints with the same budgets
set netlist_sdc [open $stem.netlist.sdc w]
puts $netlist_sdc [join $clock_lines \n]
puts $netlist_sdc [join $derate_lines \n]
puts $netlist_sdc [join $common_lines \n]
puts $netlist_sdc [join $port_lines \n]
close $netlist_sdc
set list [open $stem.ports.list w]
foreach port [lsort -dictionary [dict keys $budgeted]] {
  puts $list [list $port [dict get $budgeted $port] [dict get $clock_of $port]]
}
close $list

# Write the wrapper that holds the model
# Ports keep the block's names, so the model's constraints apply unchanged.
set widths {}
set directions {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
      dict set widths $base $width
    }
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base [get_property $port direction]
}
set directions [dict filter $directions script {name direction} {expr {$direction in {input output inout}}}]
set wrapper [open $stem.top.v w]
puts $wrapper "module ztu_model_top ("
set declarations {}
set connections {}
foreach base [lsort [dict keys $directions]] {
  set width [dict get $widths $base]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base"
  lappend connections "    .$base\($base\)"
}
puts $wrapper [join $declarations ",\n"]
puts $wrapper ");"
puts $wrapper "  ztu u_block ("
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper "endmodule"
close $wrapper
puts "netlist: wrapper of [dict size $directions] ports in $stem.top.v, budgets in $stem.netlist.sdc"
