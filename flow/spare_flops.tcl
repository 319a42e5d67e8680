# Spare flops after placement

# Find the domain of every register
# The clock pin is traced up through leaf gates to one of the root gates, as the spares stage does.
set spare_block [ord::get_db_block]
set root_nets {}
foreach domain {fe seg q free} {
  set gate [find_insts sg13g2_slgcp* *u_clock_gen*u_gate_${domain}*]
  if {[llength $gate] != 1} {
    error "no root gate u_gate_$domain in u_clock_gen"
  }
  dict set root_nets [[[lindex $gate 0] findITerm GCLK] getNet] $domain
}

proc register_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    if {[dict exists $::root_nets $net]} {
      return [dict get $::root_nets $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match sg13g2_slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "register [$flop getName] reaches no root clock gate"
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect the registers, the spare flops and the clusters
# A cluster is known by its prefix spare_<column>_<row>. A control cluster holds an xor.
set registers {}
set spare_flops {}
array set cluster_cells {}
foreach inst [$spare_block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_\d+_\d+)_(\w+)$} $name -> prefix kind]} {
    lappend cluster_cells($prefix) [list $kind $inst]
    if {[string match flop* $kind]} {
      lappend spare_flops [list [register_domain $inst] {*}[cell_centre $inst]]
    }
  } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [register_domain $inst]
    if {$domain ne "free"} {
      lappend registers [list $domain {*}[cell_centre $inst] $inst]
    }
  }
}

# Find the registers that placement took beyond reach of their domain's spare flops
# The reach keeps 100 um for the moves of later repairs, as the spares stage does.
set flop_reach 200.0
proc nearest_flop {domain x y} {
  set best 1e9
  foreach flop $::spare_flops {
    lassign $flop flop_domain flop_x flop_y
    if {$flop_domain eq $domain} {
      set best [expr {min($best, abs($flop_x - $x) + abs($flop_y - $y))}]
    }
  }
  return $best
}
set uncovered {}
foreach register $registers {
  lassign $register domain x y
  if {[nearest_flop $domain $x $y] > $flop_reach} {
    lappend uncovered $register
  }
}
puts "spare flops: [llength $uncovered] of [llength $registers] registers lie beyond $flop_reach um of a spare flop of their domain"

# Describe each base cluster: centre, row, flops by domain
set candidates {}
foreach prefix [lsort -dictionary [array names cluster_cells]] {
  set kinds [lmap entry $cluster_cells($prefix) {lindex $entry 0}]
  if {"xor" in $kinds} {
    continue
  }
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set domains {}
  foreach entry $cluster_cells($prefix) {
    lassign $entry kind inst
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
    if {[string match flop* $kind]} {
      lappend domains [register_domain $inst]
    }
  }
  lappend candidates [list $prefix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $domains $y0 $y1]
}

# Add flops where they bring the most uncovered registers within reach
# A base cluster takes at most one flop of each domain and three in all, as the spares stage allows.
set added {}
while {[llength $uncovered] > 0} {
  set best_gain 0
  set index 0
  foreach candidate $candidates {
    lassign $candidate prefix centre_x centre_y domains
    if {[llength $domains] < 3} {
      foreach domain {fe seg q} {
        if {$domain in $domains} {
          continue
        }
        set gain 0
        foreach register $uncovered {
          lassign $register register_domain x y
          if {$register_domain eq $domain && abs($x - $centre_x) + abs($y - $centre_y) <= $flop_reach} {
            incr gain
          }
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $index $domain]
        }
      }
    }
    incr index
  }
  # A register that no cluster with room reaches keeps only the reach that the layout must hold, without the margin
  # for later moves, and the spare report on the final layout decides
  if {$best_gain == 0} {
    set left {}
    foreach register $uncovered {
      lassign $register domain x y inst
      set distance [nearest_flop $domain $x $y]
      if {$distance <= 300.0} {
        puts [format "spare flops: %s keeps no margin, %.1f um from a spare flop" [$inst getName] $distance]
      } else {
        lappend left $register
      }
    }
    set uncovered $left
    if {[llength $uncovered] == 0} {
      break
    }
  }
  if {$best_gain == 0} {
    foreach register $uncovered {
      lassign $register domain x y inst
      puts [format "uncovered %s (%s) at %.1f %.1f, %.1f um from a spare flop" [$inst getName] $domain $x $y \
        [nearest_flop $domain $x $y]]
    }
    error "[llength $uncovered] registers have no base cluster with room for a flop within $flop_reach um"
  }
  lassign $best index domain
  set candidate [lindex $candidates $index]
  lassign $candidate prefix centre_x centre_y domains
  lset candidates $index 3 [concat $domains $domain]
  lappend added [list $prefix $domain $centre_x $centre_y [lindex $candidate 4] [lindex $candidate 5]]
  lappend spare_flops [list $domain $centre_x $centre_y]
  set rest {}
  foreach register $uncovered {
    lassign $register register_domain x y
    if {$register_domain ne $domain || abs($x - $centre_x) + abs($y - $centre_y) > $flop_reach} {
      lappend rest $register
    }
  }
  set uncovered $rest
}

