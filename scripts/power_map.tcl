# Power map of a layout

foreach name {ZTU_LAYOUT ZTU_POWER_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [file join $flow_home platforms ihp-sg13g2]
set sram_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_sram]

# Read the layout
set layout $::env(ZTU_LAYOUT)
if {![file exists $layout]} {
  error "layout $layout does not exist"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [file join $platform_dir lef sg13g2_tech.lef]
  read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
  foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef [file join $sram_dir lef $master.lef]
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "power map of $layout: [llength [$block getInsts]] instances"

set root_gates {
  clk_fe   u_clock_gen/u_gate_fe/u_cell
  clk_seg  u_clock_gen/u_gate_seg/u_cell
  clk_q    u_clock_gen/u_gate_q/u_cell
  clk_free u_clock_gen/u_gate_free/u_cell
}

# Cell name without the escapes before the hierarchy divider
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_clock_cell {master} {
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]
                || [string match {sg13g2_*lgcp_*} $master]}]
}

proc is_register {master} {
  return [expr {[string match {sg13g2_sdf*} $master] || [string match {sg13g2_df*} $master]
                || [string match {sg13g2_dll*} $master]}]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Length of a net: routed wire where there is one, else the half perimeter of its pins
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($::dbu)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# Walk each branch of the clock tree from its root gate
# Every buffer, inverter and leaf gate below a root gate belongs to that branch, one level below its driver.
array set group {}
array set domain {}
array set level {}
array set wire {}
array set gate_of {}
set leaf_gates {}
foreach {clock root_name} $root_gates {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "root gate $root_name is missing"
  }
  set group($root_name) clock_gate
  set domain($root_name) $clock
  set level($root_name) 0
  set pending [list $root]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [plain [$inst getName]]
    foreach output [output_iterms $inst] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set wire($name) [expr {[info exists wire($name)] ? $wire($name) : 0.0} + [net_length $net]]
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set load_inst [$load getInst]
        set load_name [plain [$load_inst getName]]
        set master [master_of $load_inst]
        if {[info exists domain($load_name)]} {
          continue
        }
        if {[is_clock_cell $master]} {
          set group($load_name) [expr {[string match {*lgcp*} $master] ? "clock_gate" : "clock_tree"}]
          if {[string match {*lgcp*} $master]} {
            lappend leaf_gates $load_inst
          }
          set domain($load_name) $clock
          set level($load_name) [expr {$level($name) + 1}]
          set gate_of($load_name) [expr {[string match {*lgcp*} $master] ? $load_name :
                                         ([info exists gate_of($name)] ? $gate_of($name) : "")}]
          lappend pending $load_inst
        } elseif {[$load_inst isBlock]} {
          set group($load_name) sram
          set domain($load_name) $clock
        } elseif {[is_register $master] && [[$load getMTerm] getName] eq "CLK"} {
          set group($load_name) [expr {[string match spare_* $load_name] ? "spare" : "register"}]
          set domain($load_name) $clock
          set level($load_name) [expr {$level($name) + 1}]
          if {[info exists gate_of($name)] && $gate_of($name) ne ""} {
            set gate_of($load_name) $gate_of($name)
          }
        }
      }
    }
  }
}

