# Transmit buffer ports

# Drive every input from a four-times buffer and load every output with 10 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set register_outside [at_mean_arrival clk_reg]

# Ingress
set inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 3.9 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set_output_delay {*}$core_outside -max 4.4 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Read request
set inputs [get_ports {rd_req_valid rd_req_queue[*] rd_req_bytes[*]}]
set_input_delay {*}$core_outside -max 3.9 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set_output_delay {*}$core_outside -max 4.4 [get_ports rd_req_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rd_req_ready]

# Egress
set outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.4 $outputs
set_output_delay {*}$core_outside -min 0.0 $outputs
set_input_delay {*}$core_outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# Commands and responses
set inputs [get_ports {cmd_valid cmd_op[*] cmd_queue[*] cmd_bytes[*]}]
set_input_delay {*}$core_outside -max 3.9 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set outputs [get_ports {cmd_ready rsp_valid rsp_op[*] rsp_queue[*] rsp_bytes[*] rsp_blocks[*] rsp_error}]
set_output_delay {*}$core_outside -max 4.4 $outputs
set_output_delay {*}$core_outside -min 0.0 $outputs

# Pass-through from and to the distant neighbours
set_input_delay {*}$core_outside -max 5.3 [get_ports {fh_dl_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fh_dl_in[*]}]
set_output_delay {*}$core_outside -max 5.3 [get_ports {fh_dl_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fh_dl_out[*]}]

# Power switch enable
set_output_delay {*}$core_outside -max 4.4 [get_ports pwr_sw_en]
set_output_delay {*}$core_outside -min 0.0 [get_ports pwr_sw_en]

# Register port on clk_reg
set inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 18.0 $inputs
set_input_delay {*}$register_outside -min 0.0 $inputs
set outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 18.0 $outputs
set_output_delay {*}$register_outside -min 0.0 $outputs

# Scan chains, at the shift budgets in shift and at the interface budgets otherwise, where the
# chains' ends are still timed paths. Chain 4 holds the register port's flops.
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5]}]
set_input_delay {*}$core_outside -max $scan_input_delay $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set_input_delay {*}$register_outside -max $scan_input_delay [get_ports {scan_in[4]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[4]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5]}]
set_output_delay {*}$core_outside -max $scan_output_delay $outputs
set_output_delay {*}$core_outside -min 0.0 $outputs
set_output_delay {*}$register_outside -max $scan_output_delay [get_ports {scan_out[4]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[4]}]
