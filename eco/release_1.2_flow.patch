Layout scripts of the release at commit 2a8b01e, from the current ones; written by scripts/flow_release.sh patch 2a8b01e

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