# Name the clock cells ahead of the root gates
# The clock port's buffers and the test clock mux drive the four root gates.
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists group($name)]} {
    continue
  }
  set master [master_of $inst]
  if {[$inst isBlock]} {
    set group($name) sram
  } elseif {[string match {sg13g2_fill*} $master] || [string match {sg13g2_decap*} $master]
            || [string match {*tap*} $master] || [string match {sg13g2_antenna*} $master]} {
    set group($name) physical
  } elseif {[is_register $master]} {
    set group($name) [expr {[string match spare_* $name] ? "spare" : "register"}]
  } elseif {[string match spare_* $name]} {
    set group($name) spare
  } else {
    set group($name) logic
  }
}
foreach {clock root_name} $root_gates {
  set root [$block findInst $root_name]
  set net [[$root findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [info exists domain([plain [$driver getName]])]} {
      break
    }
    set driver_name [plain [$driver getName]]
    set group($driver_name) clock_tree
    set domain($driver_name) root
    set level($driver_name) -1
    set wire($driver_name) [net_length $net]
    set input [lindex [lmap iterm [$driver getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }] end]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
}

# Give each cell its unit
# A cell with a hierarchical name belongs to its top-level module. Others take the unit of the first named cell
# that they drive, within a few stages, or else the unit of the port that they drive.
proc named_unit {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  set slash [string first / $name]
  if {$slash > 0} {
    return [string range $name 0 [expr {$slash - 1}]]
  }
  return ""
}
array set unit {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set found [named_unit $name]
  if {$found ne ""} {
    set unit($name) $found
  }
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists unit($name)]} {
    continue
  }
  if {$group($name) eq "physical"} {
    set unit($name) physical
    continue
  }
  set frontier [list $inst]
  set seen [dict create $name 1]
  set found ""
  for {set depth 0} {$depth < 12 && $found eq "" && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [output_iterms $cell] {
        set net [$output getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 && $found eq ""} {
          set found ports
        }
        foreach load [$net getITerms] {
          if {[$load getIoType] ne "INPUT"} {
            continue
          }
          set load_name [plain [[$load getInst] getName]]
          if {[dict exists $seen $load_name]} {
            continue
          }
          dict set seen $load_name 1
          if {[info exists unit($load_name)] && $unit($load_name) ni {ports top}} {
            set found $unit($load_name)
            break
          }
          lappend next [$load getInst]
        }
        if {$found ne "" && $found ne "ports"} {
          break
        }
      }
      if {$found ne "" && $found ne "ports"} {
        break
      }
    }
    set frontier $next
  }
  set unit($name) [expr {$found eq "" ? "top" : $found}]
}

# Write one row a cell
set out [open $::env(ZTU_POWER_MAP) w]
puts $out "instance\tmaster\tgroup\tunit\tdomain\tlevel\tgate\twire_um"
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  puts $out [join [list $name [master_of $inst] $group($name) $unit($name) \
      [expr {[info exists domain($name)] ? $domain($name) : ""}] \
      [expr {[info exists level($name)] ? $level($name) : ""}] \
      [expr {[info exists gate_of($name)] ? $gate_of($name) : ""}] \
      [expr {[info exists wire($name)] ? [format %.1f $wire($name)] : ""}]] "\t"]
}
close $out
puts "wrote $::env(ZTU_POWER_MAP)"

array set cells {}
foreach inst [$block getInsts] {
  set cells([plain [$inst getName]]) $inst
}

# Report how far each leaf gate stands from the registers that it clocks
set offsets {}
foreach gate $leaf_gates {
  set gate_name [plain [$gate getName]]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set xs {}
  set ys {}
  foreach {name value} [array get gate_of] {
    if {$value eq $gate_name && $group($name) in {register spare}} {
      set box [$cells($name) getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $xs] == 0} {
    puts "leaf gate $gate_name clocks no register"
    continue
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                  - [tcl::mathfunc::min {*}$ys]}]
  lappend offsets [list $gate_name [llength $xs] [expr {abs($gate_x - $center_x) + abs($gate_y - $center_y)}] $span]
}
set offsets [lsort -real -decreasing -index 2 $offsets]
set total 0.0
foreach row $offsets {
  set total [expr {$total + [lindex $row 2]}]
}
if {[llength $offsets] > 0} {
  puts [format "leaf gates: %d, mean distance to their registers' centre %.1f um" [llength $offsets] \
      [expr {$total / [llength $offsets]}]]
  foreach row [lrange $offsets 0 9] {
    puts [format "  %-60s %3d registers, %6.1f um from their centre, spread %6.1f um" {*}$row]
  }
}
