tb/uqm_faults.sv
tb/uqm_sram_2p512x16_model.sv
tb/uqm_model.sv
tb/uqm_pins.sv
tb/uqm_bench.sv
tb/uqm_tb.sv
