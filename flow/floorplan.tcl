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
# of 21 sites and 3 rows around it holds the pins. The compact derivative's core is derived from its die area goal
# of 2,183,000 um2 at the same aspect and margins. The deep-history derivative's macro column sets its core's height,
# and its width follows from the die area goal of 2,730,000 um2.
if {$::layout_plan eq "compact"} {
  set core_sites 2476
  set core_rows 471
} elseif {$::layout_plan eq "deep"} {
  set core_sites 2384
  set core_rows 614
} else {
  set core_sites 2775
  set core_rows 528
}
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
set banks [find_insts RM_IHPSG13_2P_* *bank*]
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
set channel_heights [list $channel_height $channel_height $channel_height]

# Share the compact derivative's channels by their load
# Its channels are too short to share equally. The middle channel holds the segment stream and the east pins, and
# the north one the queue's and bank 0's interface, so they take 45% and 29% of the height and the south one 26%.
# The deep-history derivative's south channel would fall short of ten rows between the halos at 26%, once bank 3
# stands on the routing grid, so its channels take 28%, 44% and 28%.
if {$::layout_plan eq "compact"} {
  set channel_heights [lmap share {0.29 0.45 0.26} {expr {$share * ($core_height - $stacked_height)}}]
} elseif {$::layout_plan eq "deep"} {
  set channel_heights [lmap share {0.28 0.44 0.28} {expr {$share * ($core_height - $stacked_height)}}]
}
foreach height $channel_heights {
  if {$height < 2 * $macro_halo + 10 * $row_height} {
    error [format "a pin channel of %.1f um leaves no rows between the macro halos" $height]
  }
}
puts [format "pin channels %s um tall" [join [lmap height $channel_heights {format %.1f $height}] ", "]]

# Put the column and the banks' pin edges on the global routing grid
# A gcell that a macro edge cuts keeps a sliver of its tracks, and global routing overflowed in such gcells at the
# corners where the channels' traffic turns around the banks. The gcells are 15 Metal2 pitches wide and high. Each
# bank moves down by less than a gcell from its place in the stack, so every pin channel stays 250 um or taller on
# the released outline.
set gcell_size 7.2
set top $core_ury
set channel_index 0

# Leave a routing corridor east of the compact derivative's column
# Between the macros' east edges and the die edge only about 12 um are left, and nets between the east ends of the
# pin channels run there. On the compact outline they overflowed every gcell of that strip, so its column stands two
# gcells further west.
set east_corridor [expr {$::derivative ? 2 * $gcell_size : 0.0}]
foreach {inst orient gap} $column {
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set x [snap_down [expr {$core_urx - $east_corridor - [microns [$master getWidth]]}] $gcell_size]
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
  if {$gap eq "channel"} {
    set top [expr {$y - [lindex $channel_heights $channel_index]}]
    incr channel_index
  } else {
    set top [expr {$y - $pair_gap}]
  }
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the row area and the cells' density in it
if {$::derivative} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  puts [format "rows %.0f um2 outside the macros and halos, local density %.1f %%" $row_area \
    [expr {100.0 * $cell_area / $row_area}]]
}

# Place the clock root in the hub near clk_smp
# The clock mux and the four root gates stand side by side in one row at mid-height.
set root_cells [concat [find_insts sg13g2_mux2* *u_clock_gen*u_cell] \
  [find_insts sg13g2_slgcp* *u_clock_gen*u_gate_*u_cell]]
