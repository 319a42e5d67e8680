# Port slack of the timing model against the netlist

foreach name {ZTU_CORNERS ZTU_MODEL_LIB ZTU_MODEL_LEF ZTU_REPORT_DIR ZTU_READBACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(ZTU_CORNERS)] != 1} {
  error "the read-back times one corner a session, not $::env(ZTU_CORNERS)"
}
set corner $::env(ZTU_CORNERS)
set margin $::env(ZTU_READBACK_MARGIN)
set mode [expr {[info exists ::env(ZTU_READBACK_MODE)] ? $::env(ZTU_READBACK_MODE) : "func"}]
switch -- $mode {
  func {
    set name readback_$corner
    set title $corner
    set setting ""
    set required {}
  }
  shift {
    set name readback_shift_$corner
    set title "$corner shift"
    set setting " in shift mode"
    set required {scan_in scan_en scan_out}
  }
  default {
    error "ZTU_READBACK_MODE must be func or shift, not $mode"
  }
}
set stem [file join $::env(ZTU_REPORT_DIR) $name]
file mkdir $::env(ZTU_REPORT_DIR)

# Take the netlist's side from its own folder where one is named
set source_stem $stem
if {[info exists ::env(ZTU_READBACK_INPUT)] && $::env(ZTU_READBACK_INPUT) ne ""} {
  set source_stem [file join $::env(ZTU_READBACK_INPUT) $name]
}
foreach file [list $::env(ZTU_MODEL_LIB) $::env(ZTU_MODEL_LEF) $source_stem.top.v $source_stem.model.sdc \
                $source_stem.netlist.tsv] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {[info exists ::env(ZTU_THREADS)]} {
  set_thread_count $::env(ZTU_THREADS)
}

# Read the model in a wrapper of the block's own ports
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_lef [file join $flow_home platforms ihp-sg13g2 lef sg13g2_tech.lef]
read_lef $::env(ZTU_MODEL_LEF)
read_liberty $::env(ZTU_MODEL_LIB)
read_verilog $source_stem.top.v
link_design ztu_model_top
read_sdc $source_stem.model.sdc
puts "model: $::env(ZTU_MODEL_LIB) read for the $corner corner"

