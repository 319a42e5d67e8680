# Floorplan

set input_stage netlist
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# Frozen outline
# The core was sized once, from the first full netlist at 53% utilization and an aspect of 1.5, and is held
# from then on as whole sites and rows, so the utilization below is reported and not targeted. A margin
# of 21 sites and 3 rows around it holds the pins.
set core_sites 2775
set core_rows 528
set core_llx [expr {21 * $site_width}]
set core_lly [expr {3 * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Report the utilization, every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set twin [scan_twin $master]
    set cell_area [expr {$cell_area + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
}
puts [format "core %.2f x %.2f um, cell area %.0f um2 with scan flops, macro area %.0f um2, utilization %.1f %%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make tracks on the cells' grid
# The kit's default tracks miss the cell pins, so Metal1 to Metal5 share one x and one y pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
apply_layer_settings

# Find the macros by cell
set queue [find_insts RM_IHPSG13_1P_256x48*]
set banks [find_insts RM_IHPSG13_2P_512x32* *bank*]
set template [find_insts RM_IHPSG13_1P_512x64*]
if {[llength $queue] != 1 || [llength $banks] != 4 || [llength $template] != 1} {
  error "expected one queue, four history banks and one template macro"
}

# Stack the macros down the east edge
# Signal pins are on each macro's lower edge, so MX faces them north. Pairs of banks stand back to
# back, and the three pin channels share the height that the macros leave.
set macro_halo 40.0
set pair_gap [expr {2 * $row_height}]
set column [list \
  $queue R0 channel \
  [lindex $banks 0] MX pair \
  [lindex $banks 1] R0 channel \
  [lindex $banks 2] MX pair \
  [lindex $banks 3] R0 channel \
  $template MX end]
set stacked_height [expr {2 * $pair_gap}]
foreach {inst orient gap} $column {
  set stacked_height [expr {$stacked_height + [microns [[$inst getMaster] getHeight]]}]
}
set channel_height [expr {($core_height - $stacked_height) / 3.0}]
if {$channel_height < 2 * $macro_halo + 10 * $row_height} {
  error [format "pin channels of %.1f um leave no rows between the macro halos" $channel_height]
}
puts [format "pin channels %.1f um tall" $channel_height]

# Put the column and the banks' pin edges on the global routing grid
# A gcell that a macro edge cuts keeps a sliver of its tracks, and global routing overflowed in such gcells at the
# corners where the channels' traffic turns around the banks. The gcells are 15 Metal2 pitches wide and high. Each
# bank moves down by less than a gcell from its place in the stack, so every pin channel stays 250 um or taller.
set gcell_size 7.2
set top $core_ury
foreach {inst orient gap} $column {
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set x [snap_down [expr {$core_urx - [microns [$master getWidth]]}] $gcell_size]
  set y [expr {$core_lly + [snap_down [expr {$top - $height - $core_lly}] $row_height]}]
  if {$gap eq "end"} {
    set y $core_lly
  }
  set placed_y $y
  if {[string match *bank* [$inst getName]]} {
    set placed_y [expr {$orient eq "MX" ? [snap_down [expr {$y + $height}] $gcell_size] - $height : [snap_down $y $gcell_size]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $placed_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set macro_box([$inst getName]) [list $x $placed_y [expr {$x + [microns [$master getWidth]]}] [expr {$placed_y + $height}]]
  puts [format "%-40s %s at %.2f %.2f" [$inst getName] $orient $x $placed_y]
  set top [expr {$y - ($gap eq "channel" ? $channel_height : $pair_gap)}]
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the clock root in the hub near clk_smp
# The clock mux and the four root gates stand side by side in one row at mid-height.
set root_cells [concat [find_insts sg13g2_mux2* *u_clock_gen*u_cell] \
  [find_insts sg13g2_slgcp* *u_clock_gen*u_gate_*u_cell]]
if {[llength $root_cells] != 5} {
  error "expected the clock mux and four root gates in u_clock_gen, found [llength $root_cells]"
}
set root_y [expr {$core_lly + [snap_down [expr {$core_height / 2}] $row_height]}]
set root_x [expr {$core_llx + [snap_down [expr {0.3 * $core_width}] $site_width]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] == $root_y && [microns [$box xMin]] <= $root_x && [microns [$box xMax]] > $root_x} {
    set root_orient [$row getOrient]
  }
}
foreach inst $root_cells {
  $inst setOrient $root_orient
  $inst setLocation [dbu $root_x] [dbu $root_y]
  $inst setPlacementStatus FIRM
  set root_x [expr {$root_x + [microns [[$inst getMaster] getWidth]]}]
}

# Keep the always-on root gate
# Its enable is tied high, but it must stay so that every branch passes one gate of the same cell.
foreach inst [find_insts sg13g2_slgcp* *u_clock_gen*u_gate_free*] {
  $inst setDoNotTouch 1
}

# Keep cells out of the pin channels' mouths
# Every macro signal leaves its channel at the west end, where global routing overflows once the
# placer packs logic there. Each blockage reaches a halo's depth past the channel on both sides, because the
# traffic along the column turns into the channel at the macros' corners. The blockages are soft, so repair
# buffers may still go in.
set mouth_depth 30.0
set channel_mouths {}
foreach {upper lower} [list $queue [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] \
  [lindex $banks 3] $template] {
  set upper_box $macro_box([$upper getName])
  set lower_box $macro_box([$lower getName])
  set mouth_x [expr {min([lindex $upper_box 0], [lindex $lower_box 0]) - $macro_halo}]
  set blockage [odb::dbBlockage_create $block [dbu [expr {$mouth_x - $mouth_depth}]] \
    [dbu [expr {[lindex $lower_box 3] - $macro_halo}]] [dbu $mouth_x] \
    [dbu [expr {[lindex $upper_box 1] + $macro_halo}]]]
  $blockage setSoft
  lappend channel_mouths [list [lindex $lower_box 3] [lindex $upper_box 1]]
}

# Constrain the pins to their edges
# Samples enter on the west, channel 0 at the north. The segment stream and trigger leave on the
# east through the middle pin channel. Register and clk_q ports use the north edge west of the
# queue, and test and reset pins the south edge west of the template.
proc constrain_pins {patterns region} {
  global constrained_ports
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names [$bterm getName]
        set constrained_ports([$bterm getName]) $region
        break
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# Spread the sample channels down the west edge
set quarter [expr {$core_height / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
  set bits {}
  for {set bit [expr {$channel * 160}]} {$bit < ($channel + 1) * 160} {incr bit} {
    lappend bits "smp_data\\\[$bit\\\]"
  }
  set band_top [expr {$core_ury - $channel * $quarter}]
  constrain_pins $bits left:[expr {$band_top - $quarter}]-$band_top
}
set mid_height [expr {$core_lly + $core_height / 2}]
constrain_pins clk_smp left:[expr {$mid_height - 10}]-[expr {$mid_height + 10}]

# Put the other interfaces on their edges
set east_channel [lindex $channel_mouths 1]
constrain_pins {seg_* trig_*} \
  right:[expr {[lindex $east_channel 0] + 5}]-[expr {[lindex $east_channel 1] - 5}]

set queue_x [lindex $macro_box([$queue getName]) 0]
constrain_pins {reg_* ts_* rb_*} top:[expr {$core_llx + 0.25 * $core_width}]-[expr {$queue_x - $macro_halo}]

set template_x [lindex $macro_box([$template getName]) 0]
constrain_pins {scan_* test_mode rst_*} \
  bottom:[expr {$core_llx + 0.1 * $core_width}]-[expr {$template_x - $macro_halo}]

# Stop on a port without an edge
foreach bterm [$block getBTerms] {
  if {![info exists constrained_ports([$bterm getName])] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no edge"
  }
}

# Place the pins
# A speed grade that drops into the place of another layout takes every pin from that layout's floorplan, so
# that position, layer, size and order stay the same. The edge constraints above still stop a misplaced port.
proc place_pins_from {def_file} {
  set input [open $def_file]
  set text [read $input]
  close $input
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]} {
    error "$def_file has no units or no pins"
  }
  set placed 0
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> \
            layer x0 y0 x1 y1]
        || ![regexp {PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
      error "pin $name of $def_file has no layer, box or placement with orientation N"
    }
    set bterm [[ord::get_db_block] findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "$def_file has a pin $name that this block lacks"
    }
    place_pin -pin_name [$bterm getName] -layer $layer -placed_status \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
      -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    incr placed
  }
  set signal_ports [llength [lsearch -all -not -inline -regexp \
    [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$placed != $signal_ports} {
    error "$def_file places $placed pins, and this block has $signal_ports signal ports"
  }
  puts "pins: $placed pins placed as in $def_file"
}

if {[info exists ::env(ZTU_PIN_REFERENCE)] && $::env(ZTU_PIN_REFERENCE) ne ""} {
  place_pins_from $::env(ZTU_PIN_REFERENCE)
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal4
}

# Swap every flop for its scan twin
swap_scan_flops

write_stage floorplan 1
