# Libraries, corners and layers

source [file join [file dirname [info script]] lib.tcl]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]
set sram_masters [sram_masters]

set_thread_count $::env(ZTU_THREADS)

# Layout plan: the released outline, or a derivative's
set ::layout_plan [expr {[info exists ::env(ZTU_PLAN)] && $::env(ZTU_PLAN) ne "" ? $::env(ZTU_PLAN) : "release"}]
if {$::layout_plan ni {release compact deep}} {
  error "unknown layout plan $::layout_plan"
}
set ::derivative [expr {$::layout_plan in {compact deep}}]

# Read timing views by corner
define_corners slow fast
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_liberty -corner $corner [file join $platform_dir lib sg13g2_stdcell_$suffix.lib]
}
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
  foreach master $sram_masters {
    read_liberty -corner $corner [file join $sram_dir lib ${master}_$suffix.lib]
  }
}

# Read the netlist or the previous stage
if {$input_stage eq "netlist"} {
  read_lef [file join $platform_dir lef sg13g2_tech.lef]
  read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
  foreach master $sram_masters {
    read_lef [file join $sram_dir lef $master.lef]
  }
  read_verilog $::env(ZTU_NETLIST)
  link_design ztu
} else {
  read_db [file join $::env(ZTU_BUILD) $input_stage.odb]
}
read_sdc $::env(ZTU_SDC)

# Set wire parasitics from the kit
source [file join $platform_dir setRC.tcl]

# Take the deep-history derivative's wire values from its own extraction
# With the kit's values, placement estimates read the worst paths 0.2 to 0.3 ns better than the extraction at the
# slow corner, so repair and sizing worked on optimistic wires. The file holds the fitted values per layer and per
# class of net, with the extraction's capacitance factor of each corner.
if {$::layout_plan eq "deep"} {
  source [file join [file dirname [info script]] wire_rc_deep.tcl]
}

# Keep signals on Metal2 to Metal5
# The limits need tracks, so the floorplan applies them once it has made its own.
proc apply_layer_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # Derate routing capacity where cell pins crowd the lower layers
  # Over the cell rows Metal2 keeps 45% of its tracks for global routing and Metal3 50%. At 35% on Metal2 a few
  # gcells of the west band and of the hub beside the middle pin channel overflowed. The macro halos hold no row
  # and no pin, so there both layers keep every track, which the traffic along the macro column needs.
  #
  # The compact derivative's traffic beside the macro column overflowed Metal2 in a few gcells of the hub and
  # Metal4 at the corners where the middle channel turns around the banks, while the other vertical layer of each
  # gcell had room. It keeps 50% of Metal2 over the rows and 90% of Metal4 and Metal5. The deep-history
  # derivative keeps the released derates.
  set compact [expr {$::layout_plan eq "compact"}]
  set_global_routing_layer_adjustment Metal2-Metal3 0.0
  foreach box [row_blocks] {
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment [expr {$compact ? 0.5 : 0.55}]
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.5
  }
  if {$compact} {
    set_global_routing_layer_adjustment Metal4-Metal5 0.1
  } else {
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
  }
}

# Return the rows as a few rectangles, joining rows of equal extent that touch
proc row_blocks {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocks {}
  foreach segment [lsort -integer -index 1 $segments] {
    lassign $segment x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $blocks]} {incr index} {
      lassign [lindex $blocks $index] bx0 by0 bx1 by1
      if {$bx0 == $x0 && $bx1 == $x1 && $by1 == $y0} {
        lset blocks $index [list $bx0 $by0 $bx1 $y1]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend blocks $segment
    }
  }
  return [lmap block $blocks {lmap value $block {microns $value}}]
}
if {$input_stage ne "netlist"} {
  apply_layer_settings
}

# Keep clock gates, the bus holder and dfrbp_2 out of repairs, as the kit's flow does
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
