# Activity of a netlist whose flops carry flat names ending in _reg, not the names of obe's netlist.
set_power_activity -pins {u_order_u_result_res_data_68_reg/QN} -activity 0.21 -duty 0.48 -clock core_clk
set_power_activity -pins {u_order_u_queue_tail_q_0_reg/QN} -activity 0.083 -duty 0.5 -clock core_clk
set_power_activity -pins {u_tree_g_level_2_g_flop_u_level_token_17_reg/QN} -activity 0.12 -duty 0.61 -clock core_clk
set_power_activity -pins {u_order_u_issue_u_uop_gate_u_cell/GCLK} -activity 1.89 -duty 0.47 -clock core_clk
set_power_activity -input_ports {op_data[10]} -activity 0.31 -duty 0.45 -clock core_clk
set_power_activity -input_ports {op_valid} -activity 0.0002 -duty 0.99 -clock core_clk
