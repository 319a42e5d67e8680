# Metal-only change on the routed base

set input_stage final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_modes

set eco_dir $::env(ZTU_ECO_DIR)
set block [ord::get_db_block]
set ::eco_nets {}
set ::eco_kept {}
set cells_before [llength [$block getInsts]]

# Move one pin to a net, creating the net where needed
# Spares, their ties and the reset trees are kept against repairs, and the router leaves kept nets alone, so
# the flag is lifted from every edited cell and net until the routes are done.
proc lift_keep {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::eco_kept $object
  }
}

proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  lift_keep $inst
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      lift_keep $touched
      lappend ::eco_nets [$touched getName]
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Give a taken spare flop's output net the register's name
proc eco_rename_net {old_name new_name} {
  set net [[ord::get_db_block] findNet $old_name]
  if {$net eq "NULL"} {
    error "no net $old_name"
  }
  if {[[ord::get_db_block] findNet $new_name] ne "NULL"} {
    error "a net $new_name exists already"
  }
  lift_keep $net
  $net rename $new_name
}

# Rebuild a net's wire from the pieces that stay
# The pieces come from the cut of the wires to lost pins, one path each, as the DEF writes them.
proc eco_rewire {net_name pieces {append 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  lift_keep $net
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$append && $wire ne "NULL"} {
    $encoder append $wire
  } else {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength $pieces] == 0} {
      return
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
  }
  foreach piece $pieces {
    set kind [lindex $piece 0]
    set layer [$tech findLayer [lindex $piece 1]]
    if {$layer eq "NULL"} {
      error "no layer [lindex $piece 1]"
    }
    $encoder newPath $layer ROUTED
    switch $kind {
      wire {
        lassign [lrange $piece 2 end] x1 y1 x2 y2
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      rect {
        lassign [lrange $piece 2 end] x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      via - block_via {
        lassign [lrange $piece 2 end] x y name
        $encoder addPoint $x $y
        if {$kind eq "via"} {
          set via [$tech findVia $name]
        } else {
          set via [$block findVia $name]
        }
        if {$via eq "NULL"} {
          error "no via $name"
        }
        if {$kind eq "via"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      default {
        error "unknown wire piece $kind"
      }
    }
  }
  $encoder end
}

# Defer joins to existing nets
# The router learns which nets change only while the incremental mode is open. Where the wires of changed nets
# are kept, a pin that joins an existing net joins it only after the global route, which would otherwise plan
# that net anew and take off parts of its wire. The pin leaves its old net at once.
set keep_wires [expr {[info exists ::env(ZTU_ECO_PRUNE)] && $::env(ZTU_ECO_PRUNE) ne ""}]
set ::eco_joins {}
set ::eco_created {}
proc eco_join_later {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [lsearch -exact $::eco_created $net_name] >= 0} {
    if {$net eq "NULL"} {
      lappend ::eco_created $net_name
    }
    eco_connect_now $inst_name $pin_name $net_name
    return
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  lift_keep $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift_keep $old
    lappend ::eco_nets [$old getName]
    $iterm disconnect
  }
  lappend ::eco_joins [list $inst_name $pin_name $net_name]
}

# Record the cut wires of the nets that lose pins
set ::eco_cut {}
proc eco_cut {net_name pieces} {
  dict set ::eco_cut $net_name $pieces
}

# Record the changed nets that keep wire on held layers
# A net with a range of layers of its own is routed anew where its wire leaves the range, so these get none.
set ::eco_upper {}
proc eco_upper {net_names} {
  set ::eco_upper $net_names
}

# Draw pieces as special wire of a net
proc eco_special_wire {net pieces} {
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    lassign $piece kind layer_name
    set layer [$tech findLayer $layer_name]
    switch $kind {
      wire {
        # The shape of a path, with its ends extended by half the width
        lassign [lrange $piece 2 end] x1 y1 x2 y2
        set half [expr {[$layer getWidth] / 2}]
        odb::dbSBox_create $wire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
      }
      rect {
        lassign [lrange $piece 2 end] x y dx1 dy1 dx2 dy2
        odb::dbSBox_create $wire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      }
      via {
        lassign [lrange $piece 2 end] x y name
        odb::dbSBox_create $wire [$tech findVia $name] $x $y NONE
      }
      default {
        error "a stub holds no $kind"
      }
    }
  }
  return $wire
}

# Record the open stubs of cut branches on held layers
set ::eco_stubs {}
proc eco_stub {net_name pieces} {
  dict set ::eco_stubs $net_name $pieces
}

# Hold the changed nets below Metal5 where they have no wire there
proc hold_below_metal5 {} {
  set ranged {}
  foreach name [lsort -unique $::eco_nets] {
    if {[lsearch -exact $::eco_upper $name] < 0 && [[ord::get_db_block] findNet $name] ne "NULL"} {
      lappend ranged $name
    }
  }
  if {[llength $ranged] > 0} {
    set_net_routing -layers Metal2-Metal4 [get_nets $ranged]
  }
  return [llength $ranged]
}

# Start incremental routing, then edit
global_route -start_incremental
if {$keep_wires} {
  source $::env(ZTU_ECO_PRUNE)
  rename eco_connect eco_connect_now
  proc eco_connect {inst_name pin_name net_name} {
    eco_join_later $inst_name $pin_name $net_name
  }
}
source $::env(ZTU_ECO_PATCH)
set ::eco_nets [lsort -unique $::eco_nets]
puts "eco: [llength $::eco_nets] nets change their pins before the global route, [llength $::eco_joins] pins wait"

if {[info exists ::env(ZTU_ECO_NETLIST_ONLY)] && $::env(ZTU_ECO_NETLIST_ONLY)} {
  foreach join $::eco_joins {
    eco_connect_now {*}$join
  }
  write_verilog [file join $eco_dir patched.v]
  write_def [file join $eco_dir patched.def]
  puts "eco: patched netlist written"
  exit
}

# Remove the old wires of every changed net, unless they are kept
if {!$keep_wires} {
  set destroyed 0
  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed"
} else {
  puts "eco: [hold_below_metal5] changed nets held below Metal5"
}

# Route the changed nets
set congestion_report [file join $eco_dir congestion.rpt]
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflows 0
if {[file exists $congestion_report]} {
  set input [open $congestion_report]
  set overflows [regexp -all {violation type} [read $input]]
  close $input
}
if {$overflows > 0} {
  error "global routing overflows in $overflows gcells, see $congestion_report"
}

# Cut the wires to lost pins, then join the pins that go to existing nets
# The cut follows the global route, which would otherwise plan a net that keeps only one pin anew and take its
# wire off.
if {$keep_wires} {
  dict for {net_name pieces} $::eco_cut {
    eco_rewire $net_name $pieces
  }
  foreach join $::eco_joins {
    eco_connect_now {*}$join
  }
  puts "eco: [dict size $::eco_cut] wires cut, [llength $::eco_joins] pins join existing nets"

  # Hold the open stubs as special wire of their nets, which the router neither moves nor takes off
  set stub_wires {}
  dict for {net_name pieces} $::eco_stubs {
    lappend stub_wires [eco_special_wire [$block findNet $net_name] $pieces]
  }
  puts "eco: [hold_below_metal5] changed nets held below Metal5"
}

# Route in detail, then cure antennas with metal bridges alone
# Diodes would add cells, which a metal-only change must not do.
set violations_report [file join $eco_dir route_drc.rpt]
detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -skip_antennas
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -skip_antennas
}
set route_violations 0
if {[file exists $violations_report]} {
  set input [open $violations_report]
  set route_violations [regexp -all {violation type} [read $input]]
  close $input
}
if {$route_violations > 0} {
  error "$route_violations routing violations are left, see $violations_report"
}
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations are left after the metal bridges"
}
foreach object $::eco_kept {
  $object setDoNotTouch 1
}

