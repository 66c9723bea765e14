# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# LONG-LIFE SETUP
source [file join [file dirname [info script]] longlife.sdc]

# SCAN SHIFT
# The tester holds scan_en high for the whole shift, which selects every flop's scan input.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# CORE DOMAIN PORTS
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set core_inputs [get_ports [list core_rst_n op_valid op_data[*] scan_en {*}$core_scan_in]]
set core_outputs [get_ports [list op_ready res_valid res_data[*] {*}$core_scan_out]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER DOMAIN PORTS
set_input_delay {*}$reg_outside -max 4000 [get_ports {reg_req reg_rst_n reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_rst_n reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*] scan_out[8]}]

# CLOCK CROSSINGS
# The two shift clocks come from separate tester channels and are taken as asynchronous. No chain
# crosses between them, so a path between them ends on a two-flop synchronizer or carries held data.
# Each gets a latency-free bound of one core cycle of the functional mode and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Engine to register port, bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous crossing, engine to register port
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
