# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# LONG-LIFE SETUP
source [file join [file dirname [info script]] longlife.sdc]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# INGRESS
set_input_delay {*}$core_outside -max 350 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core_outside -max 350 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0 [get_ports op_ready]

# RESULT
set_output_delay {*}$core_outside -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# ENGINE RESET
# core_rst_n enters one retiming flop beside its pin. The budget of 150 ps is kept from the time
# when it ran straight to op_ready and res_valid.
set_input_delay {*}$core_outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 4000 [get_ports {reg_req reg_rst_n reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_rst_n reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# The functional mode holds scan_en low, as the shift mode holds it high, since the block has no
# capture at speed. The flow's sessions free it again for their hold repair, so that the shift paths
# into the scan inputs get their buffers.
set_case_analysis 0 [get_ports scan_en]

# Chains 0 to 7 run on core_clk and chain 8 on reg_clk.
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# CLOCK CROSSINGS
# core_clk and reg_clk are asynchronous. A path between them either ends on a two-flop synchronizer
# or carries data held for the whole handshake. Each gets a latency-free bound of one core cycle and
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Engine to register port, bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous crossing, engine to register port
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