if {[llength $root_cells] != 5} {
  error "expected the clock mux and four root gates in u_clock_gen, found [llength $root_cells]"
}
set root_y [expr {$core_lly + [snap_down [expr {$core_height / 2}] $row_height]}]
# The deep-history derivative's narrower core would put the row's east end into the middle channel's mouth, so its
# root stands at 0.25 of the width.
set root_share [expr {$::layout_plan eq "deep" ? 0.25 : 0.3}]
set root_x [expr {$core_llx + [snap_down [expr {$root_share * $core_width}] $site_width]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs([microns [$box yMin]] - $root_y) < 0.001 && [microns [$box xMin]] <= $root_x && [microns [$box xMax]] > $root_x} {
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
# buffers may still go in, but for the derivatives, which keep them hard as explained below.
# The deep-history derivative's channels carry two banks' interfaces into a narrower hub, where its mouths
# overflowed Metal2 at 30 um, so its blockages reach 60 um deep.
set mouth_depth [expr {$::layout_plan eq "deep" ? 60.0 : 30.0}]
set channel_mouths {}
foreach {upper lower} [list $queue [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] \
  [lindex $banks 3] $template] {
  set upper_box $macro_box([$upper getName])
  set lower_box $macro_box([$lower getName])
  set mouth_x [expr {min([lindex $upper_box 0], [lindex $lower_box 0]) - $macro_halo}]
  set blockage [odb::dbBlockage_create $block [dbu [expr {$mouth_x - $mouth_depth}]] \
    [dbu [expr {[lindex $lower_box 3] - $macro_halo}]] [dbu $mouth_x] \
    [dbu [expr {[lindex $upper_box 1] + $macro_halo}]]]
  if {!$::derivative} {
    $blockage setSoft
  }
  lappend channel_mouths [list [lindex $lower_box 3] [lindex $upper_box 1]]
}

# Thin the hub north of the deep-history derivative's middle and south channel mouths
# The nets of banks 1 to 3 turn into these channels from the hub, and global routing overflowed Metal2 and Metal3 in
# the 200 um north of each mouth, where the hub's cells also take half of Metal2. Soft partial blockages there hold
# the cells to 70% of the rows in the placements. The placement stage drops them before it writes its DEF.
if {$::layout_plan eq "deep"} {
  foreach index {1 2} {
    lassign [lindex $channel_mouths $index] channel_low channel_high
    set thin_x [expr {[lindex $macro_box([[lindex $banks $index] getName]) 0] - $macro_halo - $mouth_depth}]
    set thin [odb::dbBlockage_create $block [dbu [expr {$thin_x - 180.0}]] [dbu $channel_high] [dbu $thin_x] \
      [dbu [expr {$channel_high + 220.0}]]]
    $thin setMaxDensity 70
    $thin setSoft
  }
}

# Keep cells out of a band beside the derivatives' bank pairs
# Nets between the pin channels run up the column's west side, and on the compact outline they overflowed Metal2
# beside banks 0 and 1, where cell pins take part of Metal2. With the channel mouths, a band as deep as a mouth's
# blockage beside each pair leaves the column's whole west side to that traffic. Bands and mouths are hard on the
# derivative, because repair and tie insertion put cells into soft ones more than 150 um from any spare cluster.
if {$::derivative} {
  foreach {upper lower} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
    set upper_box $macro_box([$upper getName])
    set lower_box $macro_box([$lower getName])
    set band_x [expr {min([lindex $upper_box 0], [lindex $lower_box 0]) - $macro_halo}]
    set blockage [odb::dbBlockage_create $block [dbu [expr {$band_x - $mouth_depth}]] \
      [dbu [expr {[lindex $lower_box 1] + $macro_halo}]] [dbu $band_x] \
      [dbu [expr {[lindex $upper_box 3] - $macro_halo}]]]
  }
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

# The derivatives' north edge west of the queue is shorter, so their register ports start further west.
set queue_x [lindex $macro_box([$queue getName]) 0]
set north_start [expr {$core_llx + ($::derivative ? 0.15 : 0.25) * $core_width}]
constrain_pins {reg_* ts_* rb_*} top:$north_start-[expr {$queue_x - $macro_halo}]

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

# Map each edge's pins onto the derivative's edges in their order
# Each group keeps its edge, layer and size from the reference, and its order along the edge. A group whose span
# fits its region keeps its spacing and ends at the region's east or north end, nearest the macro column. A longer
# one is scaled onto the region, and the sample pins with the core's height about its south edge. Pins then go to the nearest track, at least two tracks
# apart.
proc read_pins {def_file} {
  set input [open $def_file]
  set text [read $input]
  close $input
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]
      || ![regexp {DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $text -> die_x die_y]} {
    error "$def_file has no units, no pins or no die area from the origin"
  }
  set found [list [expr {$die_x / double($units)}] [expr {$die_y / double($units)}]]
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> \
            layer x0 y0 x1 y1]
        || ![regexp {PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
      error "pin $name of $def_file has no layer, box or placement with orientation N"
    }
    lappend found [list [string map {\\ {}} $name] $layer [expr {($x + ($x0 + $x1) / 2.0) / $units}] \
      [expr {($y + ($y0 + $y1) / 2.0) / $units}] [expr {($x1 - $x0) / double($units)}] \
      [expr {($y1 - $y0) / double($units)}]]
  }
  return $found
}

