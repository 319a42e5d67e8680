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
index 80d3b14..4050322 100644
--- b/flow/floorplan.tcl
+++ a/flow/floorplan.tcl
@@ -208,48 +208,7 @@ foreach bterm [$block getBTerms] {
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
-if {[info exists ::env(ZTU_PIN_REFERENCE)] && $::env(ZTU_PIN_REFERENCE) ne ""} {
-  place_pins_from $::env(ZTU_PIN_REFERENCE)
-} else {
-  place_pins -hor_layers Metal3 -ver_layers Metal4
-}
+place_pins -hor_layers Metal3 -ver_layers Metal4
 
 # Swap every flop for its scan twin
 swap_scan_flops
diff --git b/flow/spares.tcl a/flow/spares.tcl
index e48523d..017cef5 100644
--- b/flow/spares.tcl
+++ a/flow/spares.tcl
@@ -11,66 +11,30 @@ set tile_columns 9
 set tile_rows 14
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
-set control_width [cells_width $control_cells]
+# Leave room for a second flop in every cluster
+set cluster_width [expr {$cluster_width + [microns [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]]}]
 set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
 
 # Collect the free stretches of the rows
@@ -149,6 +113,55 @@ foreach stretch $rows {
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
@@ -200,6 +213,7 @@ foreach flop [find_insts sg13g2_sdf*] {
 }
 
 # Count each tile's registers by domain
+set cluster_count [llength $clusters]
 array set tile_registers {}
 foreach register $registers {
   lassign $register domain register_x register_y
@@ -213,75 +227,27 @@ proc tile_count {column row domain} {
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
-# must keep, because placement still moves the registers. Clusters that no round takes get no flop.
-set selection_reach 250.0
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
@@ -332,91 +298,78 @@ while {1} {
   }
 }
 set uncovered [expr {[llength $registers] - [array size covered]}]
-if {$uncovered > 0} {
-  error "$uncovered registers are beyond $selection_reach um of every cluster"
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
+    }
+  }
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
-  if {[llength $domains] > 1} {
-    set cells $control_cells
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
