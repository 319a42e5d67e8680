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
set converted_pins {}

# Find the leaf clock gates
# Every clock gate cell that is not one of the four root gates is a leaf gate, whether the RTL names it
# u_leaf_gate or it is another instance of the gate wrapper.
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set root_gates {
  u_clock_gen/u_gate_fe/u_cell
  u_clock_gen/u_gate_seg/u_cell
  u_clock_gen/u_gate_q/u_cell
  u_clock_gen/u_gate_free/u_cell
}
set leaf_gates {}
set roots_found 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $clock_gate_masters} {
    continue
  }
  if {[get_full_name $cell] in $root_gates} {
    incr roots_found
  } else {
    lappend leaf_gates $cell
  }
}
if {$roots_found != [llength $root_gates]} {
  error "found $roots_found of the [llength $root_gates] root clock gates"
}
set named_leaf_gates [llength [lsearch -all -glob [lmap cell $leaf_gates {get_full_name $cell}] *u_leaf_gate*]]
puts "[llength $leaf_gates] leaf clock gates, $named_leaf_gates of them named u_leaf_gate"

# Collect the cells behind the leaf gates
# The walk follows each gated clock through buffers and inverters to the registers that it clocks. SRAMs
# are left out, since the part counts standard cells only.
set registers {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict set registers [get_full_name $cell] 1
  }
}
set behind_leaf {}
foreach gate $leaf_gates {
  dict set behind_leaf [get_full_name $gate] $gate
  set pending [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $behind_leaf $name]} {
        continue
      }
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        dict set behind_leaf $name $cell
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[dict exists $registers $name]} {
        dict set behind_leaf $name $cell
      }
    }
  }
}
puts "[dict size $behind_leaf] cells behind the leaf gates, gates included"

# Read the activity of the wanted cell pins below a scope of a SAIF file
# Pins are named as the tool prints them, and each gets its density and duty.
proc read_cell_activity {file scope wanted} {
  if {![file readable $file]} {
    error "cannot read activity $file"
  }
  set token_pattern {\(|\)|"[^"]*"|(?:[^\s()"\\]|\\.)+}
  set heads {}
  set words {}
  set path {}
  set cell ""
  set duration ""
  set timescale ""
  set found {}
  set line_number 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    incr line_number
    if {[string match "//*" [string trimleft $line]]} {
      continue
    }
    if {[string trim [regsub -all $token_pattern $line ""]] ne ""} {
      close $in
      error "cannot read line $line_number of $file: $line"
    }
    foreach token [regexp -all -inline $token_pattern $line] {
      if {$token eq "("} {
        lappend heads ""
        lappend words {}
        continue
      }
      if {$token ne ")"} {
        if {[llength $heads] == 0} {
          close $in
          error "word '$token' outside any form at line $line_number of $file"
        }
        if {[lindex $heads end] eq ""} {
          lset heads end $token
        } elseif {[lindex $heads end] eq "INSTANCE"} {
          # Skip the optional module name, then take the instance name
          if {[string index $token 0] ne "\"" && [llength [lindex $words end]] == 0} {
            lset words end [list $token]
            lappend path [regsub -all {\\(.)} $token {\1}]
            set cell [cell_below $path $scope]
          }
        } else {
          lset words end [concat [lindex $words end] [list $token]]
        }
        continue
      }

      # Close a form
      if {[llength $heads] == 0} {
        close $in
        error "unbalanced ')' at line $line_number of $file"
      }
      set head [lindex $heads end]
      set values [lindex $words end]
      set heads [lrange $heads 0 end-1]
      set words [lrange $words 0 end-1]
      set parent [lindex $heads end]
      if {$head in {T0 T1 TX TZ TB TC IG IK}} {
        if {[llength $values] != 1 || ![string is wide -strict [lindex $values 0]]} {
          close $in
          error "cannot read ($head $values) at line $line_number of $file"
        }
        lset words end [concat [lindex $words end] [list $head [lindex $values 0]]]
      } elseif {$parent in {NET PORT}} {
        if {$cell eq ""} {
          continue
        }
        set pin [string map {\\ \\\\ / \\/ [ \\[ ] \\]} $cell]/[regsub -all {\\(.)} $head {\1}]
        if {![dict exists $wanted $pin]} {
          continue
        }
        if {![dict exists $values T1] || ![dict exists $values TC]} {
          close $in
          error "no T1 or TC for $pin before line $line_number of $file"
        }
        dict set found $pin [list [dict get $values TC] [dict get $values T1]]
      } elseif {$head eq "INSTANCE"} {
        set path [lrange $path 0 end-1]
        set cell [cell_below $path $scope]
      } elseif {$head eq "DURATION"} {
        set duration [lindex $values 0]
      } elseif {$head eq "TIMESCALE"} {
        set timescale [join $values ""]
      }
    }
  }
  close $in
  if {[llength $heads] != 0} {
    error "$file ends inside a form"
  }

  # Turn toggle counts and high time into density and duty
  array set unit_seconds {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0}
  if {![regexp {^(\d+(?:\.\d+)?)(fs|ps|ns|us|ms|s)$} $timescale -> scale unit]} {
    error "cannot read the time scale '$timescale' of $file"
  }
  if {![string is double -strict $duration] || $duration <= 0} {
    error "cannot read the duration '$duration' of $file"
  }
  set seconds [expr {$duration * $scale * $unit_seconds($unit)}]
  set time_unit [sta::time_ui_sta 1.0]
  set activity {}
  dict for {pin counts} $found {
    lassign $counts toggles high
    dict set activity $pin [list [expr {$toggles / $seconds * $time_unit}] [expr {double($high) / $duration}]]
  }
  return $activity
}

