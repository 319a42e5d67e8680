# Wire lengths and vias of the global-route estimate

source [file join [file dirname [info script]] timing_setup.tcl]

if {![info exists ::env(ZTU_PROBE_DIR)] || $::env(ZTU_PROBE_DIR) eq ""} {
  error "ZTU_PROBE_DIR is not set"
}
set probe_dir $::env(ZTU_PROBE_DIR)
file mkdir $probe_dir

# Read the kit's values, which are the base of every probe
# The estimate takes a value of 0 as unset and falls back on the LEF, so each probe raises one value above the
# kit's and the fit reads the difference from the base.
set kit_file [file join $platform_dir setRC.tcl]
set input [open $kit_file]
set kit_values [read $input]
close $input
set layers {Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}

# Route on the kit's values, as the path comparison does
source $kit_file
global_route -allow_congestion
report_wire_length -summary -global_route
report_wire_length -summary -detailed_route

# Write the estimate on the base values
source $kit_file
estimate_parasitics -global_routing -spef_file [file join $probe_dir base.spef]
puts "probe: base"

# Raise each layer by 1 ohm and 1 fF per um
foreach layer $layers {
  if {![regexp -line -- "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $kit_values \
    -> resistance capacitance]} {
    error "$kit_file sets no values for $layer"
  }
  source $kit_file
  set_layer_rc -layer $layer -resistance [expr {$resistance + 1e-3}] -capacitance [expr {$capacitance + 1e-3}]
  estimate_parasitics -global_routing -spef_file [file join $probe_dir $layer.spef]
  puts "probe: $layer"
}

# Raise every via layer by 1 ohm
source $kit_file
foreach via $vias {
  if {![regexp -line -- "^set_layer_rc -via $via -resistance (\\S+)" $kit_values -> resistance]} {
    error "$kit_file sets no value for $via"
  }
  set_layer_rc -via $via -resistance [expr {$resistance + 1e-3}]
}
estimate_parasitics -global_routing -spef_file [file join $probe_dir vias.spef]
puts "probe: vias"

# Raise the single values by 1 ohm and 1 fF per um
# Nets that the global router leaves without a route are priced by these.
source $kit_file
foreach {-> kind resistance capacitance} [regexp -all -inline -line \
  -- {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $kit_values] {
  set_wire_rc -$kind -resistance [expr {$resistance + 1e-3}] -capacitance [expr {$capacitance + 1e-3}]
}
estimate_parasitics -global_routing -spef_file [file join $probe_dir wires.spef]
puts "probe: wires"

# List the probes for the fit
set manifest [open [file join $probe_dir probes.txt] w]
puts $manifest "step 1 ohm 1 fF"
puts $manifest "layers $layers"
puts $manifest "vias $vias"
close $manifest
puts "probe: estimates written to $probe_dir"