# Find the scan enable tree net with room nearest a place
# Every cell of the scan enable tree drives eight pins at most, and its leaves are full, so a new pin may hang on a
# net of any stage. The tree is kept, so the net is opened for the new pin and kept again.
proc enable_leaf {x y} {
  set best ""
  set best_distance 1e9
  foreach net [[ord::get_db_block] getNets] {
    if {![string match scan_enable_tree_direct_*_out [$net getName]]} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 8} {
      continue
    }
    foreach iterm $pins {
      if {[$iterm isInputSignal]} {
        lassign [cell_centre [$iterm getInst]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  if {$best eq ""} {
    error "no net of the scan enable tree has room for another pin"
  }
  return $best
}

# Trace the scan chains from their inputs, through port and repair buffers
# Every SCD that a net reaches through repeaters is the next flop of its chain.
proc next_scan_pins {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {$depth < 16 && [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_pins [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
array set chain_of {}
set chain_lengths {}
for {set chain 0} {[$spare_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set pins [next_scan_pins [[$spare_block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {[llength $pins] == 1} {
    set flop [[lindex $pins 0] getInst]
    set chain_of([$flop getName]) $chain
    incr length
    set pins [next_scan_pins [[$flop findITerm Q] getNet]]
  }
  if {[llength $pins] > 1} {
    error "chain $chain forks after $length flops"
  }
  lappend chain_lengths $length
}
puts "spare flops: chains of $chain_lengths flops"

# Find the chain hop that a flop at a place lengthens least, one register's Q straight into the next one's SCD,
# on a shortest chain
# The chains stay within one flop of each other in length.
proc chain_hop {x y} {
  set shortest [tcl::mathfunc::min {*}$::chain_lengths]
  set best ""
  set best_distance 1e9
  foreach flop [find_insts sg13g2_sdf*] {
    if {![info exists ::chain_of([$flop getName])] || [lindex $::chain_lengths $::chain_of([$flop getName])] != $shortest} {
      continue
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      continue
    }
    lassign [cell_centre $flop] flop_x flop_y
    lassign [cell_centre [$next getInst]] next_x next_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y) + abs($next_x - $x) + abs($next_y - $y)
      - abs($next_x - $flop_x) - abs($next_y - $flop_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $next $::chain_of([$flop getName])]
    }
  }
  return $best
}

# Create, tie and chain the new flops
# Each stands in the row next to its cluster, above its centre, with D and RESET_B on the cluster's high tie, CLK
# on the root gate of its domain and SCE on the scan enable tree. It joins a shortest chain where it adds the least
# wire. Detailed placement then makes the places legal.
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set flop_width [microns [$flop_master getWidth]]
set row_height [microns [$flop_master getHeight]]
set core [$spare_block getCoreArea]
set new_flops {}
foreach entry $added {
  lassign $entry prefix domain centre_x centre_y cluster_y0 cluster_y1
  set kind flop
  foreach name {flop flop_1 flop_2} {
    if {[$spare_block findInst ${prefix}_$name] eq "NULL"} {
      set kind $name
      break
    }
  }
  set flop [odb::dbInst_create $spare_block $flop_master ${prefix}_$kind]
  set y [expr {$cluster_y1 + $row_height <= [microns [$core yMax]] ? $cluster_y1 : $cluster_y0 - $row_height}]
  $flop setLocation [dbu [expr {$centre_x - $flop_width / 2}]] [dbu $y]
  $flop setPlacementStatus PLACED
  lappend new_flops $flop

  set high_cell [$spare_block findInst ${prefix}_tiehi]
  if {$high_cell eq "NULL"} {
    set high_cell [odb::dbInst_create $spare_block [[ord::get_db] findMaster sg13g2_tiehi] ${prefix}_tiehi]
    $high_cell setLocation [dbu [expr {$centre_x + $flop_width / 2}]] [dbu $y]
    $high_cell setPlacementStatus PLACED
    set high_net [odb::dbNet_create $spare_block ${prefix}_high]
    [$high_cell findITerm L_HI] connect $high_net
    lappend new_flops $high_cell
  } else {
    set high_net [[$high_cell findITerm L_HI] getNet]
    $high_net setDoNotTouch 0
  }
  [$flop findITerm D] connect $high_net
  [$flop findITerm RESET_B] connect $high_net
  $high_cell setDoNotTouch 1
  $high_net setDoNotTouch 1

  [$flop findITerm CLK] connect [lindex [dict keys [dict filter $root_nets value $domain]] 0]
  set enable_net [enable_leaf $centre_x $y]
  $enable_net setDoNotTouch 0
  [$flop findITerm SCE] connect $enable_net
  $enable_net setDoNotTouch 1

  lassign [chain_hop $centre_x $y] hop_net next_pin chain
  if {$hop_net eq ""} {
    error "no chain hop for $prefix"
  }
  $next_pin disconnect
  [$flop findITerm SCD] connect $hop_net
  set scan_net [odb::dbNet_create $spare_block [$flop getName]_scan_q]
  [$flop findITerm Q] connect $scan_net
  $next_pin connect $scan_net
  set chain_of([$flop getName]) $chain
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  puts [format "spare flops: %s on clk_%s at %.1f %.1f, chained in chain %d ahead of %s" [$flop getName] $domain \
    $centre_x $y $chain [[$next_pin getInst] getName]]
}
global_connect
puts "spare flops: [llength $added] added after placement, chains of $chain_lengths flops"
