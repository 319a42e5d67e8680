# Reset and scan enable trees

# Tell whether a cell only repeats or inverts its input
proc is_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

# Collect the loads of a net through its repeaters, with the polarity each needs, and remove the repeaters
# A repeater that also drives a port stays as a load.
proc collect_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    foreach output_term [$inst getITerms] {
      if {[$output_term isOutputSignal]} {
        set output [$output_term getNet]
      }
    }
    if {[is_repeater $inst] && $output ne "" && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend loads {*}[collect_loads $output [expr {$inverted ^ $flip}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Return the centre of a pin's cell in microns
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split placed items into a number of groups of nearly equal size by location
proc split_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(round(double([llength $items]) * $first_count / $count))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

# Build a tree of repeaters from a root net to its loads
# Loads are grouped by location, leaf_size to a leaf and eight to every cell above, up to one root cell. The
# root inverts where the loads need the other sense of the root net, and top_loads hang on the root cell's
# output. Returns the number of stages.
proc build_tree {name root_net loads inverted leaf_size keep {top_loads {}}} {
  set block [ord::get_db_block]
  set drives {2 4 8 16}
  set items [lmap iterm $loads {list $iterm {*}[pin_place $iterm]}]
  set level 0
  while {1} {
    set size [expr {$level == 0 ? $leaf_size : 8}]
    set count [expr {([llength $items] + $size - 1) / $size}]
    set drive [lindex $drives [expr {min($level, [llength $drives] - 1)}]]
    if {$count == 1 && $level > 0} {
      set drive 16
    }
    set kind [expr {$count == 1 && $inverted ? "inv" : "buf"}]
    set master [[ord::get_db] findMaster sg13g2_${kind}_$drive]
    set next {}
    set group_index 0
    foreach group [split_groups $items $count] {
      set cell_name ${name}_${level}_$group_index
      set cell [odb::dbInst_create $block $master $cell_name]
      set net [odb::dbNet_create $block ${cell_name}_out]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        lassign $item iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$cell findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] connect $net
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $cell setLocation [dbu $x] [dbu $y]
      $cell setPlacementStatus PLACED
      lappend ::tree_objects $cell $net
      lappend next [list [$cell findITerm A] $x $y]
      incr group_index
    }
    set items $next
    incr level
    if {$count == 1} {
      foreach iterm $top_loads {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      break
    }
  }
  [lindex $items 0 0] connect $root_net
  return $level
}

# Distribute a net through trees, one for each sense its loads need
# Loads in root_loads, and loads on cells that are kept as they are, join at the root.
proc distribute {name root_net leaf_size keep {root_loads {}}} {
  set ::tree_objects {}
  set loads [collect_loads $root_net]
  foreach sense {0 1} {
    set group {}
    set top {}
    foreach load $loads {
      lassign $load iterm inverted
      if {$inverted != $sense} {
        continue
      }
      if {[lsearch -exact $root_loads [$iterm getInst]] >= 0 || [[$iterm getInst] isDoNotTouch]} {
        lappend top $iterm
      } else {
        lappend group $iterm
      }
    }
    set tree_name ${name}_[expr {$sense ? "inverted" : "direct"}]
    if {[llength $group] > 0} {
      set stages [build_tree $tree_name $root_net $group $sense $leaf_size $keep [expr {$sense ? $top : {}}]]
      puts [format "tree %s: %d loads in %d stages" $tree_name [llength $group] $stages]
    } elseif {$sense && [llength $top] > 0} {
      set stages [build_tree $tree_name $root_net $top $sense $leaf_size $keep]
      set top {}
    }
    if {!$sense} {
      foreach iterm $top {
        if {[$iterm getNet] ne $root_net} {
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $root_net
        }
      }
    }
    foreach iterm $top {
      puts "tree $tree_name: [[$iterm getInst] getName] joins at the root"
    }
  }
  # Keep the tree as built
  if {$keep} {
    foreach object [concat $::tree_objects [list $root_net]] {
      $object setDoNotTouch 1
    }
  }
}

# Find the nets that drive the reset pins, through repeaters
proc reset_roots {} {
  set roots {}
  foreach inst [find_insts sg13g2_sdf*] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![is_repeater $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [lsearch -exact $roots $net] < 0} {
      lappend roots $net
    }
  }
  return $roots
}

# Build every reset tree
# A gate that joins two resets takes them at their roots, so that its own tree starts one gate from the muxes.
# One slot of every leaf stays free for an ECO flop.
proc build_reset_trees {} {
  set roots [reset_roots]
  set joining {}
  foreach net $roots {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend joining [$iterm getInst]
      }
    }
  }
  set index 0
  foreach net $roots {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    puts "reset root $index: [$net getName], driven by [$driver getName] ([[$driver getMaster] getName])"
    distribute reset_tree_$index $net 7 1 $joining
    incr index
  }
}

# Put a kept buffer between an input port and its loads, and return the net it drives
# Port buffering leaves out inputs held by case analysis, as scan_en is in functional mode. Cells kept as they are
# are released for the move and kept again.
proc buffer_port {port master_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port}_port_buffer]
  set net [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}
