# Spare cells

set input_stage global
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
# Split the core into the fewest tiles whose farthest point lies near enough to the centre
# A cluster stands at the centroid of its tile's free rows, not at the centre. On the released outline it has
# measured up to 3.4 um farther from a cell than the centre would be, so the 150 um reach keeps 4 um for that. The
# compact derivative's pin channels leave some tiles only a strip of rows far from the centre, where a cluster
# measured 150.5 um from a cell at 142.8 um of centre reach, so the derivatives' tiles keep 10 um.
set tile_reach [expr {$::derivative ? 140.0 : 146.0}]
set tile_columns [expr {int(ceil([microns [$core dx]] / 150.0))}]
set tile_rows [expr {int(ceil([microns [$core dy]] / 150.0))}]
while {[microns [$core dx]] / $tile_columns / 2 + [microns [$core dy]] / $tile_rows / 2 > $tile_reach} {
  if {($tile_columns + 1) * $tile_rows <= $tile_columns * ($tile_rows + 1)} {
    incr tile_columns
  } else {
    incr tile_rows
  }
}
set tile_width [expr {[microns [$core dx]] / $tile_columns}]
set tile_height [expr {[microns [$core dy]] / $tile_rows}]

# Cells of every cluster, with the inputs that each ties low
# Buffers were the kind that the HOLDOFF change of release 1.2 took most (30 of 140 spares), for fan-out groups
# and for base drivers far from their new loads, so every cluster holds two of middle drive.
set base_cells {
  mux     sg13g2_mux2_1  {A0 A1 S}
  nand    sg13g2_nand2_1 {A B}
  nor     sg13g2_nor2_1  {A B}
  and     sg13g2_and2_1  {A B}
  or      sg13g2_or2_1   {A B}
  inv     sg13g2_inv_2   {A}
  buf     sg13g2_buf_4   {A}
  buf_1   sg13g2_buf_4   {A}
  tielo_0 sg13g2_tielo   {}
  tielo_1 sg13g2_tielo   {}
}

# Cells of a control cluster, with two flops of each of clk_seg and clk_q
set control_cells {
  flop    sg13g2_sdfrbpq_1 {}
  flop_1  sg13g2_sdfrbpq_1 {}
  flop_2  sg13g2_sdfrbpq_1 {}
  flop_3  sg13g2_sdfrbpq_1 {}
  mux     sg13g2_mux2_1    {A0 A1 S}
  mux_1   sg13g2_mux2_1    {A0 A1 S}
  mux_2   sg13g2_mux2_1    {A0 A1 S}
  nand    sg13g2_nand2_1   {A B}
  nand_1  sg13g2_nand2_1   {A B}
  nor     sg13g2_nor2_1    {A B}
  nor_1   sg13g2_nor2_1    {A B}
  and     sg13g2_and2_1    {A B}
  and_1   sg13g2_and2_1    {A B}
  or      sg13g2_or2_1     {A B}
  or_1    sg13g2_or2_1     {A B}
  xor     sg13g2_xor2_1    {A B}
  inv     sg13g2_inv_2     {A}
  buf     sg13g2_buf_4     {A}
  buf_1   sg13g2_buf_4     {A}
  tielo_0 sg13g2_tielo     {}
  tielo_1 sg13g2_tielo     {}
  tielo_2 sg13g2_tielo     {}
  tielo_3 sg13g2_tielo     {}
  tiehi   sg13g2_tiehi     {}
}
set control_domains {seg seg q q}
set tie_fanout 8

proc cells_width {cells} {
  set width 0.0
  foreach {kind master_name inputs} $cells {
    set width [expr {$width + [microns [[[ord::get_db] findMaster $master_name] getWidth]]}]
  }
  return $width
}

# Leave room in every base cluster for a flop and its high tie
set flop_cells {flop sg13g2_sdfrbpq_1 {}}
set high_cells {tiehi sg13g2_tiehi {}}
set base_width [expr {[cells_width $base_cells] + [cells_width [concat $flop_cells $high_cells]]}]

