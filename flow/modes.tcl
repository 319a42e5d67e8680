# Functional and shift modes

# Time both modes at both corners behind the tree
# The functional constraints are read again so that port budgets count from the tree's mean arrival. The
# shift mode gets scenes of its own before its constraints are read, for the same reason, and repairs
# then see scan shift paths and test ports beside the functional ones.
proc load_modes {} {
  global platform_dir sram_dir sram_masters
  set ::clock_tree_built 1

  set_mode func
  read_sdc $::env(ZTU_SDC)
  set_propagated_clock [all_clocks]

  set_mode shift
  foreach {corner cell_suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries [list [file join $platform_dir lib sg13g2_stdcell_$cell_suffix.lib]]
    foreach master $sram_masters {
      lappend libraries [file join $sram_dir lib ${master}_$sram_suffix.lib]
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_sdc $::env(ZTU_SHIFT_SDC)
  set_propagated_clock [all_clocks]

  set_mode func
}

# Report slack per scene
proc report_scenes {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts "scene $name"
    report_checks -scenes $name -path_delay max -format end -group_path_count 1
    report_checks -scenes $name -path_delay min -format end -group_path_count 1
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