proc place_pins_mapped {def_file groups {added {}}} {
  set pins [concat [lassign [read_pins $def_file] reference_x reference_y] [added_pins $def_file $added]]
  set die [[ord::get_db_block] getDieArea]
  set die_x [microns [$die xMax]]
  set die_y [microns [$die yMax]]
  set placed 0
  foreach {patterns axis low high scale} $groups {
    set members {}
    foreach pin $pins {
      foreach pattern $patterns {
        if {[string match $pattern [lindex $pin 0]]} {
          lappend members $pin
          break
        }
      }
    }
    set index [expr {$axis eq "y" ? 3 : 2}]
    set members [lsort -real -index $index $members]
    set first [lindex $members 0 $index]
    set last [lindex $members end $index]
    if {$scale ne "fit"} {
      set offset [expr {$low * (1.0 - $scale)}]
    } elseif {$last - $first > $high - $low} {
      set scale [expr {($high - $low) / ($last - $first)}]
      set offset [expr {$low - $first * $scale}]
    } else {
      set scale 1.0
      set offset [expr {$high - $last}]
    }
    set pitch [expr {$axis eq "y" ? 0.42 : 0.48}]
    set positions {}
    set previous -1e9
    foreach pin $members {
      set position [expr {round(([lindex $pin $index] * $scale + $offset) / $pitch) * $pitch}]
      set previous [expr {max($position, $previous + 2 * $pitch, ceil($low / $pitch - 1e-6) * $pitch)}]
      lappend positions $previous
    }

    # Push back from the region's end where the spacing ran over it
    set next [expr {floor($high / $pitch + 1e-6) * $pitch + 2 * $pitch}]
    for {set member [expr {[llength $positions] - 1}]} {$member >= 0} {incr member -1} {
      set next [expr {min([lindex $positions $member], $next - 2 * $pitch)}]
      lset positions $member $next
    }

    foreach pin $members position $positions {
      lassign $pin name layer x y width height
      if {$x > $reference_x / 2} {
        set x [expr {$x - $reference_x + $die_x}]
      }
      if {$y > $reference_y / 2} {
        set y [expr {$y - $reference_y + $die_y}]
      }
      if {$position < $low - 1e-6 || $position > $high + 1e-6} {
        error [format "pin %s maps to %.2f, outside %.2f to %.2f" $name $position $low $high]
      }
      if {$axis eq "y"} {
        set y $position
      } else {
        set x $position
      }
      place_pin -pin_name $name -layer $layer -placed_status -location [list $x $y] -pin_size [list $width $height]
      incr placed
    }
    puts [format "pins: %d of %s from %.2f to %.2f, scale %.4f" [llength $members] [lindex $patterns 0] \
      [lindex $positions 0] [lindex $positions end] $scale]
  }
  set signal_ports [llength [lsearch -all -not -inline -regexp \
    [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$placed != $signal_ports} {
    error "$def_file maps $placed pins, and this block has $signal_ports signal ports"
  }
}

# Add a pin that the reference lacks beside a pin that it has
# Each added pin takes the layer and size of its neighbour and a place half a pitch to the neighbour's west or
# south, so that the mapping keeps it beside that pin.
proc added_pins {def_file added} {
  set pins [lrange [read_pins $def_file] 2 end]
  set found {}
  foreach {name neighbour} $added {
    set index [lsearch -exact -index 0 $pins $neighbour]
    if {$index < 0} {
      error "$def_file has no pin $neighbour to place $name beside"
    }
    lassign [lindex $pins $index] - layer x y width height
    if {$layer eq "Metal3"} {
      set y [expr {$y - 0.21}]
    } else {
      set x [expr {$x - 0.24}]
    }
    lappend found [list $name $layer $x $y $width $height]
  }
  return $found
}

# The deep-history derivative's tenth readback address bit goes beside the ninth
set added_pins {}
if {$::layout_plan eq "deep"} {
  set added_pins [list {rb_req_addr[9]} {rb_req_addr[8]}]
}

if {$::derivative} {
  set reference_height [expr {528 * $row_height}]
  set west_scale [expr {$core_height / $reference_height}]
  place_pins_mapped $::env(ZTU_PIN_REFERENCE) [list \
    {smp_data* clk_smp} y $core_lly $core_ury $west_scale \
    {seg_* trig_*} y [expr {[lindex $east_channel 0] + 5}] [expr {[lindex $east_channel 1] - 5}] fit \
    {reg_* ts_* rb_*} x $north_start [expr {$queue_x - $macro_halo}] fit \
    {scan_* test_mode rst_*} x [expr {$core_llx + 0.1 * $core_width}] [expr {$template_x - $macro_halo}] fit] \
    $added_pins
} elseif {[info exists ::env(ZTU_PIN_REFERENCE)] && $::env(ZTU_PIN_REFERENCE) ne ""} {
  place_pins_from $::env(ZTU_PIN_REFERENCE)
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal4
}

# Swap every flop for its scan twin
swap_scan_flops

write_stage floorplan 1
