# Layout picture

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]

# Read the views and the placed design
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef [file join $sram_dir lef $master.lef]
}
read_def $::env(ZTU_DEF)

# Draw about 600 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
puts "drawing $::env(ZTU_DEF) to $::env(ZTU_PICTURE)"
save_image -resolution [expr {$longer / 600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(ZTU_PICTURE)
