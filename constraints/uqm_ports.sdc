# REFERENCE
set outside [at_mean_arrival clk]

# WEST INGRESS
set ingress_inputs [get_ports {in_valid in_data[*] in_sop in_eop in_empty[*] in_tcont[*] in_port_id[*]}]
set_input_delay -max 3.8 {*}$outside $ingress_inputs
set_input_delay -min 0.0 {*}$outside $ingress_inputs
set_output_delay -max 3.8 {*}$outside [get_ports in_ready]
set_output_delay -min 0.0 {*}$outside [get_ports in_ready]

# EAST EGRESS AND DBRU
set east_outputs [get_ports {eg_valid eg_data[*] eg_keep[*] eg_start eg_end dbru_valid dbru_data[*]}]
set_output_delay -max 4.2 {*}$outside $east_outputs
set_output_delay -min 0.0 {*}$outside $east_outputs

# EAST ALLOCATION
set allocation_inputs [get_ports {al_valid al_alloc_id[*] al_size[*] al_dbru}]
set_input_delay -max 3.3 {*}$outside $allocation_inputs
set_input_delay -min 0.0 {*}$outside $allocation_inputs

# SOUTH REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -max 4.5 {*}$outside $register_inputs
set_input_delay -min 0.0 {*}$outside $register_inputs
set_output_delay -max 4.5 {*}$outside $register_outputs
set_output_delay -min 0.0 {*}$outside $register_outputs

# SCAN PORTS
set_input_delay 0.0 -clock clk [get_ports {scan_in[*]}]
set_output_delay 0.0 -clock clk [get_ports {scan_out[*]}]
# The scan ports carry data only while scan_en is high, so outside shift they are cut after being given a delay.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
