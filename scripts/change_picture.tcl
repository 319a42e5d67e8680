# Layout picture of a metal-only change

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]

# Read the views and the changed layout
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef [file join $sram_dir lef $master.lef]
}
read_def $::env(ZTU_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the spares taken and the nets whose pins changed
set input [open $::env(ZTU_CHANGE)]
set change [read $input]
close $input
set cells [lindex [regexp -inline {cells:([^\n]*)} $change] 1]
set nets [lindex [regexp -inline {nets:([^\n]*)} $change] 1]

# Highlight the nets in one group and the cells in another, and frame the cells
set box {}
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
    set object [$block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in $::env(ZTU_DEF)"
}

foreach name $nets {
  gui::highlight_net [[find_object Net $name] getName] 0
}
foreach name $cells {
  set inst [find_object Inst $name]
  gui::highlight_inst [$inst getName] 1
  set bbox [$inst getBBox]
  lappend box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $box {
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set margin [expr {30 * $units}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]

# Draw the frame at about 700 pixels along its longer side
set longer [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
puts "drawing [llength $cells] cells and [llength $nets] nets of $::env(ZTU_DEF) in $area um to $::env(ZTU_PICTURE)"
save_image -area $area -resolution [expr {$longer / 700.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(ZTU_PICTURE)
