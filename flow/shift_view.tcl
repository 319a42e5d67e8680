# Shift mode timing view

set view $::env(ZTU_VIEW)
set build $::env(ZTU_BUILD)

# Read one corner alone
# A session with several corners gives the fast view the slow corner's clock-to-output.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]
set corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  typ {cells typ_1p20V_25C srams typ_1p20V_25C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
set corner [dict get $corners $view]
set_thread_count $::env(ZTU_THREADS)
read_liberty [file join $platform_dir lib sg13g2_stdcell_[dict get $corner cells].lib]
source [file join [file dirname [info script]] lib.tcl]
foreach master [sram_masters] {
  read_liberty [file join $sram_dir lib ${master}_[dict get $corner srams].lib]
}
read_db [file join $build final.odb]

# Read the corner's parasitics
# The functional view's session extracted them, so both views of a corner rest on the same wires.
set spef [file join $build final_$view.spef]
if {![file exists $spef]} {
  error "no parasitics of the $view corner in $spef"
}
read_spef $spef

# Read the shift constraints without driving cells
# A driving cell on scan_clk would be counted into every arc of the view.
set input [open $::env(ZTU_SHIFT_SDC)]
set constraints [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*set_driving_cell\s}]
close $input
set model_sdc [file join $build ztu_shift_$view.sdc]
set output [open $model_sdc w]
puts $output [join $constraints \n]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Refuse a view without the scan ports
# scan_en is timed only where no case analysis holds it, and a view without its arcs would pass for complete.
foreach port {scan_in* scan_en scan_out*} {
  set direction [expr {[string match scan_out* $port] ? "to" : "from"}]
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path $direction $port in shift mode"
  }
}

# Write the timing view
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ztu_shift_$view -cell_name ztu [file join $build ztu_shift_$view.lib]
puts "shift view of the $view corner written to $build"
