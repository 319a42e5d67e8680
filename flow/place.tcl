# Placement

set input_stage spares
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] trees.tcl]

# Stitch the scan chains
# The spare flops are placed by now, so they join the chains like any other flop.
stitch_scan_chains 8

# Build the reset trees and the scan enable tree
# Both are kept from here on, so that no repair strings buffers along them. The scan enable tree's five stages
# give its hold checks in shift mode their margin.
build_reset_trees
distribute scan_enable_tree [buffer_port scan_en sg13g2_buf_8] 8 1

# Place again around the chains and trees
# The spares and the trees add about 2,700 cells after the first placement. Spreading to 80% of the derated
# routing capacity here left one gcell of the hub over it with 8 threads, and 75% left none with 4, 6 or 8.
# The compact derivative's clock gating of release 1.6 adds about 300 cells, most in the hub, where 75% left one
# Metal4 gcell over by a track, so the derivatives spread to 70%. The deep-history derivative keeps the released
# derates, and at 70% nine gcells by the middle channel's mouth and in the hub overflowed by a track, so it spreads
# to 65%.
set place_density 0.62
set routing_target [expr {$::layout_plan eq "deep" ? 0.65 : $::derivative ? 0.7 : 0.75}]
global_placement -incremental -density $place_density -routability_target_rc_metric $routing_target

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at the slow corner, with a small margin for the clock tree
repair_timing -setup -setup_margin 0.05

# Move each leaf clock gate towards its root gate, to the nearest point of its registers' bounding box
# A gate at the centre of registers spread over the die sent the clock out to that centre and back: the tree
# builder then padded every other branch to the length of that loop. From the nearest point of the box, the clock
# runs from the root gate to every register without a turn back, and a gate of a small group still stands at
# its edge. Detailed placement then makes the places legal.
proc move_leaf_gates {} {
  set moved 0
  set before 0.0
  foreach gate [find_insts sg13g2_slgcp_1] {
    if {[$gate getPlacementStatus] eq "FIRM"} {
      continue
    }
    set root ""
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
    set xs {}
    set ys {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] ne $gate && [[[$load getInst] getMaster] isSequential]} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0 || $root eq ""} {
      continue
    }
    lassign [$root getLocation] root_x root_y
    set target_x [expr {min(max($root_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set target_y [expr {min(max($root_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    lassign [$gate getLocation] x y
    set before [expr {$before + abs($x - $target_x) + abs($y - $target_y)}]
    $gate setLocation $target_x $target_y
    incr moved
  }
  puts [format "leaf gates: %d moved towards their root gates, %.1f um on average" $moved \
    [expr {$moved ? [microns $before] / $moved : 0.0}]]
}
if {$::layout_plan eq "deep"} {
  move_leaf_gates
}
detailed_placement
check_placement

# Add spare flops where placement took registers out of reach, and lock them where they stand
# On the deep-history derivative the template's address registers moved up to 150 um towards the template in the
# second placement, beyond reach of the clk_q spare flop that the spares stage had chosen for them.
if {$::layout_plan eq "deep"} {
  source [file join [file dirname [info script]] spare_flops.tcl]
  detailed_placement
  check_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Hold the moved leaf gates in place
# The tree builder moved some gates hundreds of um from their registers, so the gates stay where placement put them.
if {$::layout_plan eq "deep"} {
  foreach gate [find_insts sg13g2_slgcp_1] {
    if {[$gate getPlacementStatus] ne "FIRM"} {
      $gate setPlacementStatus FIRM
    }
  }
}

# Drop the soft partial blockages of the deep-history derivative's floorplan
# They have done their work in the placements, and DEF has no form for a blockage that is both soft and partial.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Connect the new cells' supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage place 1
