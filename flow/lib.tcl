# Shared procedures

# Name the SRAM masters of the layout plan
# The deep-history derivative's banks hold 1024 words.
proc sram_masters {} {
  set bank RM_IHPSG13_2P_512x32_c2_bm_bist
  if {[info exists ::env(ZTU_PLAN)] && $::env(ZTU_PLAN) eq "deep"} {
    set bank RM_IHPSG13_2P_1024x32_c2_bm_bist
  }
  return [list $bank RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist]
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round down to a multiple of a pitch
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find instances by master name pattern and instance name pattern
proc find_insts {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Write the stage database, and its DEF where asked
proc write_stage {stage {with_def 0}} {
  write_db [file join $::env(ZTU_BUILD) $stage.odb]
  if {$with_def} {
    write_def [file join $::env(ZTU_BUILD) $stage.def]
  }
  puts "stage $stage written to $::env(ZTU_BUILD)"
}
