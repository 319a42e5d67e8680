# Functional mode without the divided clocks

create_clock -name clk_smp -period 5.555 [get_ports clk_smp]
