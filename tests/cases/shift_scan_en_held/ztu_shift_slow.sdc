# Shift constraints with scan_en held

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.50 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift mode
# Hold test_mode high so that scan_clk passes the test clock mux and the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, which leaves it untimed.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Every port
set test [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test -max 10.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