# Check the wires by metal alone
if {$keep_wires} {
  set wiring_faults [check_wiring]
  if {$wiring_faults > 0} {
    error "$wiring_faults opens, dead ends or rings are left in the wiring"
  }
}

# Put the open stubs back into their nets' wires
if {$keep_wires} {
  foreach wire $stub_wires {
    set net_name [[$wire getNet] getName]
    odb::dbSWire_destroy $wire
    eco_rewire $net_name [dict get $::eco_stubs $net_name] 1
    puts "eco: the open stub of $net_name goes back into its wire"
  }

  # Check the routes with the stubs back, where only their open ends may stand out
  if {[llength $stub_wires] > 0} {
    set stub_report [file join $eco_dir stub_drc.rpt]
    detailed_route -check_only -output_drc $stub_report
    set input [open $stub_report]
    set stub_faults [regexp -all {violation type: (?!DeadEnd)} [read $input]]
    close $input
    if {$stub_faults > 0} {
      error "$stub_faults routing violations with the open stubs back, see $stub_report"
    }
  }
}

# Check the cells and the wires of the changed nets
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "the change added [expr {$cells_after - $cells_before}] cells"
}
set unrouted {}
foreach name $::eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}

# Connect supplies and write the result
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
write_verilog [file join $eco_dir final.v]
set output [open [file join $eco_dir nets.txt] w]
puts $output [join $::eco_nets \n]
close $output
puts "eco: layout written to $eco_dir"
