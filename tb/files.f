tb/ztu_model.sv
tb/ztu_tb.sv
