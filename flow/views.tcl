# Timing views

set view $::env(ZTU_VIEW)
set build $::env(ZTU_BUILD)

# Read one corner alone
# A session with both corners gives the fast view the slow corner's clock-to-output, which would hide
# hold misses at the chip level.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]
set corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C capacitance 1.12}
  typ {cells typ_1p20V_25C srams typ_1p20V_25C capacitance 1.0}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C capacitance 0.88}
}
set corner [dict get $corners $view]
set_thread_count $::env(ZTU_THREADS)
read_liberty [file join $platform_dir lib sg13g2_stdcell_[dict get $corner cells].lib]
source [file join [file dirname [info script]] lib.tcl]
foreach master [sram_masters] {
  read_liberty [file join $sram_dir lib ${master}_[dict get $corner srams].lib]
}
read_db [file join $build final.odb]

# Give the cut layers their vias' resistance from the technology LEF again
# Extraction takes each via's resistance from its cut layer in the database. The kit's wire settings, sourced in
# every layout stage, write their own via figures there (2 ohm on Via1 to Via4), which are estimates for
# unrouted wires and lie below the kit's range, so the LEF's figures are set back, as in the sign-off extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract the corner's parasitics
# The kit's extraction rules are nominal, so capacitance is scaled by the spread of its other rule sets,
# 12% up at the slow corner and 12% down at the fast one. Wire resistance stays nominal at every corner, as in
# the sign-off extraction, so the slow view's wire delays are slightly short.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set nominal [file join $build final_$view.nominal.spef]
write_spef $nominal
set input [open $nominal]
set text [read $input]
close $input
file delete $nominal
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner capacitance] PF" text]} {
  error "no capacitance unit of 1 PF in the extracted parasitics"
}
if {![regexp {\*R_UNIT 1 OHM} $text]} {
  error "no resistance unit of 1 OHM in the extracted parasitics"
}
set spef [file join $build final_$view.spef]
set output [open $spef w]
puts -nonewline $output $text
close $output
read_spef $spef

# Read the functional constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the view.
set input [open $::env(ZTU_SDC)]
set constraints [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*set_driving_cell\s}]
close $input
set model_sdc [file join $build ztu_func_$view.sdc]
set output [open $model_sdc w]
puts $output [join $constraints \n]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing view
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ztu_$view -cell_name ztu [file join $build ztu_$view.lib]
puts "views of the $view corner written to $build"
