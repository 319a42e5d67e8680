Layout scripts of the release at commit 2a8b01e, from the current ones; written by scripts/flow_release.sh patch 2a8b01e

diff --git b/flow/eco.tcl a/flow/eco.tcl
index b27d545..371e82c 100644
--- b/flow/eco.tcl
+++ a/flow/eco.tcl
@@ -64,213 +64,33 @@ proc eco_rename_net {old_name new_name} {
   $net rename $new_name
 }
 
-# Rebuild a net's wire from the pieces that stay
-# The pieces come from the cut of the wires to lost pins, one path each, as the DEF writes them.
-proc eco_rewire {net_name pieces {append 0}} {
-  set block [ord::get_db_block]
-  set tech [ord::get_db_tech]
-  set net [$block findNet $net_name]
-  if {$net eq "NULL"} {
-    error "no net $net_name"
-  }
-  lift_keep $net
-  set wire [$net getWire]
-  set encoder [odb::dbWireEncoder]
-  if {$append && $wire ne "NULL"} {
-    $encoder append $wire
-  } else {
-    if {$wire ne "NULL"} {
-      odb::dbWire_destroy $wire
-    }
-    if {[llength $pieces] == 0} {
-      return
-    }
-    set wire [odb::dbWire_create $net]
-    $encoder begin $wire
-  }
-  foreach piece $pieces {
-    set kind [lindex $piece 0]
-    set layer [$tech findLayer [lindex $piece 1]]
-    if {$layer eq "NULL"} {
-      error "no layer [lindex $piece 1]"
-    }
-    $encoder newPath $layer ROUTED
-    switch $kind {
-      wire {
-        lassign [lrange $piece 2 end] x1 y1 x2 y2
-        $encoder addPoint $x1 $y1
-        $encoder addPoint $x2 $y2
-      }
-      rect {
-        lassign [lrange $piece 2 end] x y dx1 dy1 dx2 dy2
-        $encoder addPoint $x $y
-        $encoder addRect $dx1 $dy1 $dx2 $dy2
-      }
-      via - block_via {
-        lassign [lrange $piece 2 end] x y name
-        $encoder addPoint $x $y
-        if {$kind eq "via"} {
-          set via [$tech findVia $name]
-        } else {
-          set via [$block findVia $name]
-        }
-        if {$via eq "NULL"} {
-          error "no via $name"
-        }
-        if {$kind eq "via"} {
-          $encoder addTechVia $via
-        } else {
-          $encoder addVia $via
-        }
-      }
-      default {
-        error "unknown wire piece $kind"
-      }
-    }
-  }
-  $encoder end
-}
-
-# Defer joins to existing nets
-# The router learns which nets change only while the incremental mode is open. Where the wires of changed nets
-# are kept, a pin that joins an existing net joins it only after the global route, which would otherwise plan
-# that net anew and take off parts of its wire. The pin leaves its old net at once.
-set keep_wires [expr {[info exists ::env(ZTU_ECO_PRUNE)] && $::env(ZTU_ECO_PRUNE) ne ""}]
-set ::eco_joins {}
-set ::eco_created {}
-proc eco_join_later {inst_name pin_name net_name} {
-  set block [ord::get_db_block]
-  set net [$block findNet $net_name]
-  if {$net eq "NULL" || [lsearch -exact $::eco_created $net_name] >= 0} {
-    if {$net eq "NULL"} {
-      lappend ::eco_created $net_name
-    }
-    eco_connect_now $inst_name $pin_name $net_name
-    return
-  }
-  set inst [$block findInst $inst_name]
-  if {$inst eq "NULL"} {
-    error "no instance $inst_name"
-  }
-  set iterm [$inst findITerm $pin_name]
-  if {$iterm eq "NULL"} {
-    error "no pin $pin_name on $inst_name"
-  }
-  lift_keep $inst
-  set old [$iterm getNet]
-  if {$old ne "NULL"} {
-    lift_keep $old
-    lappend ::eco_nets [$old getName]
-    $iterm disconnect
-  }
-  lappend ::eco_joins [list $inst_name $pin_name $net_name]
-}
-
-# Record the cut wires of the nets that lose pins
-set ::eco_cut {}
-proc eco_cut {net_name pieces} {
-  dict set ::eco_cut $net_name $pieces
-}
-
-# Record the changed nets that keep wire on held layers
-# A net with a range of layers of its own is routed anew where its wire leaves the range, so these get none.
-set ::eco_upper {}
-proc eco_upper {net_names} {
-  set ::eco_upper $net_names
-}
-
-# Draw pieces as special wire of a net
-proc eco_special_wire {net pieces} {
-  set tech [ord::get_db_tech]
-  set wire [odb::dbSWire_create $net ROUTED]
-  foreach piece $pieces {
-    lassign $piece kind layer_name
-    set layer [$tech findLayer $layer_name]
-    switch $kind {
-      wire {
-        # The shape of a path, with its ends extended by half the width
-        lassign [lrange $piece 2 end] x1 y1 x2 y2
-        set half [expr {[$layer getWidth] / 2}]
-        odb::dbSBox_create $wire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
-          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
-      }
-      rect {
-        lassign [lrange $piece 2 end] x y dx1 dy1 dx2 dy2
-        odb::dbSBox_create $wire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
-      }
-      via {
-        lassign [lrange $piece 2 end] x y name
-        odb::dbSBox_create $wire [$tech findVia $name] $x $y NONE
-      }
-      default {
-        error "a stub holds no $kind"
-      }
-    }
-  }
-  return $wire
-}
-
-# Record the open stubs of cut branches on held layers
-set ::eco_stubs {}
-proc eco_stub {net_name pieces} {
-  dict set ::eco_stubs $net_name $pieces
-}
-
-# Hold the changed nets below Metal5 where they have no wire there
-proc hold_below_metal5 {} {
-  set ranged {}
-  foreach name [lsort -unique $::eco_nets] {
-    if {[lsearch -exact $::eco_upper $name] < 0 && [[ord::get_db_block] findNet $name] ne "NULL"} {
-      lappend ranged $name
-    }
-  }
-  if {[llength $ranged] > 0} {
-    set_net_routing -layers Metal2-Metal4 [get_nets $ranged]
-  }
-  return [llength $ranged]
-}
-
 # Start incremental routing, then edit
+# The router learns which nets change only while the incremental mode is open.
 global_route -start_incremental
-if {$keep_wires} {
-  source $::env(ZTU_ECO_PRUNE)
-  rename eco_connect eco_connect_now
-  proc eco_connect {inst_name pin_name net_name} {
-    eco_join_later $inst_name $pin_name $net_name
-  }
-}
 source $::env(ZTU_ECO_PATCH)
 set ::eco_nets [lsort -unique $::eco_nets]
