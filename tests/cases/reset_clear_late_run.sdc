# Functional constraints with a late clear of CTRL.run

source [file join [file dirname [info script]] .. .. constraints ztu_func.sdc]

# Load the run bit's net
# 2 pF holds the clear of CTRL.run back by several nanoseconds, past the clk_smp edge at which run_sync and the
# drain counter capture it, so the clear timing must refuse this layout.
set_load 2.0 [get_nets u_regfile/cfg_run]
