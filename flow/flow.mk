FLOW_BUILD ?= build/flow
ORFS_WORK ?= $(FLOW_BUILD)/orfs
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/obe/base/1_2_yosys.v
OPENROAD := openroad -no_init -exit

# THREADS
# Results repeat only at a fixed thread count, so the counts are set here for every run. Detailed
# routing and the ECO passes, which route again, take 14 of the 15 cores.
FLOW_THREADS ?= 8
FLOW_ROUTE_THREADS ?= 14

# DON'T USE
# The platform's list bars every scan flop and clock gate. We need both, and DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# STAGES
# Each stage reads the database of the one before and saves its own. A stage reruns only when the
# content of its inputs changes: the .inputs file holds their hashes and is rewritten only then.
FLOW_COMMON := flow/common.tcl flow/kit.tcl flow/settings.tcl flow/longlife.tcl \
               constraints/func.sdc constraints/longlife.sdc

define flow_inputs
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_stage
	FLOW_BUILD=$(FLOW_BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_CORNER_ROLE=slow FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -threads $(1) flow/$(2).tcl > $(FLOW_BUILD)/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/$(basename $(notdir $@)).log; exit 1; }
endef

.PHONY: synth floorplan place flow-clean FORCE
PYTHON_EXE ?= python3
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/2_5_scan.odb
place: $(FLOW_BUILD)/3_place.odb

# SYNTHESIS
$(FLOW_BUILD)/1_synth.inputs: flow/config.mk flow/synth_keep.tcl \
                              $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv) FORCE
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "dont_use $(FLOW_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(FLOW_BUILD)/1_synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	  NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(CURDIR)/$(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@

# FLOORPLAN
$(FLOW_BUILD)/2_1_floorplan.inputs: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.inputs
	$(call flow_stage,4,floorplan)

$(FLOW_BUILD)/2_2_pins.inputs: $(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/2_2_pins.odb: $(FLOW_BUILD)/2_2_pins.inputs
	$(call flow_stage,4,pins)

$(FLOW_BUILD)/2_3_macros.inputs: $(FLOW_BUILD)/2_2_pins.odb flow/macros.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/2_3_macros.inputs
	$(call flow_stage,4,macros)

$(FLOW_BUILD)/2_4_grid.inputs: $(FLOW_BUILD)/2_3_macros.odb flow/grid.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/2_4_grid.odb: $(FLOW_BUILD)/2_4_grid.inputs
	$(call flow_stage,4,grid)

$(FLOW_BUILD)/2_5_scan.inputs: $(FLOW_BUILD)/2_4_grid.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/2_5_scan.odb: $(FLOW_BUILD)/2_5_scan.inputs
	$(call flow_stage,4,scan_swap)

# PLACEMENT
$(FLOW_BUILD)/3_1_global.inputs: $(FLOW_BUILD)/2_5_scan.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/3_1_global.inputs
	$(call flow_stage,$(FLOW_THREADS),global_place)

$(FLOW_BUILD)/3_2_stitch.inputs: $(FLOW_BUILD)/3_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_2_stitch.inputs
	$(call flow_stage,4,scan_stitch)

# The setup repair at placement runs in up to FLOW_PLACE_ROUNDS rounds; 0 leaves it out.
FLOW_PLACE_ROUNDS ?= 4

$(FLOW_BUILD)/3_place.inputs: $(FLOW_BUILD)/3_2_stitch.odb flow/repair.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "setup rounds $(FLOW_PLACE_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.inputs
	FLOW_PLACE_ROUNDS=$(FLOW_PLACE_ROUNDS) $(call flow_stage,$(FLOW_THREADS),repair)

# PICTURE
runs/place.png: $(FLOW_BUILD)/3_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/3_place.def $@

flow-clean:
	rm -rf $(FLOW_BUILD)

# CLOCK TREE
.PHONY: cts route final
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_1_tree.inputs: $(FLOW_BUILD)/3_place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/4_1_tree.odb: $(FLOW_BUILD)/4_1_tree.inputs
	$(call flow_stage,$(FLOW_THREADS),cts)

$(FLOW_BUILD)/4_2_balance.inputs: $(FLOW_BUILD)/4_1_tree.odb flow/clock_balance.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/4_2_balance.odb: $(FLOW_BUILD)/4_2_balance.inputs
	$(call flow_stage,$(FLOW_THREADS),clock_balance)

$(FLOW_BUILD)/4_3_setup.inputs: $(FLOW_BUILD)/4_2_balance.odb flow/cts_setup.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/4_3_setup.odb: $(FLOW_BUILD)/4_3_setup.inputs
	$(call flow_stage,$(FLOW_THREADS),cts_setup)

$(FLOW_BUILD)/4_cts.inputs: $(FLOW_BUILD)/4_3_setup.odb flow/cts_repair.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.inputs
	$(call flow_stage,$(FLOW_THREADS),cts_repair)

# ROUTING
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_1_global_route.inputs: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/useful_skew.tcl \
                                    $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/5_1_global_route.inputs
	$(call flow_stage,$(FLOW_THREADS),global_route)

$(FLOW_BUILD)/5_route.inputs: $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.inputs
	$(call flow_stage,$(FLOW_ROUTE_THREADS),detail_route)

# ECO
# The last repair runs on the routed database with its extracted parasitics.
.PHONY: eco
eco: $(FLOW_BUILD)/5_5_eco.odb

# The second pass repairs on the first one's extracted wires, since the first one's new nets had
# none when it judged them (eco-3 read -32 ps of hold after routing where it had read none). It
# also splits the leaves that the first one's gate copies slowed, so a third pass repairs on its
# wires (trial eco4 read -4.6 ps of hold after such a split).
$(FLOW_BUILD)/%.spef: $(FLOW_BUILD)/%.odb flow/extract.tcl
	FLOW_BUILD=$(FLOW_BUILD) FLOW_CORNER_ROLE=slow FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_STAGE=$* \
	  $(OPENROAD) -threads 8 flow/extract.tcl > $(FLOW_BUILD)/$*_extract.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/$*_extract.log; exit 1; }

$(FLOW_BUILD)/5_3_eco.inputs: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef flow/eco.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.inputs
	FLOW_ECO_FROM=5_route FLOW_ECO_TO=5_3_eco FLOW_ECO_LEAVES=1 $(call flow_stage,$(FLOW_ROUTE_THREADS),eco)

$(FLOW_BUILD)/5_4_eco.inputs: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco.spef flow/eco.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_4_eco.inputs
	FLOW_ECO_FROM=5_3_eco FLOW_ECO_TO=5_4_eco FLOW_ECO_LEAVES=2 $(call flow_stage,$(FLOW_ROUTE_THREADS),eco)

$(FLOW_BUILD)/5_5_eco.inputs: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_4_eco.spef flow/eco.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/5_5_eco.inputs
	FLOW_ECO_FROM=5_4_eco FLOW_ECO_TO=5_5_eco FLOW_ECO_LEAVES=0 $(call flow_stage,$(FLOW_ROUTE_THREADS),eco)

# FINAL DATABASE, DEF AND GDS
final: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/5_5_eco.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(flow_inputs)
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds &: $(FLOW_BUILD)/final.inputs
	PYTHON_EXE=$(PYTHON_EXE) $(call flow_stage,4,final)

runs/route.png: $(FLOW_BUILD)/final.gds flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/final.def $@

# CLOCK LAYERS
.PHONY: clock-layers
clock-layers: $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) scripts/clock_layers.py $<
