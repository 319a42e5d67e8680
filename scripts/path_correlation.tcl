# Worst paths on estimated and extracted wires

source [file join [file dirname [info script]] timing_setup.tcl]

if {$corners ne "slow"} {
  error "paths are compared at the slow corner alone, not at $corners"
}
foreach name {ZTU_WIRE_RC ZTU_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name does not name a file"
  }
}
set route_values ""
if {[info exists ::env(ZTU_WIRE_RC_ROUTES)] && $::env(ZTU_WIRE_RC_ROUTES) ne ""} {
  set route_values $::env(ZTU_WIRE_RC_ROUTES)
  if {![file exists $route_values]} {
    error "ZTU_WIRE_RC_ROUTES does not name a file"
  }
}
set path_count 200
set classes {clk_smp clk_seg clk_q}

# Collect the worst setup endpoints into each clock, by endpoint
proc collect {label} {
  global classes path_count slacks
  foreach class $classes {
    set paths [find_timing_paths -to [get_clocks $class] -path_delay max -group_path_count $path_count \
      -endpoint_path_count 1 -corner slow]
    if {[llength $paths] == 0} {
      error "no path ends on $class with $label wires"
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        error "a path into $class has no slack with $label wires"
      }
      set slacks($label,$class,[get_full_name [get_property $path endpoint]]) $slack
    }
  }
  puts "paths: collected the worst $path_count endpoints of each clock with $label wires"
}

# Time on the kit's wire values, as timing_setup read them, from placement and from global routes
collect kit
source [file join $platform_dir setRC.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
collect kit_routes

# Take the lines of a file of wire values that apply to this session's corner
proc source_corner {file} {
  global corners
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(#|$)} $line] || ([regexp -- {-corner (\S+)} $line -> corner] && $corner ni $corners)} {
      continue
    }
    eval $line
  }
  close $input
}

# Time on the correlated wire values, with the global-route values on top where they are given
source_corner $::env(ZTU_WIRE_RC)
estimate_parasitics -placement
collect fitted
if {$route_values ne ""} {
  source_corner $route_values
  puts "paths: global-route wire values from $route_values"
}
estimate_parasitics -global_routing
collect fitted_routes

# Time on the extraction
read_spef -corner slow $::env(ZTU_SPEF)
collect extracted

# Compare each estimate with the extraction over the extraction's worst endpoints
set report [open [file join $::env(ZTU_REPORT_DIR) path_correlation.rpt] w]
set route_title "global routing estimate"
if {$route_values ne ""} {
  append route_title " with the values of [file tail $route_values]"
}
foreach {estimates title} [list {kit fitted} "placement estimate" {kit_routes fitted_routes} $route_title] {
lassign $estimates kit_label fitted_label
puts $report "Worst setup endpoints at the slow corner, $title against extraction"
puts $report [format "%-8s %5s %10s %10s %10s %12s %12s %12s %12s" class paths extracted kit fitted \
  "kit mean" "kit worst" "fitted mean" "fitted worst"]
foreach class $classes {
  set ends {}
  foreach key [array names slacks extracted,$class,*] {
    lappend ends [list [string range $key [string length "extracted,$class,"] end] $slacks($key)]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 49]
  set worst(kit) 1e9
  set worst(fitted) 1e9
  foreach {label source} [list kit $kit_label fitted $fitted_label] {
    set sum($label) 0.0
    set count($label) 0
    set far($label) 0.0
  }
  foreach end $ends {
    lassign $end name extracted
    foreach {label source} [list kit $kit_label fitted $fitted_label] {
      if {[info exists slacks($source,$class,$name)]} {
        set difference [expr {$slacks($source,$class,$name) - $extracted}]
        set sum($label) [expr {$sum($label) + $difference}]
        incr count($label)
        if {abs($difference) > abs($far($label))} {
          set far($label) $difference
        }
      }
    }
  }
  foreach {label source} [list kit $kit_label fitted $fitted_label] {
    foreach key [array names slacks $source,$class,*] {
      set worst($label) [expr {min($worst($label), $slacks($key))}]
    }
    if {$count($label) == 0} {
      error "none of the worst extracted endpoints of $class is among the worst with $label wires"
    }
  }
  puts $report [format "%-8s %5d %10.3f %10.3f %10.3f %12.3f %12.3f %12.3f %12.3f" $class [llength $ends] \
    [lindex $ends 0 1] $worst(kit) $worst(fitted) [expr {$sum(kit) / $count(kit)}] $far(kit) \
    [expr {$sum(fitted) / $count(fitted)}] $far(fitted)]
}
puts $report ""
}
puts $report "Differences are estimate minus extraction over the 50 worst extracted endpoints found in both, in ns."
close $report
puts "paths: report written to [file join $::env(ZTU_REPORT_DIR) path_correlation.rpt]"
