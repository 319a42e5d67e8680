# Power grid

set input_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal5 straps are centered between two rails, clear of the rails' via stacks to TopMetal1. A strap
# over a rail blocks those stacks, and pdngen then stops with PDN-0179.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 1.89 -spacing 35.8
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
# Keep the rail via stacks two cuts wide, because full-width stacks under every TopMetal1 strap took the
# Metal2 to Metal4 tracks of whole columns and made global routing overflow there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the SRAMs' Metal4 supply pins
# Every macro keeps its supply pins upright, so horizontal Metal5 straps cross all of them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 4.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 18.9 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
pdngen

# Stop on any supply shape or pin that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn 1
