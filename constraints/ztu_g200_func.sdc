# Winneba-ZTU functional mode, 200 MHz grade

# Sample clock
set smp_period 5.0
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 0.15 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Segment clock
create_generated_clock -name clk_seg -edges {1 2 5} -source [get_ports clk_smp] -master_clock clk_smp \
    [get_pins u_clock_gen/u_gate_seg/u_cell/GCLK]
set_clock_uncertainty -setup 0.30 [get_clocks clk_seg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_seg]

# Host clock
create_generated_clock -name clk_q -edges {1 2 9} -source [get_ports clk_smp] -master_clock clk_smp \
    [get_pins u_clock_gen/u_gate_q/u_cell/GCLK]
set_clock_uncertainty -setup 0.60 [get_clocks clk_q]
set_clock_uncertainty -hold 0.05 [get_clocks clk_q]

# Functional mode
# Hold test_mode low so that clk_smp passes the test clock mux and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that the scan flops capture functional data and the gates' test enables stay off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Samples
set smp [at_mean_arrival clk_smp]
set_input_delay {*}$smp -max 2.0 [get_ports smp_data*]
set_input_delay {*}$smp -min 0.0 [get_ports smp_data*]

# Divider phase
set_output_delay {*}$smp -max 2.0 [get_ports {seg_phase* reg_phase*}]
set_output_delay {*}$smp -min 0.0 [get_ports {seg_phase* reg_phase*}]

# Segment stream
set seg [at_mean_arrival clk_seg]
set_input_delay {*}$seg -max 5.0 [get_ports seg_ready]
set_input_delay {*}$seg -min 0.0 [get_ports seg_ready]
set_output_delay {*}$seg -max 5.0 [get_ports {seg_valid seg_data* seg_num*}]
set_output_delay {*}$seg -min 0.0 [get_ports {seg_valid seg_data* seg_num*}]

# Trigger qualifier
set_output_delay {*}$seg -max 5.0 [get_ports {trig_valid trig_seg*}]
set_output_delay {*}$seg -min 0.0 [get_ports {trig_valid trig_seg*}]

# Register port
set host [at_mean_arrival clk_q]
set_input_delay {*}$host -max 12.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$host -max 12.0 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$host -min 0.0 [get_ports {reg_ack reg_err reg_rdata*}]

# Timestamp records
set_input_delay {*}$host -max 10.0 [get_ports ts_ready]
set_input_delay {*}$host -min 0.0 [get_ports ts_ready]
set_output_delay {*}$host -max 10.0 [get_ports {ts_valid ts_data*}]
set_output_delay {*}$host -min 0.0 [get_ports {ts_valid ts_data*}]

# History readback
set_input_delay {*}$host -max 10.0 [get_ports {rb_req_valid rb_req_chan* rb_req_addr* rb_ready}]
set_input_delay {*}$host -min 0.0 [get_ports {rb_req_valid rb_req_chan* rb_req_addr* rb_ready}]
set_output_delay {*}$host -max 10.0 [get_ports {rb_req_ready rb_valid rb_data*}]
set_output_delay {*}$host -min 0.0 [get_ports {rb_req_ready rb_valid rb_data*}]

# Resets
set resets [get_ports {rst_n rst_smp_n rst_seg_n rst_q_n}]
set_input_delay 0.0 -clock clk_smp $resets
# Bound each reset pin to one sample period at its synchronizer, because the pins are asynchronous to
# every clock and each domain leaves reset through a two-flop synchronizer on the free branch.
set_max_delay $smp_period -ignore_clock_latency -from $resets
# Drop hold and removal on the reset pins for the same reason.
set_false_path -hold -from $resets

# Test pins
set_input_delay 0.0 -clock clk_smp [get_ports scan_in*]
set_output_delay 0.0 -clock clk_smp [get_ports scan_out*]
# Bound the scan inputs loosely to one sample period instead of a port budget, and drop their hold checks,
# because scan_en holds every scan mux on its functional input in this mode. Shift mode times them.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# Leave the scan outputs untimed in this mode, because they show only the last flop of each chain and no
# functional path reads them. Shift mode times them against scan_clk.
set_false_path -to [get_ports scan_out*]