# Name of the cell that a SAIF instance path reaches below the scope, or nothing
proc cell_below {path scope} {
  set name [join $path /]
  if {[string first $scope/ $name] == 0} {
    return [string range $name [string length $scope/] end]
  }
  return ""
}

# Read one run's activity and return its power by group in mW
# Both runs dump every net of the netlist, so the second file overwrites every pin that the first annotated.
proc run_power {run file} {
  global corner min_annotated_pct converted_pins
  if {![file exists $file]} {
    error "activity $file of the $run run does not exist"
  }
  # Drop the pins set for the last run
  if {[llength $converted_pins] > 0} {
    unset_power_activity -pins $converted_pins
    set converted_pins {}
  }
  puts "reading $run activity $file"
  read_saif -scope $::env(ZTU_ACTIVITY_SCOPE) $file

  # List the pins that the file left without activity
  # The reader matches no cell whose flat name holds the hierarchy divider, so those cells' pins are
  # set from their own entries in the file instead.
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set missing {}
  set listed 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "Unannotated pins:"} {
      set listed 1
    } elseif {$listed && $name ne ""} {
      dict set missing $name 1
    }
  }
  puts "$run run: [dict size $missing] pins without activity after reading the file"

  # Set the missing pins from their cells' entries
  set activity [read_cell_activity $file $::env(ZTU_ACTIVITY_SCOPE) $missing]
  set by_value {}
  dict for {name values} $activity {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "cannot find the pin $name"
    }
    dict lappend by_value $values $pin
  }
  dict for {values pins} $by_value {
    lassign $values density duty
    set_power_activity -pins $pins -density $density -duty $duty
    lappend converted_pins {*}$pins
  }
  puts "$run run: [dict size $activity] pins set from their cells' entries in the file"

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
    if {$origin in {saif vcd user}} {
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
  report_power -corner $corner -digits 4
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

  # Add up the cells behind the leaf gates
  set scene [lindex [sta::scenes] 0]
  set leaf_total 0.0
  dict for {name cell} $::behind_leaf {
    set figures [sta::instance_power $cell $scene]
    if {[llength $figures] != 4 || ![string is double -strict [lindex $figures 3]]} {
      error "cannot read the power of $name in the $run run: $figures"
    }
    set leaf_total [expr {$leaf_total + [lindex $figures 3]}]
  }
  dict set groups Leaf [expr {$leaf_total * 1000.0}]

  # Write every cell's power where a file is asked for
  set variable ZTU_[string toupper $run]_INSTANCES
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set out [open $::env($variable) w]
    puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach cell [get_cells *] {
      set figures [sta::instance_power $cell $scene]
      if {[llength $figures] != 4} {
        close $out
        error "cannot read the power of [get_full_name $cell] in the $run run: $figures"
      }
      puts $out [join [concat [list [get_full_name $cell] [get_property $cell ref_name]] $figures] "\t"]
    }
    close $out
    puts "$run run: wrote the power of each cell to $::env($variable)"
  }
  return $groups
}

set workload [run_power workload $::env(ZTU_WORKLOAD_ACTIVITY)]
set idle [run_power idle $::env(ZTU_IDLE_ACTIVITY)]
set ratio [expr {100.0 * [dict get $idle Cells] / [dict get $workload Cells]}]

# Write the figures
set report [file join $::env(ZTU_REPORT_DIR) idle_power.rpt]
set out [open $report w]
puts $out "Power at the $corner corner (mW)"
puts $out "Layout $layout"
puts $out "Parasitics $parasitics"
puts $out "Workload activity $::env(ZTU_WORKLOAD_ACTIVITY)"
puts $out "Idle activity $::env(ZTU_IDLE_ACTIVITY)"
puts $out ""
puts $out [format "%-28s %10s %10s" Group Workload Idle]
foreach {group label} {Clock "Clock tree" Sequential Registers Combinational "Combinational logic"
                       Cells "Standard cells" Macro "SRAMs, not in the ratio"} {
  puts $out [format "%-28s %10.3f %10.3f" $label [dict get $workload $group] [dict get $idle $group]]
}
puts $out [format "%-28s %10.3f %10.3f" "Behind leaf clock gates" [dict get $workload Leaf] [dict get $idle Leaf]]
puts $out [format "%-28s %9.1f%% %9.1f%%" "Pins annotated" [dict get $workload Annotated] [dict get $idle Annotated]]
puts $out ""
puts $out [format "Idle standard-cell power is %.1f%% of the workload's (limit %.0f%%)." $ratio $idle_limit_pct]
puts $out "The part behind leaf clock gates counts the [llength $leaf_gates] leaf gates, the clock buffers after them\
  and the registers that they clock, and is part of the rows above it."
if {[llength $leaf_gates] == 0} {
  puts $out "The layout holds no leaf clock gate, only the four root gates, so that part is 0."
}
puts $out "The activity is zero-delay, so glitch power is left out. The SRAMs' power comes from their typical Liberty\
  models and is left out of the ratio."
close $out
puts [read [set in [open $report]]][close $in]

if {$ratio > $idle_limit_pct} {
  error [format "idle power %.1f%% of the workload's is over %.0f%%" $ratio $idle_limit_pct]
}
puts "idle power within its limit"
