export PLATFORM = asap7
export DESIGN_NAME = obe

OBE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# SOURCES
ifneq ($(wildcard $(OBE_HOME)/design.json),)
  export VERILOG_FILES := $(addprefix $(OBE_HOME)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(OBE_HOME)/design.json))
else
  export VERILOG_FILES := $(OBE_HOME)/rtl/obe_pkg.sv $(filter-out $(OBE_HOME)/rtl/obe_pkg.sv,$(sort $(wildcard $(OBE_HOME)/rtl/*_pkg.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard $(OBE_HOME)/rtl/*.sv)))
endif
export SDC_FILE = $(OBE_HOME)/constraints/func.sdc
export FLOW_CORNER_ROLE = slow

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The shipped fakeregfile models have other ports than the views, so only the views are read.
export SYNTH_BLACKBOXES = fakeregfile_64x64 fakeregfile_128x64
export GDS_ALLOW_EMPTY = fakeregfile.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock full and half adder cells are slow at 0.63 V, so adders are left to the Kogge-Stone
# map and ABC, and the generic ABC pass is skipped to leave ABC the whole structure.
export ADDER_MAP_FILE =
# State machines keep their RTL encoding and names. Recoded to one-hot, a state register without a
# reset had no partner in the sign-off comparison of the netlist with the RTL.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
# The level-8 unit is kept as a module. Flat, ABC mapped its read-modify-write through the whole
# block's logic, and the loop from a bank's read data to the banks' write data missed setup by
# 44.35 ps after placement (rel-13). With every level unit kept, that loop met setup at every stage
# to the global route (trial keep-4), but sign-off's comparison with the RTL then found 127
# registers without a partner or with another next state (5,567 with levels 6 to 8 kept, trial
# keep-678), because flat synthesis merges and removes registers across the other units. With
# level 8 alone kept it passes as the flat netlist does (trial keep-8). With -hieropt, constants and
# unread ports still cross the boundary.
export SYNTH_OPT_HIER = 1
export SYNTH_CANONICALIZE_TCL = $(OBE_HOME)/flow/synth_keep.tcl
