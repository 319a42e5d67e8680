# Layout, corners and parasitics for the check scripts

foreach name {ZTU_LAYOUT ZTU_SDC ZTU_CORNERS ZTU_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
array set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

if {[info exists ::env(ZTU_THREADS)]} {
  set_thread_count $::env(ZTU_THREADS)
}
file mkdir $::env(ZTU_REPORT_DIR)

# Read the timing views of each corner
set corners $::env(ZTU_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  if {![info exists cell_suffix($corner)]} {
    error "unknown corner $corner"
  }
  read_liberty -corner $corner [file join $platform_dir lib sg13g2_stdcell_$cell_suffix($corner).lib]
  foreach master $sram_masters {
    read_liberty -corner $corner [file join $sram_dir lib ${master}_$sram_suffix($corner).lib]
  }
}

# Read the layout
set layout $::env(ZTU_LAYOUT)
if {![file exists $layout]} {
  error "layout $layout does not exist"
}
switch -- [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_lef [file join $platform_dir lef sg13g2_tech.lef]
    read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
    foreach master $sram_masters {
      read_lef [file join $sram_dir lef $master.lef]
    }
    read_def $layout
  }
  default {
    error "layout $layout is neither a database nor a DEF"
  }
}
puts "layout $layout: [llength [[ord::get_db_block] getInsts]] instances"

# Find the parasitics of each corner
set spef_files {}
foreach corner $corners {
  set variable ZTU_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend spef_files $corner $::env($variable)
  }
}
if {[llength $spef_files] != 0 && [llength $spef_files] != 2 * [llength $corners]} {
  error "parasitics given for [dict keys $spef_files] only, not for every corner of $corners"
}
foreach {corner spef} $spef_files {
  if {![file exists $spef]} {
    error "parasitics $spef do not exist"
  }
}

# Read the parasitics before the constraints
# The constraints count port budgets from the tree's mean arrival, which needs the wires. Loads set by the
# constraints take effect when the parasitics are read again after them.
proc read_parasitics {spef_files} {
  global platform_dir
  if {[llength $spef_files] == 0} {
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -placement
  }
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef_files

# Read the constraints, behind a built tree unless clocks stay ideal
set ideal_clocks [expr {[info exists ::env(ZTU_IDEAL_CLOCKS)] && $::env(ZTU_IDEAL_CLOCKS) eq "1"}]
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
if {![file exists $::env(ZTU_SDC)]} {
  error "constraints $::env(ZTU_SDC) do not exist"
}
read_sdc $::env(ZTU_SDC)

# Annotate parasitics, extracted where every corner has them
read_parasitics $spef_files
if {[llength $spef_files] == 0} {
  set parasitics "estimated from placement"
} else {
  # Refuse a partial annotation
  # A net that the file lacks keeps no wire load at all, so its delay would look short.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report: $annotation"
  }
  # Leave out drivers whose nets have no load, such as the unused read port of a two-port bank, because
  # extraction writes no parasitics for them and no path passes them
  set loaded_missing 0
  set listing [lrange [split [string trim $annotation] "\n"] 1 end]
  foreach line $listing {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      break
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded_missing
      puts "no parasitics on a loaded net: $name"
    }
  }
  if {$loaded_missing + $partial > 0} {
    error "$loaded_missing loaded drivers have no parasitics and $partial only some in [dict values $spef_files]"
  }
  puts "drivers without parasitics: $missing, none of them loaded"
  set parasitics "extracted, [join [dict values $spef_files] {, }]"
}
puts "parasitics $parasitics"

# Propagate the clocks once a tree is built
if {$ideal_clocks} {
  puts "clocks ideal"
} else {
  set_propagated_clock [all_clocks]
  puts "clocks propagated"
}
