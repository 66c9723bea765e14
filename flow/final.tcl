source flow/common.tcl

# CORNERS
define_corners slow fast
foreach role {slow fast} {
  foreach lib $kit_libs($role) {
    read_liberty -corner $role $lib
  }
}
suppress_message STA 1212
read_db $flow_build/5_5_eco.odb
set ::clock_tree_built 1

# DATABASE AND VIEWS
global_connect
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL $kit_tap_cell] $flow_build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_build/final.spef
read_spef -corner slow $flow_build/final.spef
read_spef -corner fast $flow_build/final.spef

# CONSTRAINTS
# The SDC measures the mean clock arrival for the port budgets when it is read, so it follows the
# SPEF, which is read again for the SDC's loads.
read_constraints
read_spef -corner slow $flow_build/final.spef
read_spef -corner fast $flow_build/final.spef

# REPORTS
# Setup is read with scan_en low, as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF, so the file is written
# next to the DEF. The macros have no layout, hence the allowance for empty fakeregfile cells.
set lyt $flow_build/final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs --reference-dir $flow_build
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
exec klayout -zz -rd design_name=obe -rd in_def=$flow_build/final.def \
  -rd in_files=[join [list $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]] \
  -rd seal_file= -rd out_file=$flow_build/final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