# Find the worst setup and hold slack at each port
# Only paths that the port's own clock launches or captures count, because the model relates every arc to
# its one clock pin and so also times pairs of clocks that no register of the block has at that port.
proc port_slack {port direction clock delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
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

# Compare each port with the netlist
# A port that has a slack on one side only counts as a disagreement.
set input [open $source_stem.netlist.tsv]
gets $input header
if {$header ne "port\tdirection\tclock\tsetup\thold"} {
  error "unexpected header in $source_stem.netlist.tsv: $header"
}
set disagreements 0
set compared 0
set ports_read 0
set groups {}
set worst_difference 0.0
set worst_difference_port none
foreach check {setup hold} {
  set lowest($check) ""
  set lowest_port($check) ""
}
set listing [open $stem.ports.tsv w]
puts $listing "port\tclock\tnetlist_setup\tmodel_setup\tnetlist_hold\tmodel_hold"
while {[gets $input line] >= 0} {
  lassign [split $line \t] port direction clock slack(netlist,setup) slack(netlist,hold)
  set slack(model,setup) [port_slack $port $direction $clock max]
  set slack(model,hold) [port_slack $port $direction $clock min]
  puts $listing "$port\t$clock\t$slack(netlist,setup)\t$slack(model,setup)\t$slack(netlist,hold)\t$slack(model,hold)"
  regsub {\[\d+\]$} $port "" group
  if {[lsearch -exact $groups $group] < 0} {
    lappend groups $group
    set group_clock($group) $clock
    set group_ports($group) 0
    set group_compared($group,setup) 0
    set group_compared($group,hold) 0
    set group_difference($group) 0.0
    foreach side {netlist model} {
      foreach check {setup hold} {
        set group_slack($group,$side,$check) ""
      }
    }
  }
  incr group_ports($group)
  foreach check {setup hold} {
    set netlist $slack(netlist,$check)
    set model $slack(model,$check)
    if {$netlist eq "" && $model eq ""} {
      continue
    }
    if {$netlist eq "" || $model eq ""} {
      puts "FAIL $port $check: netlist slack '$netlist', model slack '$model'"
      incr disagreements
      continue
    }
    incr compared
    incr group_compared($group,$check)
    set gap [expr {abs($model - $netlist)}]
    if {$gap > $group_difference($group)} {
      set group_difference($group) $gap
    }
    if {$gap > $worst_difference} {
      set worst_difference $gap
      set worst_difference_port "$port $check"
    }
    if {$lowest($check) eq "" || $netlist < [lindex $lowest($check) 0]} {
      set lowest($check) [list $netlist $model]
      set lowest_port($check) $port
    }
    if {$gap > $margin} {
      puts [format "FAIL %s %s: netlist %.3f ns, model %.3f ns" $port $check $netlist $model]
      incr disagreements
    }
    foreach side {netlist model} {
      set value $slack($side,$check)
      if {$group_slack($group,$side,$check) eq "" || $value < $group_slack($group,$side,$check)} {
        set group_slack($group,$side,$check) $value
      }
    }
  }
  if {[incr ports_read] % 200 == 0} {
    puts "model: $ports_read ports timed"
  }
}
close $input
close $listing
if {$compared == 0} {
  error "no port slack to compare at the $corner corner"
}

# Require the scan ports in shift mode
# A model written while case analysis held scan_en would lack its arcs, and so would the netlist's side.
set missing 0
foreach group $required {
  foreach check {setup hold} {
    if {![info exists group_ports($group)] || $group_compared($group,$check) < $group_ports($group)} {
      puts "FAIL $group $check: not compared at every port of the group"
      incr missing
    }
  }
}

# Write the table by port group
proc slack_text {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}
set report [open $stem.rpt w]
puts $report "Port slack of the $title timing model against the routed netlist (ns)"
puts $report "Model $::env(ZTU_MODEL_LIB)"
puts $report "Margin $margin ns, $compared slacks compared"
puts $report ""
puts $report [format "%-14s %-7s %5s %8s %8s %8s %8s %10s" Ports Clock Count "Setup N" "Setup M" \
  "Hold N" "Hold M" Difference]
set table [open $stem.rst w]
puts $table ".. list-table:: Port slack$setting at the $corner corner (ns), netlist (N) against model (M)"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {Ports Clock Count "Setup N" "Setup M" "Hold N" "Hold M" "Largest difference"} {
  puts $table [expr {$heading eq "Ports" ? "   * - $heading" : "     - $heading"}]
}
foreach group [lsort -dictionary $groups] {
  set row [list $group $group_clock($group) $group_ports($group)]
  foreach check {setup hold} {
    foreach side {netlist model} {
      lappend row [slack_text $group_slack($group,$side,$check)]
    }
  }
  lappend row [format %.3f $group_difference($group)]
  puts $report [format "%-14s %-7s %5d %8s %8s %8s %8s %10s" {*}$row]
  puts $table "   * - ``[lindex $row 0]``"
  foreach cell [lrange $row 1 end] {
    puts $table "     - $cell"
  }
}
puts $report ""
puts $report [format "Largest difference %.3f ns over %d slacks of %d ports; %d beyond the margin" $worst_difference \
  $compared $ports_read $disagreements]
puts $report "Largest difference at $worst_difference_port"
foreach check {setup hold} {
  if {$lowest($check) eq ""} {
    puts $report "Lowest $check slack none"
    continue
  }
  lassign $lowest($check) netlist model
  puts $report [format "Lowest %s slack %.3f ns (netlist), %.3f ns (model) at %s" $check $netlist $model \
    $lowest_port($check)]
}
close $report
close $table
puts [read [set in [open $stem.rpt]]][close $in]

if {$disagreements > 0} {
  error "$disagreements port slacks of the model differ from the netlist's by more than $margin ns"
}
if {$missing > 0} {
  error "$missing checks of the scan ports have no slack to compare"
}
puts [format "the %s model agrees with the netlist within %.3f ns at every port" $title $margin]
