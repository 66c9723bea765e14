source flow/common.tcl

open_routing_stage 4_cts

# USEFUL SKEW
# The tree repair's result, with placement parasitics, before any wire is routed: registers that
# capture a miss with room on their own paths take their clock later, and those that launch one
# with room at their data pins earlier (flow/useful_skew.tcl). Hold below a moved clock is
# repaired by the ECO after routing. The new delay buffers are legalized with the rest.
source flow/useful_skew.tcl
estimate_parasitics -placement
useful_skew_rounds 3
detailed_placement

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $flow_build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "GLOBAL ROUTE before repair"
report_worst_slack -min
report_tns -min
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]

# REPAIR ON THE ROUTES
# The repair runs on this route's parasitics and only the nets that it and the legalization change
# are routed again, so that the repaired timing carries to detailed routing. A fresh route of every
# net after the repair gave other routes and lost what the repair gained (-89 ps on a design that
# the repair had taken to +10 ps, run route-9). Inside one incremental route around the repair the
# router stopped with GRT-0228, so the repairs run between the routes, as in the platform's flow.
# Hold was repaired after the tree with a margin and is not repaired here, since hold buffers put
# in at this stage sat in front of long wires into macros.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/5_1_congestion_design.rpt

# The repair is one round of at most 1,000 moves. With routed parasitics a move took over a second
# (610 in rel-2's 18 minutes), and with 1,321 failing endpoints the first round made no progress
# report in 72 minutes (rb15), while the tree stage's rounds on the same design had stopped
# gaining (-33.0 to -32.3 ps).
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_setup_rounds 1 -setup_margin 10 -repair_tns 100 -max_iterations 1000
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/5_1_congestion_timing.rpt

# REPORTS
estimate_parasitics -global_routing
puts "GLOBAL ROUTE after repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_1_global_route
