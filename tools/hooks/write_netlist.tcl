# Netlist of a layout stage

read_db $::env(ZTU_LAYOUT_DB)
write_verilog $::env(ZTU_LAYOUT_NETLIST)
