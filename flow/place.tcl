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
# Metal4 gcell over by a track, so it spreads to 70%.
set place_density 0.62
set routing_target [expr {$::layout_plan eq "compact" ? 0.7 : 0.75}]
global_placement -incremental -density $place_density -routability_target_rc_metric $routing_target

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at the slow corner, with a small margin for the clock tree
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement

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
