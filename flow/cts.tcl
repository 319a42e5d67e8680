# Clock tree

set input_stage place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Build one tree from clk_smp
# The clock mux and the four root gates stand together at the root, so the branches behind the gates are
# balanced as one tree and the divided clocks meet the gated clk_smp at every crossing. Clusters of eight
# keep every tree cell within the kit's fanout limit.
#
# The deep-history derivative's tall core gives its branches long trunks, and on the layout of release 1.8 the latest
# clk_smp sink went through buffers of drive 2 and 4 that took 0.16 to 0.21 ns a level, for 2.78 ns of insertion at
# this stage against the 2.7 ns limit. Its tree takes only the two strongest buffers, which gave 2.59 ns.
estimate_parasitics -placement
set tree_options [expr {[info exists ::env(ZTU_TREE_OPTIONS)] ? $::env(ZTU_TREE_OPTIONS) : {}}]
set tree_buffers [expr {$::layout_plan eq "deep" ? {sg13g2_buf_8 sg13g2_buf_16}
  : {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}]
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list $tree_buffers \
  -sink_clustering_size 8 \
  {*}$tree_options

# Stop on a clock gate without its own buffer level
# A gate that drives registers directly gets no tree of its own, and the kit's fanout limit of 8 holds for
# its output too.
foreach gate [find_insts sg13g2_slgcp_1] {
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $gate} {
      lappend loads [$load getInst]
    }
  }
  set flops [lsearch -all -inline -glob [lmap inst $loads {[$inst getMaster] getName}] sg13g2_sdf*]
  if {[llength $flops] > 0 || [llength $loads] > 8} {
    error "clock gate [$gate getName] drives [llength $loads] loads, [llength $flops] of them registers"
  }
}
puts "clock gates: every one drives a buffer level of at most eight buffers"

# Time both modes on the tree
load_modes
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_scenes

# Repair setup, then hold in both modes at both corners
# Hold is repaired with 0.1 ns in hand, because extracted wires take up to 0.07 ns of it at the fast corner.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Connect the new cells' supplies
global_connect

# Report the tree and the slack
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage cts
