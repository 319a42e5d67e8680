# Scan flops and chains

# Return the scan twin of a flop master, or the master itself
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^sg13g2_df} $name sg13g2_sdf twin_name]} {
    return $master
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "flop $name has no scan twin"
  }
  return $twin
}

# Replace each flop by its scan twin under the same name
# The kit's twins keep every pin of the plain flop, so the connections carry over. SCD stays open
# until the chains are stitched after placement.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach flop [find_insts sg13g2_df*] {
    set twin [scan_twin [$flop getMaster]]
    set name [$flop getName]
    set connections {}
    foreach iterm [$flop getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr count
  }
  puts "swapped $count flops for their scan twins"
}

# Tell whether a flop is the first stage of a reset synchronizer
proc is_first_sync_stage {flop} {
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    return 0
  }
  if {![string match *u_reset_sync* [$flop getName]] && ![string match *u_reset_sync* [$q_net getName]]} {
    return 0
  }
  foreach load [$q_net getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc compare_x {a b} {
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}

proc compare_y {a b} {
  return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0}]
}

# Stitch the chains by location
# The flops are cut into vertical strips of equal count, one chain each. A chain runs north
# through the west half of its strip and back south through the east half, so both of its ends
# lie near the scan pins on the south edge.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set placed {}
  foreach flop [find_insts sg13g2_sdf*] {
    set box [$flop getBBox]
    lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -command compare_x $placed]
  set total [llength $placed]
  set start 0
  set idle_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $placed $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat [lsort -command compare_y [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command compare_y [lrange $strip $half end]]]
    set flops [lmap entry $order {lindex $entry 0}]

    # Keep a synchronizer's first stage off the chain end
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [is_first_sync_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index != $last} {
      set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    # Connect scan_in through the flops to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    foreach flop $flops {
      set scan_data [$flop findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
      }
    }
    lappend idle_nets [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    puts "chain $chain: [llength $flops] flops, ends on [[lindex $flops end] getName]"
  }

  # Remove the cells that held scan_out low
  # Synthesis drives each scan output from a tie cell, sometimes through a port buffer, and both are dead
  # once the chain drives the port.
  foreach net [lsort -unique $idle_nets] {
    remove_dead_cone $net
  }
}

# Remove a net that drives nothing, its driver, and whatever fed only that driver
proc remove_dead_cone {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "removing [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_cone $input
  }
}
