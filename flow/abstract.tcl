# Abstract and constraints

set input_stage final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
load_modes

# Write the constraints as used
foreach mode {func shift} {
  write_sdc -mode $mode [file join $::env(ZTU_BUILD) ztu_$mode.sdc]
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers [file join $::env(ZTU_BUILD) ztu.lef]
puts "abstract and constraints written to $::env(ZTU_BUILD)"
