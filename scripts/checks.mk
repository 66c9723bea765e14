BUILD ?= build
PYTHON ?= python3
ODB ?= build/flow/final.odb
SPEF ?=
CHECKS_OUT := $(BUILD)/checks

.PHONY: own-checks reset-xcheck scan-shift clock-slew derates feedthrough ir-drop ir-drop-assumed own-checks-fail-demo

# OWN CHECKS
# The database is not a prerequisite, so that a check never starts the flow. A missing one fails.
define run_check
	@mkdir -p $(CHECKS_OUT)
	@status=0; $(1) > $(CHECKS_OUT)/$(2).log 2>&1 || status=$$?; cat $(CHECKS_OUT)/$(2).log; exit $$status
endef

own-checks: reset-xcheck scan-shift clock-slew derates feedthrough ir-drop

# Four-state reset of the RTL, so it needs no database.
reset-xcheck:
	$(call run_check,scripts/reset_xcheck.sh . $(CHECKS_OUT)/reset_xcheck,reset_xcheck)

scan-shift:
	$(call run_check,$(PYTHON) scripts/scan_shift.py $(ODB) --out $(CHECKS_OUT)/scan_shift,scan_shift)

clock-slew:
	$(call run_check,tclsh scripts/check_clock_slew.tcl $(ODB) $(SPEF),clock_slew)

derates:
	$(call run_check,$(PYTHON) scripts/check_derates.py $(ODB) --out $(CHECKS_OUT)/derates,derates)

feedthrough:
	$(call run_check,tclsh scripts/check_feedthrough.tcl $(ODB),feedthrough)

# The activity is written for the netlist of ODB on every run, so that it never belongs to another.
IR_ACTIVITY := $(CHECKS_OUT)/workload_activity/activity.tcl

ir-drop:
	$(call run_check,$(PYTHON) scripts/workload_activity.py $(ODB) --out $(dir $(IR_ACTIVITY)),workload_activity)
	$(call run_check,tclsh scripts/check_ir.tcl $(ODB) $(SPEF) -out $(CHECKS_OUT)/ir_drop -activity $(IR_ACTIVITY),ir_drop)

ir-drop-assumed:
	$(call run_check,tclsh scripts/check_ir.tcl $(ODB) $(SPEF) -out $(CHECKS_OUT)/ir_drop_assumed,ir_drop_assumed)

# BAD INPUTS
# Each check must end with status 1, a miss. Status 0 or 2 (could not run) fails the demonstration.
# The workload activity is an input of the IR check, so a wrong one must end with status 2 instead.
DEMO_ODB ?= $(ODB)
# The bad databases keep the signal wires of DEMO_ODB, so they share its SPEF.
DEMO_SPEF ?= $(SPEF)
DEMO_OUT := $(CHECKS_OUT)/fail_demo

define expect_miss
	@status=0; $(1) > $(2) 2>&1 || status=$$?; grep -E '^(FAIL|ERROR|[A-Z ]+(FAILED|PASSED))' $(2) | tail -n 6 || true; \
	if [ $$status -eq 1 ]; then echo "miss as expected, see $(2)"; else echo "exit $$status, expected 1: $(2)"; exit 1; fi
endef

define expect_cannot_run
	@status=0; $(1) > $(2) 2>&1 || status=$$?; grep -E '^(ERROR|[A-Z ]+(FAILED|PASSED))' $(2) | tail -n 6 || true; \
	if [ $$status -eq 2 ]; then echo "could not run, as expected, see $(2)"; else echo "exit $$status, expected 2: $(2)"; exit 1; fi
endef

# The bad grid is judged at the workload's activity, because at the assumed one a sound grid misses
# as well. The vias case keeps the netlist of DEMO_ODB, so it takes that database's activity.
DEMO_ACTIVITY := $(DEMO_OUT)/workload_activity/activity.tcl

define demo_activity
	$(PYTHON) scripts/workload_activity.py $(DEMO_ODB) --out $(dir $(DEMO_ACTIVITY)) \
	  > $(DEMO_OUT)/workload_activity.log 2>&1 || { cat $(DEMO_OUT)/workload_activity.log; exit 1; }
endef

define bad_database
	ODB_IN=$(DEMO_ODB) ODB_OUT=$(DEMO_OUT)/$(1).odb openroad -no_init -exit tests/cases/$(1).tcl \
	  > $(DEMO_OUT)/$(1).make.log 2>&1 || { cat $(DEMO_OUT)/$(1).make.log; exit 1; }
endef

own-checks-fail-demo:
	@mkdir -p $(DEMO_OUT)
	$(call bad_database,scan_swap_si)
	$(call expect_miss,$(PYTHON) scripts/scan_shift.py $(DEMO_OUT)/scan_swap_si.odb --out $(DEMO_OUT)/scan_swap_si,$(DEMO_OUT)/scan_swap_si.log)
	$(call bad_database,scan_gate_enable)
	$(call expect_miss,$(PYTHON) scripts/scan_shift.py $(DEMO_OUT)/scan_gate_enable.odb --out $(DEMO_OUT)/scan_gate_enable,$(DEMO_OUT)/scan_gate_enable.log)
	$(call bad_database,clock_slew_weak_buffer)
	$(call expect_miss,tclsh scripts/check_clock_slew.tcl $(DEMO_OUT)/clock_slew_weak_buffer.odb,$(DEMO_OUT)/clock_slew_weak_buffer.log)
	$(call bad_database,clock_slew_driver_output)
	$(call expect_miss,tclsh scripts/check_clock_slew.tcl $(DEMO_OUT)/clock_slew_driver_output.odb,$(DEMO_OUT)/clock_slew_driver_output.log)
	$(call expect_miss,$(PYTHON) scripts/check_derates.py $(DEMO_ODB) --config tests/cases/derates_weak.toml --out $(DEMO_OUT)/derates_weak,$(DEMO_OUT)/derates_weak.log)
	$(call bad_database,feedthrough_port)
	$(call expect_miss,tclsh scripts/check_feedthrough.tcl $(DEMO_OUT)/feedthrough_port.odb,$(DEMO_OUT)/feedthrough_port.log)
	$(call bad_database,ir_vdd_m9_vias)
	$(call demo_activity)
	$(call expect_miss,tclsh scripts/check_ir.tcl $(DEMO_OUT)/ir_vdd_m9_vias.odb $(DEMO_SPEF) -out $(DEMO_OUT)/ir_vdd_m9_vias -activity $(DEMO_ACTIVITY),$(DEMO_OUT)/ir_vdd_m9_vias.log)
	$(call bad_database,ir_flops_renamed)
	$(call expect_cannot_run,$(PYTHON) scripts/workload_activity.py $(DEMO_OUT)/ir_flops_renamed.odb --out $(DEMO_OUT)/ir_flops_renamed,$(DEMO_OUT)/ir_flops_renamed.log)
	$(call expect_cannot_run,tclsh scripts/check_ir.tcl $(DEMO_ODB) $(DEMO_SPEF) -out $(DEMO_OUT)/ir_activity_other_names -activity tests/cases/ir_activity_other_names.tcl,$(DEMO_OUT)/ir_activity_other_names.log)
