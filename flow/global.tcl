# Global placement

set input_stage pdn
source [file join [file dirname [info script]] setup.tcl]

# Place the cells a first time
# The placer spreads cells until its routing estimate is at 80% of the derated capacity, which leaves room for
# the clock tree and the repair buffers that come after it. At 100% the hub north of the middle pin channel
# overflowed at global routing.
set place_density 0.62
set routing_target 0.8
global_placement -timing_driven -density $place_density -routability_target_rc_metric $routing_target

write_stage global
