# Finish

set input_stage route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_modes

# Fill the rows
# Only plain fill cells go in, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Connect every supply pin
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check the routes once more
check_antennas

# Write the final layout
# The database and the DEF are written before any extraction, which drops the router's patches.
write_stage final 1
write_verilog [file join $::env(ZTU_BUILD) final.v]
