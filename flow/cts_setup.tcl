source flow/common.tcl
read_libraries
read_db $flow_build/4_2_balance.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layers $longlife_clock_trunk_layers

# LEGALIZATION
global_connect
detailed_placement
estimate_parasitics -placement

# SETUP
# Setup is repaired with the slow corner alone. With the fast corner loaded too the repair made the
# same moves 1.6 times slower (run cts-rb11), and hold is repaired in the next stage.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_setup_rounds 4 -setup_margin 30 -repair_tns 100
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]

save_stage 4_3_setup
