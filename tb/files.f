tb/uqm_model.sv
tb/uqm_pins.sv
tb/uqm_bench.sv
tb/uqm_tb.sv