# Let a base cluster of a derivative take a flop of each domain
# Its pin channels are long and narrow, so a register at a channel's east end can have only one cluster within
# reach, which may already hold a flop of another domain. Each base cluster keeps room for three.
set base_flops [expr {$::derivative ? 3 : 1}]
set more_flop_cells {flop_1 sg13g2_sdfrbpq_1 {} flop_2 sg13g2_sdfrbpq_1 {}}
if {$base_flops == 3} {
  set base_width [expr {$base_width + [cells_width $more_flop_cells]}]
}
set control_width [cells_width $control_cells]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Collect the free stretches of the rows
# Soft blockages keep cells out of the channel mouths, and the clock root stands fixed in the hub, so both
# are cut out of the rows. The deep-history derivative's partial blockages only thin the cells, so their rows stay.
set obstacles {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc free_stretches {row} {
  global obstacles
  set box [$row getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set stretches [list [list [microns [$box xMin]] [microns [$box xMax]]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$ox1 <= $x0 || $ox0 >= $x1} {
        lappend cut $stretch
        continue
      }
      if {$ox0 > $x0} {
        lappend cut [list $x0 $ox0]
      }
      if {$ox1 < $x1} {
        lappend cut [list $ox1 $x1]
      }
    }
    set stretches $cut
  }
  return $stretches
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach stretch [free_stretches $row] {
    lappend rows [list [lindex $stretch 0] [lindex $stretch 1] [microns [$box yMin]] [$row getOrient]]
  }
}

# Find each tile's free rows and their centroid
array set tile_length {}
array set tile_sum_x {}
array set tile_sum_y {}
foreach stretch $rows {
  lassign $stretch x0 x1 y orient
  set row [expr {int(($y + 1.0 - $core_lly) / $tile_height)}]
  for {set column 0} {$column < $tile_columns} {incr column} {
    set tx0 [expr {max($x0, $core_llx + $column * $tile_width)}]
    set tx1 [expr {min($x1, $core_llx + ($column + 1) * $tile_width)}]
    if {$tx1 <= $tx0} {
      continue
    }
    set key $column,$row
    set length [expr {$tx1 - $tx0}]
    set tile_length($key) [expr {[info exists tile_length($key)] ? $tile_length($key) + $length : $length}]
    set tile_sum_x($key) [expr {[info exists tile_sum_x($key)] ? $tile_sum_x($key) : 0.0}]
    set tile_sum_y($key) [expr {[info exists tile_sum_y($key)] ? $tile_sum_y($key) : 0.0}]
    set tile_sum_x($key) [expr {$tile_sum_x($key) + $length * ($tx0 + $tx1) / 2.0}]
    set tile_sum_y($key) [expr {$tile_sum_y($key) + $length * ($y + 1.89)}]
  }
}

# Find the domain of every register
# The clock pin is traced up through leaf gates and buffers to one of the root gates.
set domain_nets {}
foreach domain {fe seg q free} {
  set gate [find_insts sg13g2_slgcp* *u_clock_gen*u_gate_${domain}*]
  if {[llength $gate] != 1} {
    error "no root gate u_gate_$domain in u_clock_gen"
  }
  dict set domain_nets $domain [[[lindex $gate 0] findITerm GCLK] getNet]
}

proc clock_domain {flop} {
  global domain_nets
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    dict for {domain root_net} $domain_nets {
      if {$net eq $root_net} {
        return $domain
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match sg13g2_slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input_term [$driver findITerm $input]
    if {$input_term eq "NULL"} {
      break
    }
    set net [$input_term getNet]
  }
  error "register [$flop getName] reaches no root clock gate"
}

# Count a register that global placement left over a macro or its halo at the halo's nearest edge
# At the derivatives' density a few registers start there, and legalization moves them out.
set halo_boxes {}
if {$::derivative} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halo_boxes [list [expr {[microns [$box xMin]] - 40.0}] [expr {[microns [$box yMin]] - 40.0}] \
        [expr {[microns [$box xMax]] + 40.0}] [expr {[microns [$box yMax]] + 40.0}]]
    }
  }
}
proc inside_halo {x y} {
  global halo_boxes
  foreach box $halo_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc out_of_halos {x y} {
  global halo_boxes core_llx core_lly core
  if {![inside_halo $x $y]} {
    return [list $x $y]
  }
  set core_urx [microns [$core xMax]]
  set core_ury [microns [$core yMax]]
  set best {}
  foreach box $halo_boxes {
    lassign $box x0 y0 x1 y1
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $point px py
      if {$px < $core_llx || $px > $core_urx || $py < $core_lly || $py > $core_ury || [inside_halo $px $py]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  if {$best eq ""} {
    error "no place outside the macro halos near $x $y"
  }
  return [lrange $best 1 2]
}

set registers {}
foreach flop [find_insts sg13g2_sdf*] {
  set domain [clock_domain $flop]
  if {$domain eq "free"} {
    continue
  }
  set box [$flop getBBox]
  lappend registers [list $domain {*}[out_of_halos [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# Count each tile's registers by domain
array set tile_registers {}
foreach register $registers {
  lassign $register domain register_x register_y
  set column [expr {int(($register_x - $core_llx) / $tile_width)}]
  set row [expr {int(($register_y - $core_lly) / $tile_height)}]
  set key $column,$row,$domain
  set tile_registers($key) [expr {[info exists tile_registers($key)] ? $tile_registers($key) + 1 : 1}]
}
proc tile_count {column row domain} {
  global tile_registers
  return [expr {[info exists tile_registers($column,$row,$domain)] ? $tile_registers($column,$row,$domain) : 0}]
}

# Put each cluster on the free stretch nearest its tile's centroid
# Sites lie on a grid from the die's origin, and every cell is a whole number of sites wide.
# A tile cut by the macro column may keep only a narrow strip beside the halo, so the stretch may lie in the
# next tile, as close to the strip as the cluster fits.
proc take_place {target_x target_y cluster_width} {
  global rows site_width
  set best {}
  set best_distance 1e9
  set index 0
  foreach stretch $rows {
    lassign $stretch x0 x1 y orient
    set first [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
    set last [expr {floor($x1 / $site_width + 1e-6) * $site_width - $cluster_width}]
    if {$last >= $first - 1e-6} {
      set x [expr {round(($target_x - $cluster_width / 2.0) / $site_width) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {abs($x + $cluster_width / 2.0 - $target_x) + abs($y + 1.89 - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $x $y $orient]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no free stretch of rows holds a cluster of $cluster_width um"
  }
  lassign $best index x y orient
  lassign [lindex $rows $index] x0 x1
  set rest {}
  if {$x - $x0 > 1e-6} {
    lappend rest [list $x0 $x $y $orient]
  }
  if {$x1 - ($x + $cluster_width) > 1e-6} {
    lappend rest [list [expr {$x + $cluster_width}] $x1 $y $orient]
  }
  set rows [lreplace $rows $index $index {*}$rest]
  return [list $x $y $orient]
}

# Make control clusters among the control registers
# A tile that holds many registers of both clk_seg and clk_q is in the register file or the trigger, where
# control changes need new state in both domains and more gates than a base cluster holds.
set control_registers 20
set clusters {}
array set cluster_domains {}
foreach key [lsort -dictionary [array names tile_length]] {
  set centroid_x [expr {$tile_sum_x($key) / $tile_length($key)}]
  set centroid_y [expr {$tile_sum_y($key) / $tile_length($key)}]
  lassign [split $key ,] column row
  set width $base_width
  if {[tile_count $column $row seg] >= $control_registers && [tile_count $column $row q] >= $control_registers} {
    set cluster_domains([llength $clusters]) $control_domains
    set control_cluster([llength $clusters]) 1
    set width $control_width
  }
  lappend clusters [list $column $row $width {*}[take_place $centroid_x $centroid_y $width]]
}
set cluster_count [llength $clusters]
puts "spares: $cluster_count tiles hold rows, one cluster each, [array size cluster_domains] of them control clusters"

# Give flops to other clusters by coverage
# Each round takes the cluster and domain that bring the most uncovered registers within reach of a spare flop
# of their domain, until every register has one. The reach is taken 50 um short of the 300 um that the layout
# must keep, because placement still moves the registers. Clusters that no round takes get no flop. On the compact
# derivative read-back registers moved 62 um towards their north pins after this stage, so the derivatives keep
# 100 um. On the deep-history derivative registers moved up to 92 um after this stage.
set selection_reach [expr {$::derivative ? 200.0 : 250.0}]
array set reach {}
for {set index 0} {$index < $cluster_count} {incr index} {
  lassign [lindex $clusters $index] column row width x y
  set center_x [expr {$x + $width / 2.0}]
  set center_y [expr {$y + 1.89}]
  foreach domain {fe seg q} {
    set reach($index,$domain) {}
  }
  set register_index 0
  foreach register $registers {
    lassign $register domain register_x register_y
    if {abs($register_x - $center_x) + abs($register_y - $center_y) <= $selection_reach} {
      lappend reach($index,$domain) $register_index
    }
    incr register_index
  }
}
array set covered {}
foreach index [array names cluster_domains] {
  foreach domain $cluster_domains($index) {
    foreach register_index $reach($index,$domain) {
      set covered($register_index) 1
    }
  }
}
while {1} {
  set best_gain 0
  for {set index 0} {$index < $cluster_count} {incr index} {
    if {[info exists control_cluster($index)]
        || ([info exists cluster_domains($index)] && [llength $cluster_domains($index)] >= $base_flops)} {
      continue
    }
    foreach domain {fe seg q} {
      if {[info exists cluster_domains($index)] && $domain in $cluster_domains($index)} {
        continue
      }
      set gain 0
      foreach register_index $reach($index,$domain) {
        if {![info exists covered($register_index)]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $index $domain]
      }
    }
  }
  if {$best_gain == 0} {
    break
  }
  lassign $best index domain
  lappend cluster_domains($index) $domain
  foreach register_index $reach($index,$domain) {
    set covered($register_index) 1
  }
}

# Settle the registers that are still left over
# Such a register keeps only the reach that the layout must hold, without the margin for later moves: a flop of its
# domain within that reach is accepted, or else the nearest free cluster takes one. The spare report on the final
# layout decides.
set layout_reach 300.0
proc cluster_distance {cluster register_x register_y} {
  lassign $cluster column row width x y
  return [expr {abs($register_x - $x - $width / 2.0) + abs($register_y - $y - 1.89)}]
}
for {set register_index 0} {$register_index < [llength $registers]} {incr register_index} {
  if {[info exists covered($register_index)]} {
    continue
  }
  lassign [lindex $registers $register_index] domain register_x register_y
  set nearest -1
  for {set index 0} {$index < $cluster_count} {incr index} {
    set distance [cluster_distance [lindex $clusters $index] $register_x $register_y]
    if {$distance > $layout_reach} {
      continue
    }
    if {[info exists cluster_domains($index)] && $domain in $cluster_domains($index)} {
      set covered($register_index) 1
      puts [format "spares: a %s register %.1f um from cluster %s keeps no margin" $domain $distance \
        [join [lrange [lindex $clusters $index] 0 1] _]]
      break
    }
    if {![info exists control_cluster($index)] && ![info exists cluster_domains($index)]
        && ($nearest < 0 || $distance < $nearest_distance)} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {[info exists covered($register_index)] || $nearest < 0} {
    continue
  }
  set cluster_domains($nearest) [list $domain]
  set covered($register_index) 1
  foreach other $reach($nearest,$domain) {
    set covered($other) 1
  }
  puts [format "spares: cluster %s takes a %s flop for a register %.1f um away" \
    [join [lrange [lindex $clusters $nearest] 0 1] _] $domain $nearest_distance]
}

set uncovered [expr {[llength $registers] - [array size covered]}]
if {$uncovered > 0} {
  for {set register_index 0} {$register_index < [llength $registers]} {incr register_index} {
    if {![info exists covered($register_index)]} {
      puts "uncovered [lindex $registers $register_index]"
    }
  }
  error "$uncovered registers are beyond $selection_reach um of every cluster"
}

# Create, tie and place the clusters
# Every input is tied and no output is loaded. Gate inputs go to the low ties, eight to a tie. A flop takes
# both D and RESET_B from the high tie, which then drives the eight flop pins of a control cluster. A flop
# sits on the ungated branch of its domain with its scan enable on scan_en, and is stitched into a chain like
# any other flop. The cells are locked where they stand, so that placement packs the logic around them.
set scan_enable [[$block findBTerm scan_en] getNet]
array set domain_count {fe 0 seg 0 q 0}
array set cell_count {}
for {set index 0} {$index < $cluster_count} {incr index} {
  lassign [lindex $clusters $index] column row width x y orient
  set prefix spare_${column}_${row}
  set domains [expr {[info exists cluster_domains($index)] ? $cluster_domains($index) : {}}]
  if {[info exists control_cluster($index)]} {
    set cells $control_cells
  } elseif {[llength $domains] > 1} {
    set cells [concat $flop_cells [lrange $more_flop_cells 0 [expr {3 * [llength $domains] - 4}]] $base_cells \
      $high_cells]
  } elseif {[llength $domains] == 1} {
    set cells [concat $flop_cells $base_cells $high_cells]
  } else {
    set cells $base_cells
  }
  set low_nets {}
  set low_pins {}
  set high_net ""
  set high_pins {}
  set kept {}
  set flop_index 0
  foreach {kind master_name inputs} $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    set cell_count($master_name) [expr {[info exists cell_count($master_name)] ? $cell_count($master_name) + 1 : 1}]
    switch -glob $kind {
      flop* {
        set domain [lindex $domains $flop_index]
        incr flop_index
        [$inst findITerm CLK] connect [dict get $domain_nets $domain]
        [$inst findITerm SCE] connect $scan_enable
        lappend high_pins [$inst findITerm D] [$inst findITerm RESET_B]
        incr domain_count($domain)
      }
      tielo_* {
        set net [odb::dbNet_create $block ${prefix}_low_[string range $kind 6 end]]
        [$inst findITerm L_LO] connect $net
        lappend low_nets $net
        lappend kept $inst
      }
      tiehi {
        set high_net [odb::dbNet_create $block ${prefix}_high]
        [$inst findITerm L_HI] connect $high_net
        lappend kept $inst
      }
      default {
        foreach pin $inputs {
          lappend low_pins [$inst findITerm $pin]
        }
        lappend kept $inst
      }
    }
  }

  # Tie the inputs, now that the cluster's ties exist
  foreach {pins nets} [list $low_pins $low_nets $high_pins $high_net] {
    if {[llength $pins] > $tie_fanout * [llength $nets]} {
      error "cluster $prefix has [llength $pins] pins for [llength $nets] ties"
    }
    set load 0
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$load / $tie_fanout}]]
      incr load
    }
  }
  foreach object [concat $kept $low_nets $high_net] {
    $object setDoNotTouch 1
  }
}
global_connect
puts [format "spares: %d clusters, spare flops on clk_fe %d, clk_seg %d, clk_q %d" \
  $cluster_count $domain_count(fe) $domain_count(seg) $domain_count(q)]
foreach master_name [lsort [array names cell_count]] {
  puts "spares: $cell_count($master_name) $master_name"
}

write_stage spares 1