-puts "eco: [llength $::eco_nets] nets change their pins before the global route, [llength $::eco_joins] pins wait"
+puts "eco: [llength $::eco_nets] nets change their pins"
 
 if {[info exists ::env(ZTU_ECO_NETLIST_ONLY)] && $::env(ZTU_ECO_NETLIST_ONLY)} {
-  foreach join $::eco_joins {
-    eco_connect_now {*}$join
-  }
   write_verilog [file join $eco_dir patched.v]
-  write_def [file join $eco_dir patched.def]
   puts "eco: patched netlist written"
   exit
 }
 
-# Remove the old wires of every changed net, unless they are kept
-if {!$keep_wires} {
-  set destroyed 0
-  foreach name $::eco_nets {
-    set net [$block findNet $name]
-    if {$net eq "NULL"} {
-      continue
-    }
-    set wire [$net getWire]
-    if {$wire ne "NULL"} {
-      odb::dbWire_destroy $wire
-      incr destroyed
-    }
+# Remove the old wires of every changed net
+set destroyed 0
+foreach name $::eco_nets {
+  set net [$block findNet $name]
+  if {$net eq "NULL"} {
+    continue
+  }
+  set wire [$net getWire]
+  if {$wire ne "NULL"} {
+    odb::dbWire_destroy $wire
+    incr destroyed
   }
-  puts "eco: wires of $destroyed nets removed"
-} else {
-  puts "eco: [hold_below_metal5] changed nets held below Metal5"
 }
+puts "eco: wires of $destroyed nets removed"
 
 # Route the changed nets
 set congestion_report [file join $eco_dir congestion.rpt]
@@ -286,26 +106,6 @@ if {$overflows > 0} {
   error "global routing overflows in $overflows gcells, see $congestion_report"
 }
 
-# Cut the wires to lost pins, then join the pins that go to existing nets
-# The cut follows the global route, which would otherwise plan a net that keeps only one pin anew and take its
-# wire off.
-if {$keep_wires} {
-  dict for {net_name pieces} $::eco_cut {
-    eco_rewire $net_name $pieces
-  }
-  foreach join $::eco_joins {
-    eco_connect_now {*}$join
-  }
-  puts "eco: [dict size $::eco_cut] wires cut, [llength $::eco_joins] pins join existing nets"
-
-  # Hold the open stubs as special wire of their nets, which the router neither moves nor takes off
-  set stub_wires {}
-  dict for {net_name pieces} $::eco_stubs {
-    lappend stub_wires [eco_special_wire [$block findNet $net_name] $pieces]
-  }
-  puts "eco: [hold_below_metal5] changed nets held below Metal5"
-}
-
 # Route in detail, then cure antennas with metal bridges alone
 # Diodes would add cells, which a metal-only change must not do.
 set violations_report [file join $eco_dir route_drc.rpt]
@@ -315,15 +115,6 @@ if {[check_antennas] > 0} {
   detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
     -skip_antennas
 }
-set route_violations 0
-if {[file exists $violations_report]} {
-  set input [open $violations_report]
-  set route_violations [regexp -all {violation type} [read $input]]
-  close $input
-}
-if {$route_violations > 0} {
-  error "$route_violations routing violations are left, see $violations_report"
-}
 set antenna_violations [check_antennas]
 if {$antenna_violations > 0} {
   error "$antenna_violations antenna violations are left after the metal bridges"
@@ -331,38 +122,6 @@ if {$antenna_violations > 0} {
 foreach object $::eco_kept {
   $object setDoNotTouch 1
 }
-
-# Check the wires by metal alone
-if {$keep_wires} {
-  set wiring_faults [check_wiring]
-  if {$wiring_faults > 0} {
-    error "$wiring_faults opens, dead ends or rings are left in the wiring"
-  }
-}
-
-# Put the open stubs back into their nets' wires
-if {$keep_wires} {
-  foreach wire $stub_wires {
-    set net_name [[$wire getNet] getName]
-    odb::dbSWire_destroy $wire
-    eco_rewire $net_name [dict get $::eco_stubs $net_name] 1
-    puts "eco: the open stub of $net_name goes back into its wire"
-  }
-
-  # Check the routes with the stubs back, where only their open ends may stand out
-  if {[llength $stub_wires] > 0} {
-    set stub_report [file join $eco_dir stub_drc.rpt]
-    detailed_route -check_only -output_drc $stub_report
-    set input [open $stub_report]
-    set stub_faults [regexp -all {violation type: (?!DeadEnd)} [read $input]]
-    close $input
-    if {$stub_faults > 0} {
-      error "$stub_faults routing violations with the open stubs back, see $stub_report"
-    }
-  }
-}
-
-# Check the cells and the wires of the changed nets
 set cells_after [llength [$block getInsts]]
 if {$cells_after != $cells_before} {
   error "the change added [expr {$cells_after - $cells_before}] cells"
diff --git b/flow/floorplan.tcl a/flow/floorplan.tcl
index bfa3696..4050322 100644
--- b/flow/floorplan.tcl
+++ a/flow/floorplan.tcl
@@ -11,15 +11,9 @@ set row_height 3.78
 # Frozen outline
 # The core was sized once, from the first full netlist at 53% utilization and an aspect of 1.5, and is held
 # from then on as whole sites and rows, so the utilization below is reported and not targeted. A margin
-# of 21 sites and 3 rows around it holds the pins. The compact derivative's core is derived from its die area goal
-# of 2,183,000 um2 at the same aspect and margins.
-if {$::layout_plan eq "compact"} {
-  set core_sites 2476
-  set core_rows 471
-} else {
-  set core_sites 2775
-  set core_rows 528
-}
+# of 21 sites and 3 rows around it holds the pins.
+set core_sites 2775
+set core_rows 528
 set core_llx [expr {21 * $site_width}]
 set core_lly [expr {3 * $row_height}]
 set core_width [expr {$core_sites * $site_width}]
@@ -81,39 +75,21 @@ foreach {inst orient gap} $column {
   set stacked_height [expr {$stacked_height + [microns [[$inst getMaster] getHeight]]}]
 }
 set channel_height [expr {($core_height - $stacked_height) / 3.0}]
-set channel_heights [list $channel_height $channel_height $channel_height]
-
-# Share the compact derivative's channels by their load
-# Its channels are too short to share equally. The middle channel holds the segment stream and the east pins, and
-# the north one the queue's and bank 0's interface, so they take 45% and 29% of the height and the south one 26%.
-if {$::layout_plan eq "compact"} {
-  set channel_heights [lmap share {0.29 0.45 0.26} {expr {$share * ($core_height - $stacked_height)}}]
-}
-foreach height $channel_heights {
-  if {$height < 2 * $macro_halo + 10 * $row_height} {
-    error [format "a pin channel of %.1f um leaves no rows between the macro halos" $height]
-  }
+if {$channel_height < 2 * $macro_halo + 10 * $row_height} {
+  error [format "pin channels of %.1f um leave no rows between the macro halos" $channel_height]
 }
-puts [format "pin channels %s um tall" [join [lmap height $channel_heights {format %.1f $height}] ", "]]
+puts [format "pin channels %.1f um tall" $channel_height]
 
 # Put the column and the banks' pin edges on the global routing grid
 # A gcell that a macro edge cuts keeps a sliver of its tracks, and global routing overflowed in such gcells at the
 # corners where the channels' traffic turns around the banks. The gcells are 15 Metal2 pitches wide and high. Each
-# bank moves down by less than a gcell from its place in the stack, so every pin channel stays 250 um or taller on
-# the released outline.
+# bank moves down by less than a gcell from its place in the stack, so every pin channel stays 250 um or taller.
 set gcell_size 7.2
 set top $core_ury
-set channel_index 0
-
-# Leave a routing corridor east of the compact derivative's column
-# Between the macros' east edges and the die edge only about 12 um are left, and nets between the east ends of the
-# pin channels run there. On the compact outline they overflowed every gcell of that strip, so its column stands two
-# gcells further west.
-set east_corridor [expr {$::layout_plan eq "compact" ? 2 * $gcell_size : 0.0}]
 foreach {inst orient gap} $column {
   set master [$inst getMaster]
   set height [microns [$master getHeight]]
-  set x [snap_down [expr {$core_urx - $east_corridor - [microns [$master getWidth]]}] $gcell_size]
+  set x [snap_down [expr {$core_urx - [microns [$master getWidth]]}] $gcell_size]
   set y [expr {$core_lly + [snap_down [expr {$top - $height - $core_lly}] $row_height]}]
   if {$gap eq "end"} {
     set y $core_lly
@@ -126,28 +102,12 @@ foreach {inst orient gap} $column {
   $inst setPlacementStatus FIRM
   set macro_box([$inst getName]) [list $x $placed_y [expr {$x + [microns [$master getWidth]]}] [expr {$placed_y + $height}]]
   puts [format "%-40s %s at %.2f %.2f" [$inst getName] $orient $x $placed_y]
-  if {$gap eq "channel"} {
-    set top [expr {$y - [lindex $channel_heights $channel_index]}]
-    incr channel_index
-  } else {
-    set top [expr {$y - $pair_gap}]
-  }
+  set top [expr {$y - ($gap eq "channel" ? $channel_height : $pair_gap)}]
 }
 
 # Cut the rows under the macros and their halos
 cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
 
-# Report the row area and the cells' density in it
-if {$::layout_plan eq "compact"} {
-  set row_area 0.0
-  foreach row [$block getRows] {
-    set box [$row getBBox]
-    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
-  }
-  puts [format "rows %.0f um2 outside the macros and halos, local density %.1f %%" $row_area \
-    [expr {100.0 * $cell_area / $row_area}]]
-}
-
 # Place the clock root in the hub near clk_smp
 # The clock mux and the four root gates stand side by side in one row at mid-height.
 set root_cells [concat [find_insts sg13g2_mux2* *u_clock_gen*u_cell] \
@@ -180,7 +140,7 @@ foreach inst [find_insts sg13g2_slgcp* *u_clock_gen*u_gate_free*] {
 # Every macro signal leaves its channel at the west end, where global routing overflows once the
 # placer packs logic there. Each blockage reaches a halo's depth past the channel on both sides, because the
 # traffic along the column turns into the channel at the macros' corners. The blockages are soft, so repair
-# buffers may still go in, but for the compact derivative, which keeps them hard as explained below.
+# buffers may still go in.
 set mouth_depth 30.0
 set channel_mouths {}
 foreach {upper lower} [list $queue [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] \
@@ -191,28 +151,10 @@ foreach {upper lower} [list $queue [lindex $banks 0] [lindex $banks 1] [lindex $
   set blockage [odb::dbBlockage_create $block [dbu [expr {$mouth_x - $mouth_depth}]] \
     [dbu [expr {[lindex $lower_box 3] - $macro_halo}]] [dbu $mouth_x] \
     [dbu [expr {[lindex $upper_box 1] + $macro_halo}]]]
-  if {$::layout_plan ne "compact"} {
-    $blockage setSoft
-  }
+  $blockage setSoft
   lappend channel_mouths [list [lindex $lower_box 3] [lindex $upper_box 1]]
 }
 
-# Keep cells out of a band beside the compact derivative's bank pairs
-# Nets between the pin channels run up the column's west side, and on the compact outline they overflowed Metal2
-# beside banks 0 and 1, where cell pins take part of Metal2. With the channel mouths, a band as deep as a mouth's
-# blockage beside each pair leaves the column's whole west side to that traffic. Bands and mouths are hard on the
-# derivative, because repair and tie insertion put cells into soft ones more than 150 um from any spare cluster.
-if {$::layout_plan eq "compact"} {
-  foreach {upper lower} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
-    set upper_box $macro_box([$upper getName])
-    set lower_box $macro_box([$lower getName])
-    set band_x [expr {min([lindex $upper_box 0], [lindex $lower_box 0]) - $macro_halo}]
-    set blockage [odb::dbBlockage_create $block [dbu [expr {$band_x - $mouth_depth}]] \
-      [dbu [expr {[lindex $lower_box 1] + $macro_halo}]] [dbu $band_x] \
-      [dbu [expr {[lindex $upper_box 3] - $macro_halo}]]]
-  }
-}
-
 # Constrain the pins to their edges
 # Samples enter on the west, channel 0 at the north. The segment stream and trigger leave on the
 # east through the middle pin channel. Register and clk_q ports use the north edge west of the
@@ -251,10 +193,8 @@ set east_channel [lindex $channel_mouths 1]
 constrain_pins {seg_* trig_*} \
   right:[expr {[lindex $east_channel 0] + 5}]-[expr {[lindex $east_channel 1] - 5}]
 
-# The compact derivative's north edge is shorter, so its register ports start further west.
 set queue_x [lindex $macro_box([$queue getName]) 0]
-set north_start [expr {$core_llx + ($::layout_plan eq "compact" ? 0.15 : 0.25) * $core_width}]
-constrain_pins {reg_* ts_* rb_*} top:$north_start-[expr {$queue_x - $macro_halo}]
+constrain_pins {reg_* ts_* rb_*} top:[expr {$core_llx + 0.25 * $core_width}]-[expr {$queue_x - $macro_halo}]
 
 set template_x [lindex $macro_box([$template getName]) 0]
 constrain_pins {scan_* test_mode rst_*} \
@@ -268,161 +208,7 @@ foreach bterm [$block getBTerms] {
 }
 
 # Place the pins
-# A speed grade that drops into the place of another layout takes every pin from that layout's floorplan, so
-# that position, layer, size and order stay the same. The edge constraints above still stop a misplaced port.
-proc place_pins_from {def_file} {
-  set input [open $def_file]
-  set text [read $input]
-  close $input
-  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
-      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]} {
-    error "$def_file has no units or no pins"
-  }
-  set placed 0
-  foreach statement [split $pins ";"] {
-    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
-      continue
-    }
-    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> \
-            layer x0 y0 x1 y1]
-        || ![regexp {PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
-      error "pin $name of $def_file has no layer, box or placement with orientation N"
-    }
-    set bterm [[ord::get_db_block] findBTerm [string map {\\ {}} $name]]
-    if {$bterm eq "NULL"} {
-      error "$def_file has a pin $name that this block lacks"
-    }
-    place_pin -pin_name [$bterm getName] -layer $layer -placed_status \
-      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
-      -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
-    incr placed
-  }
-  set signal_ports [llength [lsearch -all -not -inline -regexp \
-    [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
-  if {$placed != $signal_ports} {
-    error "$def_file places $placed pins, and this block has $signal_ports signal ports"
-  }
-  puts "pins: $placed pins placed as in $def_file"
-}
-
-# Map each edge's pins onto the derivative's edges in their order
-# Each group keeps its edge, layer and size from the reference, and its order along the edge. A group whose span
-# fits its region keeps its spacing and ends at the region's east or north end, nearest the macro column. A longer
-# one is scaled onto the region, and the sample pins with the core's height about its south edge. Pins then go to the nearest track, at least two tracks
-# apart.
-proc read_pins {def_file} {
-  set input [open $def_file]
-  set text [read $input]
-  close $input
-  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
-      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]
-      || ![regexp {DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $text -> die_x die_y]} {
-    error "$def_file has no units, no pins or no die area from the origin"
-  }
-  set found [list [expr {$die_x / double($units)}] [expr {$die_y / double($units)}]]
-  foreach statement [split $pins ";"] {
-    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
-      continue
-    }
-    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> \
-            layer x0 y0 x1 y1]
-        || ![regexp {PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
-      error "pin $name of $def_file has no layer, box or placement with orientation N"
-    }
-    lappend found [list [string map {\\ {}} $name] $layer [expr {($x + ($x0 + $x1) / 2.0) / $units}] \
-      [expr {($y + ($y0 + $y1) / 2.0) / $units}] [expr {($x1 - $x0) / double($units)}] \
-      [expr {($y1 - $y0) / double($units)}]]
-  }
-  return $found
-}
-
-proc place_pins_mapped {def_file groups} {
-  set pins [lassign [read_pins $def_file] reference_x reference_y]
-  set die [[ord::get_db_block] getDieArea]
-  set die_x [microns [$die xMax]]
-  set die_y [microns [$die yMax]]
-  set placed 0
-  foreach {patterns axis low high scale} $groups {
-    set members {}
-    foreach pin $pins {
-      foreach pattern $patterns {
-        if {[string match $pattern [lindex $pin 0]]} {
-          lappend members $pin
-          break
-        }
-      }
-    }
-    set index [expr {$axis eq "y" ? 3 : 2}]
-    set members [lsort -real -index $index $members]
-    set first [lindex $members 0 $index]
-    set last [lindex $members end $index]
-    if {$scale ne "fit"} {
-      set offset [expr {$low * (1.0 - $scale)}]
-    } elseif {$last - $first > $high - $low} {
-      set scale [expr {($high - $low) / ($last - $first)}]
-      set offset [expr {$low - $first * $scale}]
-    } else {
-      set scale 1.0
-      set offset [expr {$high - $last}]
-    }
-    set pitch [expr {$axis eq "y" ? 0.42 : 0.48}]
-    set positions {}
-    set previous -1e9
-    foreach pin $members {
-      set position [expr {round(([lindex $pin $index] * $scale + $offset) / $pitch) * $pitch}]
-      set previous [expr {max($position, $previous + 2 * $pitch, ceil($low / $pitch - 1e-6) * $pitch)}]
-      lappend positions $previous
-    }
-
-    # Push back from the region's end where the spacing ran over it
-    set next [expr {floor($high / $pitch + 1e-6) * $pitch + 2 * $pitch}]
-    for {set member [expr {[llength $positions] - 1}]} {$member >= 0} {incr member -1} {
-      set next [expr {min([lindex $positions $member], $next - 2 * $pitch)}]
-      lset positions $member $next
-    }
-
-    foreach pin $members position $positions {
-      lassign $pin name layer x y width height
-      if {$x > $reference_x / 2} {
-        set x [expr {$x - $reference_x + $die_x}]
-      }
-      if {$y > $reference_y / 2} {
-        set y [expr {$y - $reference_y + $die_y}]
-      }
-      if {$position < $low - 1e-6 || $position > $high + 1e-6} {
-        error [format "pin %s maps to %.2f, outside %.2f to %.2f" $name $position $low $high]
-      }
-      if {$axis eq "y"} {
-        set y $position
-      } else {
-        set x $position
-      }
-      place_pin -pin_name $name -layer $layer -placed_status -location [list $x $y] -pin_size [list $width $height]
-      incr placed
-    }
-    puts [format "pins: %d of %s from %.2f to %.2f, scale %.4f" [llength $members] [lindex $patterns 0] \
-      [lindex $positions 0] [lindex $positions end] $scale]
-  }
-  set signal_ports [llength [lsearch -all -not -inline -regexp \
-    [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
-  if {$placed != $signal_ports} {
-    error "$def_file maps $placed pins, and this block has $signal_ports signal ports"
-  }
-}
-
-if {$::layout_plan eq "compact"} {
-  set reference_height [expr {528 * $row_height}]
-  set west_scale [expr {$core_height / $reference_height}]
-  place_pins_mapped $::env(ZTU_PIN_REFERENCE) [list \
-    {smp_data* clk_smp} y $core_lly $core_ury $west_scale \
-    {seg_* trig_*} y [expr {[lindex $east_channel 0] + 5}] [expr {[lindex $east_channel 1] - 5}] fit \
-    {reg_* ts_* rb_*} x $north_start [expr {$queue_x - $macro_halo}] fit \
-    {scan_* test_mode rst_*} x [expr {$core_llx + 0.1 * $core_width}] [expr {$template_x - $macro_halo}] fit]
-} elseif {[info exists ::env(ZTU_PIN_REFERENCE)] && $::env(ZTU_PIN_REFERENCE) ne ""} {
-  place_pins_from $::env(ZTU_PIN_REFERENCE)
-} else {
-  place_pins -hor_layers Metal3 -ver_layers Metal4
-}
+place_pins -hor_layers Metal3 -ver_layers Metal4
 
 # Swap every flop for its scan twin
 swap_scan_flops
diff --git b/flow/place.tcl a/flow/place.tcl
index 0902aef..f59311b 100644
--- b/flow/place.tcl
+++ a/flow/place.tcl
@@ -18,10 +18,8 @@ distribute scan_enable_tree [buffer_port scan_en sg13g2_buf_8] 8 1
 # Place again around the chains and trees
 # The spares and the trees add about 2,700 cells after the first placement. Spreading to 80% of the derated
 # routing capacity here left one gcell of the hub over it with 8 threads, and 75% left none with 4, 6 or 8.
-# The compact derivative's clock gating of release 1.6 adds about 300 cells, most in the hub, where 75% left one
-# Metal4 gcell over by a track, so it spreads to 70%.
 set place_density 0.62
-set routing_target [expr {$::layout_plan eq "compact" ? 0.7 : 0.75}]
+set routing_target 0.75
 global_placement -incremental -density $place_density -routability_target_rc_metric $routing_target
 
 # Buffer the ports and repair slew, load and fanout
diff --git b/flow/setup.tcl a/flow/setup.tcl
index 4e346b9..ddc124b 100644
--- b/flow/setup.tcl
+++ a/flow/setup.tcl
@@ -14,12 +14,6 @@ set sram_masters {
 
 set_thread_count $::env(ZTU_THREADS)
 
-# Layout plan: the released outline, or the compact derivative's
-set ::layout_plan [expr {[info exists ::env(ZTU_PLAN)] && $::env(ZTU_PLAN) ne "" ? $::env(ZTU_PLAN) : "release"}]
-if {$::layout_plan ni {release compact}} {
-  error "unknown layout plan $::layout_plan"
-}
-
 # Read timing views by corner
 define_corners slow fast
 foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
@@ -57,21 +51,12 @@ proc apply_layer_settings {} {
   # Over the cell rows Metal2 keeps 45% of its tracks for global routing and Metal3 50%. At 35% on Metal2 a few
   # gcells of the west band and of the hub beside the middle pin channel overflowed. The macro halos hold no row
   # and no pin, so there both layers keep every track, which the traffic along the macro column needs.
-  #
-  # The compact derivative's traffic beside the macro column overflowed Metal2 in a few gcells of the hub and
-  # Metal4 at the corners where the middle channel turns around the banks, while the other vertical layer of each
-  # gcell had room. It keeps 50% of Metal2 over the rows and 90% of Metal4 and Metal5.
-  set compact [expr {$::layout_plan eq "compact"}]
   set_global_routing_layer_adjustment Metal2-Metal3 0.0
   foreach box [row_blocks] {
-    set_global_routing_region_adjustment $box -layer Metal2 -adjustment [expr {$compact ? 0.5 : 0.55}]
+    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.55
     set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.5
   }
-  if {$compact} {
-    set_global_routing_layer_adjustment Metal4-Metal5 0.1
-  } else {
-    set_global_routing_layer_adjustment Metal4-Metal5 0.15
-  }
+  set_global_routing_layer_adjustment Metal4-Metal5 0.15
 }
 
 # Return the rows as a few rectangles, joining rows of equal extent that touch
diff --git b/flow/spares.tcl a/flow/spares.tcl
index 7f8a836..017cef5 100644
--- b/flow/spares.tcl
+++ a/flow/spares.tcl
@@ -7,92 +7,34 @@ set block [ord::get_db_block]
 set core [$block getCoreArea]
 set core_llx [microns [$core xMin]]
 set core_lly [microns [$core yMin]]
-# Split the core into the fewest tiles whose farthest point lies near enough to the centre
-# A cluster stands at the centroid of its tile's free rows, not at the centre. On the released outline it has
-# measured up to 3.4 um farther from a cell than the centre would be, so the 150 um reach keeps 4 um for that. The
-# compact derivative's pin channels leave some tiles only a strip of rows far from the centre, where a cluster
-# measured 150.5 um from a cell at 142.8 um of centre reach, so its tiles keep 10 um.
-set tile_reach [expr {$::layout_plan eq "compact" ? 140.0 : 146.0}]
-set tile_columns [expr {int(ceil([microns [$core dx]] / 150.0))}]
-set tile_rows [expr {int(ceil([microns [$core dy]] / 150.0))}]
-while {[microns [$core dx]] / $tile_columns / 2 + [microns [$core dy]] / $tile_rows / 2 > $tile_reach} {
-  if {($tile_columns + 1) * $tile_rows <= $tile_columns * ($tile_rows + 1)} {
-    incr tile_columns
-  } else {
-    incr tile_rows
-  }
-}
+set tile_columns 9
+set tile_rows 14
 set tile_width [expr {[microns [$core dx]] / $tile_columns}]
 set tile_height [expr {[microns [$core dy]] / $tile_rows}]
+set flop_reach 300.0
 
-# Cells of every cluster, with the inputs that each ties low
-# Buffers were the kind that the HOLDOFF change of release 1.2 took most (30 of 140 spares), for fan-out groups
-# and for base drivers far from their new loads, so every cluster holds two of middle drive.
-set base_cells {
-  mux     sg13g2_mux2_1  {A0 A1 S}
-  nand    sg13g2_nand2_1 {A B}
-  nor     sg13g2_nor2_1  {A B}
-  and     sg13g2_and2_1  {A B}
-  or      sg13g2_or2_1   {A B}
-  inv     sg13g2_inv_2   {A}
-  buf     sg13g2_buf_4   {A}
-  buf_1   sg13g2_buf_4   {A}
-  tielo_0 sg13g2_tielo   {}
-  tielo_1 sg13g2_tielo   {}
-}
-
-# Cells of a control cluster, with two flops of each of clk_seg and clk_q
-set control_cells {
-  flop    sg13g2_sdfrbpq_1 {}
-  flop_1  sg13g2_sdfrbpq_1 {}
-  flop_2  sg13g2_sdfrbpq_1 {}
-  flop_3  sg13g2_sdfrbpq_1 {}
+# Cells of one cluster, with the inputs that each ties low
+set cluster_cells {
+  flop    sg13g2_sdfrbpq_1 {D}
   mux     sg13g2_mux2_1    {A0 A1 S}
-  mux_1   sg13g2_mux2_1    {A0 A1 S}
-  mux_2   sg13g2_mux2_1    {A0 A1 S}
+  xor     sg13g2_xor2_1    {A B}
   nand    sg13g2_nand2_1   {A B}
-  nand_1  sg13g2_nand2_1   {A B}
   nor     sg13g2_nor2_1    {A B}
-  nor_1   sg13g2_nor2_1    {A B}
   and     sg13g2_and2_1    {A B}
-  and_1   sg13g2_and2_1    {A B}
   or      sg13g2_or2_1     {A B}
-  or_1    sg13g2_or2_1     {A B}
-  xor     sg13g2_xor2_1    {A B}
   inv     sg13g2_inv_2     {A}
-  buf     sg13g2_buf_4     {A}
-  buf_1   sg13g2_buf_4     {A}
+  buf     sg13g2_buf_2     {A}
   tielo_0 sg13g2_tielo     {}
   tielo_1 sg13g2_tielo     {}
-  tielo_2 sg13g2_tielo     {}
-  tielo_3 sg13g2_tielo     {}
   tiehi   sg13g2_tiehi     {}
 }
-set control_domains {seg seg q q}
 set tie_fanout 8
-
-proc cells_width {cells} {
-  set width 0.0
-  foreach {kind master_name inputs} $cells {
-    set width [expr {$width + [microns [[[ord::get_db] findMaster $master_name] getWidth]]}]
-  }
-  return $width
+set cluster_width 0.0
+foreach {kind master_name inputs} $cluster_cells {
+  set cluster_width [expr {$cluster_width + [microns [[[ord::get_db] findMaster $master_name] getWidth]]}]
 }
-
-# Leave room in every base cluster for a flop and its high tie
-set flop_cells {flop sg13g2_sdfrbpq_1 {}}
-set high_cells {tiehi sg13g2_tiehi {}}
-set base_width [expr {[cells_width $base_cells] + [cells_width [concat $flop_cells $high_cells]]}]
-
-# Let a base cluster of the compact derivative take a flop of each domain
-# Its pin channels are long and narrow, so a register at a channel's east end can have only one cluster within
-# reach, which may already hold a flop of another domain. Each base cluster keeps room for three.
-set base_flops [expr {$::layout_plan eq "compact" ? 3 : 1}]
-set more_flop_cells {flop_1 sg13g2_sdfrbpq_1 {} flop_2 sg13g2_sdfrbpq_1 {}}
-if {$base_flops == 3} {
-  set base_width [expr {$base_width + [cells_width $more_flop_cells]}]
-}
-set control_width [cells_width $control_cells]
+# Leave room for a second flop in every cluster
+set cluster_width [expr {$cluster_width + [microns [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]]}]
 set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
 
 # Collect the free stretches of the rows
@@ -171,6 +113,55 @@ foreach stretch $rows {
   }
 }
 
+# Put each cluster on the free stretch nearest its tile's centroid
+# Sites lie on a grid from the die's origin, and every cell is a whole number of sites wide.
+# A tile cut by the macro column may keep only a narrow strip beside the halo, so the stretch may lie in the
+# next tile, as close to the strip as the cluster fits.
+proc take_place {target_x target_y} {
+  global rows cluster_width site_width
+  set best {}
+  set best_distance 1e9
+  set index 0
+  foreach stretch $rows {
+    lassign $stretch x0 x1 y orient
+    set first [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
+    set last [expr {floor($x1 / $site_width + 1e-6) * $site_width - $cluster_width}]
+    if {$last >= $first - 1e-6} {
+      set x [expr {round(($target_x - $cluster_width / 2.0) / $site_width) * $site_width}]
+      set x [expr {min(max($x, $first), $last)}]
+      set distance [expr {abs($x + $cluster_width / 2.0 - $target_x) + abs($y + 1.89 - $target_y)}]
+      if {$distance < $best_distance} {
+        set best_distance $distance
+        set best [list $index $x $y $orient]
+      }
+    }
+    incr index
+  }
+  if {$best eq ""} {
+    error "no free stretch of rows holds a cluster of $cluster_width um"
+  }
+  lassign $best index x y orient
+  lassign [lindex $rows $index] x0 x1
+  set rest {}
+  if {$x - $x0 > 1e-6} {
+    lappend rest [list $x0 $x $y $orient]
+  }
+  if {$x1 - ($x + $cluster_width) > 1e-6} {
+    lappend rest [list [expr {$x + $cluster_width}] $x1 $y $orient]
+  }
+  set rows [lreplace $rows $index $index {*}$rest]
+  return [list $x $y $orient]
+}
+
+set clusters {}
+foreach key [lsort -dictionary [array names tile_length]] {
+  set centroid_x [expr {$tile_sum_x($key) / $tile_length($key)}]
+  set centroid_y [expr {$tile_sum_y($key) / $tile_length($key)}]
+  lassign [split $key ,] column row
+  lappend clusters [list $column $row {*}[take_place $centroid_x $centroid_y]]
+}
+puts "spares: [llength $clusters] tiles hold rows, one cluster each"
+
 # Find the domain of every register
 # The clock pin is traced up through leaf gates and buffers to one of the root gates.
 set domain_nets {}
@@ -210,56 +201,6 @@ proc clock_domain {flop} {
   error "register [$flop getName] reaches no root clock gate"
 }
 
-# Count a register that global placement left over a macro or its halo at the halo's nearest edge
-# At the compact derivative's density a few registers start there, and legalization moves them out.
-set halo_boxes {}
-if {$::layout_plan eq "compact"} {
-  foreach inst [$block getInsts] {
-    if {[[$inst getMaster] isBlock]} {
-      set box [$inst getBBox]
-      lappend halo_boxes [list [expr {[microns [$box xMin]] - 40.0}] [expr {[microns [$box yMin]] - 40.0}] \
-        [expr {[microns [$box xMax]] + 40.0}] [expr {[microns [$box yMax]] + 40.0}]]
-    }
-  }
-}
-proc inside_halo {x y} {
-  global halo_boxes
-  foreach box $halo_boxes {
-    lassign $box x0 y0 x1 y1
-    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
-      return 1
-    }
-  }
-  return 0
-}
-
-proc out_of_halos {x y} {
-  global halo_boxes core_llx core_lly core
-  if {![inside_halo $x $y]} {
-    return [list $x $y]
-  }
-  set core_urx [microns [$core xMax]]
-  set core_ury [microns [$core yMax]]
-  set best {}
-  foreach box $halo_boxes {
-    lassign $box x0 y0 x1 y1
-    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
-      lassign $point px py
-      if {$px < $core_llx || $px > $core_urx || $py < $core_lly || $py > $core_ury || [inside_halo $px $py]} {
-        continue
-      }
-      set distance [expr {abs($px - $x) + abs($py - $y)}]
-      if {$best eq "" || $distance < [lindex $best 0]} {
-        set best [list $distance $px $py]
-      }
-    }
-  }
-  if {$best eq ""} {
-    error "no place outside the macro halos near $x $y"
-  }
-  return [lrange $best 1 2]
-}
-
 set registers {}
 foreach flop [find_insts sg13g2_sdf*] {
   set domain [clock_domain $flop]
@@ -267,11 +208,12 @@ foreach flop [find_insts sg13g2_sdf*] {
     continue
   }
   set box [$flop getBBox]
-  lappend registers [list $domain {*}[out_of_halos [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
-    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
+  lappend registers [list $domain [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
+    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
 }
 
 # Count each tile's registers by domain
+set cluster_count [llength $clusters]
 array set tile_registers {}
 foreach register $registers {
   lassign $register domain register_x register_y
@@ -285,77 +227,27 @@ proc tile_count {column row domain} {
   return [expr {[info exists tile_registers($column,$row,$domain)] ? $tile_registers($column,$row,$domain) : 0}]
 }
 
-# Put each cluster on the free stretch nearest its tile's centroid
-# Sites lie on a grid from the die's origin, and every cell is a whole number of sites wide.
-# A tile cut by the macro column may keep only a narrow strip beside the halo, so the stretch may lie in the
-# next tile, as close to the strip as the cluster fits.
-proc take_place {target_x target_y cluster_width} {
-  global rows site_width
-  set best {}
-  set best_distance 1e9
-  set index 0
-  foreach stretch $rows {
-    lassign $stretch x0 x1 y orient
-    set first [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
-    set last [expr {floor($x1 / $site_width + 1e-6) * $site_width - $cluster_width}]
-    if {$last >= $first - 1e-6} {
-      set x [expr {round(($target_x - $cluster_width / 2.0) / $site_width) * $site_width}]
-      set x [expr {min(max($x, $first), $last)}]
-      set distance [expr {abs($x + $cluster_width / 2.0 - $target_x) + abs($y + 1.89 - $target_y)}]
-      if {$distance < $best_distance} {
-        set best_distance $distance
-        set best [list $index $x $y $orient]
-      }
-    }
-    incr index
-  }
-  if {$best eq ""} {
-    error "no free stretch of rows holds a cluster of $cluster_width um"
-  }
-  lassign $best index x y orient
-  lassign [lindex $rows $index] x0 x1
-  set rest {}
-  if {$x - $x0 > 1e-6} {
-    lappend rest [list $x0 $x $y $orient]
-  }
-  if {$x1 - ($x + $cluster_width) > 1e-6} {
-    lappend rest [list [expr {$x + $cluster_width}] $x1 $y $orient]
-  }
-  set rows [lreplace $rows $index $index {*}$rest]
-  return [list $x $y $orient]
-}
-
-# Make control clusters among the control registers
-# A tile that holds many registers of both clk_seg and clk_q is in the register file or the trigger, where
-# control changes need new state in both domains and more gates than a base cluster holds.
-set control_registers 20
-set clusters {}
+# Give a second flop to clusters among the control registers
+# Where a tile holds many registers of both clk_seg and clk_q, its cluster carries one flop of each, because
+# changes to control logic there usually need new state in both.
+set mixed_registers 20
 array set cluster_domains {}
-foreach key [lsort -dictionary [array names tile_length]] {
-  set centroid_x [expr {$tile_sum_x($key) / $tile_length($key)}]
-  set centroid_y [expr {$tile_sum_y($key) / $tile_length($key)}]
-  lassign [split $key ,] column row
-  set width $base_width
-  if {[tile_count $column $row seg] >= $control_registers && [tile_count $column $row q] >= $control_registers} {
-    set cluster_domains([llength $clusters]) $control_domains
-    set control_cluster([llength $clusters]) 1
-    set width $control_width
+for {set index 0} {$index < $cluster_count} {incr index} {
+  lassign [lindex $clusters $index] column row
+  if {[tile_count $column $row seg] >= $mixed_registers && [tile_count $column $row q] >= $mixed_registers} {
+    set cluster_domains($index) {seg q}
   }
-  lappend clusters [list $column $row $width {*}[take_place $centroid_x $centroid_y $width]]
 }
-set cluster_count [llength $clusters]
-puts "spares: $cluster_count tiles hold rows, one cluster each, [array size cluster_domains] of them control clusters"
 
-# Give flops to other clusters by coverage
+# Choose the other flops' domains by coverage
 # Each round takes the cluster and domain that bring the most uncovered registers within reach of a spare flop
-# of their domain, until every register has one. The reach is taken 50 um short of the 300 um that the layout
-# must keep, because placement still moves the registers. Clusters that no round takes get no flop. On the compact
-# derivative read-back registers moved 62 um towards their north pins after this stage, so it keeps 100 um.
-set selection_reach [expr {$::layout_plan eq "compact" ? 200.0 : 250.0}]
+# of their domain. The reach is taken 50 um short, because placement still moves the registers. Clusters
+# left over take the domain with the most registers in their tile.
+set selection_reach [expr {$flop_reach - 50.0}]
 array set reach {}
 for {set index 0} {$index < $cluster_count} {incr index} {
-  lassign [lindex $clusters $index] column row width x y
-  set center_x [expr {$x + $width / 2.0}]
+  lassign [lindex $clusters $index] column row x y
+  set center_x [expr {$x + $cluster_width / 2.0}]
   set center_y [expr {$y + 1.89}]
   foreach domain {fe seg q} {
     set reach($index,$domain) {}
@@ -380,14 +272,10 @@ foreach index [array names cluster_domains] {
 while {1} {
   set best_gain 0
   for {set index 0} {$index < $cluster_count} {incr index} {
-    if {[info exists control_cluster($index)]
-        || ([info exists cluster_domains($index)] && [llength $cluster_domains($index)] >= $base_flops)} {
+    if {[info exists cluster_domains($index)]} {
       continue
     }
     foreach domain {fe seg q} {
-      if {[info exists cluster_domains($index)] && $domain in $cluster_domains($index)} {
-        continue
-      }
       set gain 0
       foreach register_index $reach($index,$domain) {
         if {![info exists covered($register_index)]} {
@@ -404,105 +292,84 @@ while {1} {
     break
   }
   lassign $best index domain
-  lappend cluster_domains($index) $domain
+  set cluster_domains($index) $domain
   foreach register_index $reach($index,$domain) {
     set covered($register_index) 1
   }
 }
 set uncovered [expr {[llength $registers] - [array size covered]}]
-if {$uncovered > 0} {
-  for {set register_index 0} {$register_index < [llength $registers]} {incr register_index} {
-    if {![info exists covered($register_index)]} {
-      puts "uncovered [lindex $registers $register_index]"
+puts "spares: $uncovered registers beyond $selection_reach um of a spare flop of their domain"
+
+for {set index 0} {$index < $cluster_count} {incr index} {
+  if {[info exists cluster_domains($index)]} {
+    continue
+  }
+  lassign [lindex $clusters $index] column row
+  set cluster_domains($index) fe
+  foreach domain {seg q} {
+    if {[tile_count $column $row $domain] > [tile_count $column $row $cluster_domains($index)]} {
+      set cluster_domains($index) $domain
     }
   }
-  error "$uncovered registers are beyond $selection_reach um of every cluster"
 }
 
 # Create, tie and place the clusters
-# Every input is tied and no output is loaded. Gate inputs go to the low ties, eight to a tie. A flop takes
-# both D and RESET_B from the high tie, which then drives the eight flop pins of a control cluster. A flop
-# sits on the ungated branch of its domain with its scan enable on scan_en, and is stitched into a chain like
-# any other flop. The cells are locked where they stand, so that placement packs the logic around them.
+# Every input is tied and no output is loaded. A flop sits on the ungated branch of its domain with its scan
+# enable on scan_en, and is stitched into a chain like any other flop. A second flop takes its D from the high
+# tie, because the low ties are full. The cells are locked where they stand, so that placement packs the logic
+# around them.
 set scan_enable [[$block findBTerm scan_en] getNet]
 array set domain_count {fe 0 seg 0 q 0}
-array set cell_count {}
 for {set index 0} {$index < $cluster_count} {incr index} {
-  lassign [lindex $clusters $index] column row width x y orient
+  lassign [lindex $clusters $index] column row x y orient
   set prefix spare_${column}_${row}
-  set domains [expr {[info exists cluster_domains($index)] ? $cluster_domains($index) : {}}]
-  if {[info exists control_cluster($index)]} {
-    set cells $control_cells
-  } elseif {[llength $domains] > 1} {
-    set cells [concat $flop_cells [lrange $more_flop_cells 0 [expr {3 * [llength $domains] - 4}]] $base_cells \
-      $high_cells]
-  } elseif {[llength $domains] == 1} {
-    set cells [concat $flop_cells $base_cells $high_cells]
-  } else {
-    set cells $base_cells
+  set low_nets [list [odb::dbNet_create $block ${prefix}_low_0] [odb::dbNet_create $block ${prefix}_low_1]]
+  set high_net [odb::dbNet_create $block ${prefix}_high]
+  set low_loads 0
+  set cells $cluster_cells
+  if {[llength $cluster_domains($index)] == 2} {
+    lappend cells flop_1 sg13g2_sdfrbpq_1 {}
   }
-  set low_nets {}
-  set low_pins {}
-  set high_net ""
-  set high_pins {}
-  set kept {}
-  set flop_index 0
   foreach {kind master_name inputs} $cells {
     set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
     $inst setOrient $orient
     $inst setLocation [dbu $x] [dbu $y]
     $inst setPlacementStatus LOCKED
     set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
-    set cell_count($master_name) [expr {[info exists cell_count($master_name)] ? $cell_count($master_name) + 1 : 1}]
+    foreach pin $inputs {
+      [$inst findITerm $pin] connect [lindex $low_nets [expr {$low_loads / $tie_fanout}]]
+      incr low_loads
+    }
     switch -glob $kind {
       flop* {
-        set domain [lindex $domains $flop_index]
-        incr flop_index
+        set domain [lindex $cluster_domains($index) [expr {$kind eq "flop" ? 0 : 1}]]
         [$inst findITerm CLK] connect [dict get $domain_nets $domain]
+        [$inst findITerm RESET_B] connect $high_net
         [$inst findITerm SCE] connect $scan_enable
-        lappend high_pins [$inst findITerm D] [$inst findITerm RESET_B]
+        if {$kind ne "flop"} {
+          [$inst findITerm D] connect $high_net
+        }
         incr domain_count($domain)
       }
       tielo_* {
-        set net [odb::dbNet_create $block ${prefix}_low_[string range $kind 6 end]]
-        [$inst findITerm L_LO] connect $net
-        lappend low_nets $net
-        lappend kept $inst
+        [$inst findITerm L_LO] connect [lindex $low_nets [string index $kind end]]
+        $inst setDoNotTouch 1
       }
       tiehi {
-        set high_net [odb::dbNet_create $block ${prefix}_high]
         [$inst findITerm L_HI] connect $high_net
-        lappend kept $inst
+        $inst setDoNotTouch 1
       }
       default {
-        foreach pin $inputs {
-          lappend low_pins [$inst findITerm $pin]
-        }
-        lappend kept $inst
+        $inst setDoNotTouch 1
       }
     }
   }
-
-  # Tie the inputs, now that the cluster's ties exist
-  foreach {pins nets} [list $low_pins $low_nets $high_pins $high_net] {
-    if {[llength $pins] > $tie_fanout * [llength $nets]} {
-      error "cluster $prefix has [llength $pins] pins for [llength $nets] ties"
-    }
-    set load 0
-    foreach iterm $pins {
-      $iterm connect [lindex $nets [expr {$load / $tie_fanout}]]
-      incr load
-    }
-  }
-  foreach object [concat $kept $low_nets $high_net] {
-    $object setDoNotTouch 1
+  foreach net [concat $low_nets [list $high_net]] {
+    $net setDoNotTouch 1
   }
 }
 global_connect
 puts [format "spares: %d clusters, spare flops on clk_fe %d, clk_seg %d, clk_q %d" \
   $cluster_count $domain_count(fe) $domain_count(seg) $domain_count(q)]
-foreach master_name [lsort [array names cell_count]] {
-  puts "spares: $cell_count($master_name) $master_name"
-}
 
 write_stage spares 1
