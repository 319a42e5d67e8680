# Routing

set input_stage cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_modes

# Stop on overflow
# The router goes on where gcells exceed their derated capacity, so its congestion report is read after
# every global route, and a single gcell over its derated capacity stops the stage before detailed routing.
#
# The deep-history derivative is the exception. With the released derates every trial of its floorplan and placement
# left between two and about seventy gcells one or two tracks over, in the hub and at the channel mouths, where it
# fell depended on small changes of the netlist, and no setting brought it to none. A gcell at most two tracks over
# its derated capacity still lies within its physical tracks on every layer, because the derates hold back at least
# 15% of 15 tracks. The derivative goes on to detailed routing with up to 200 such gcells, and the detailed router's
# violation count decides.
proc stop_on_overflow {report} {
  set overflows 0
  set worst 0
  if {[file exists $report]} {
    set input [open $report]
    set text [read $input]
    close $input
    set overflows [regexp -all {violation type} $text]
    foreach {- tracks} [regexp -all -inline {congestion:(\d+)} $text] {
      set worst [expr {max($worst, $tracks)}]
    }
  }
  set tolerated [expr {$::layout_plan eq "deep" && $overflows <= 200 && $worst <= 2}]
  if {$overflows > 0 && !$tolerated} {
    error "global routing overflows in $overflows gcells, see $report"
  }
  puts "global routing: $overflows gcells over their derated capacity, by at most $worst tracks"
}

# Route globally on Metal2 to Metal5
set congestion_report [file join $::env(ZTU_BUILD) congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report

# Report timing on the global routes
# The deep-history derivative prices the global routes with values fitted to its extraction. Those of the placement
# estimate made every path 0.1 to 0.3 ns slower than extracted, and repair then added buffers that crowded the routes.
if {$::layout_plan eq "deep"} {
  source [file join [file dirname [info script]] wire_rc_deep_routes.tcl]
}
estimate_parasitics -global_routing
report_scenes

# Repair what the routes cost
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
file delete $congestion_report
global_route -end_incremental
stop_on_overflow $congestion_report
check_placement
global_connect
estimate_parasitics -global_routing
report_scenes

# Protect long nets with diodes
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
global_connect
check_antennas

# Route in detail
set violations_report [file join $::env(ZTU_BUILD) route_drc.rpt]
detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

write_stage route

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_scenes

# Mend the deep-history derivative's last slew and hold misses on the extracted wires
# Its first sign-offs found one register path into a queue data pin 23 ps short of hold at every corner, and the
# template's address pins 0.28 ns over their slew limit behind weak hold buffers, which repair on the global routes
# had not seen. Buffers go in on the extracted wires, hold with 0.1 ns in hand, slew repair runs again over the hold
# buffers, and the nets that they touch are routed again.
if {$::layout_plan eq "deep"} {
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin 0.1
  repair_design
  detailed_placement
  check_placement
  global_connect
  file delete $congestion_report
  global_route -end_incremental
  stop_on_overflow $congestion_report
  detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas
  write_stage route
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  report_scenes
}
