# Build, checks and hand-off of the order book engine.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/obe.toml

.PHONY: all bench mutants coverage early ci model signoff power-sources clean

all: place

-include flow/flow.mk
-include flow/views.mk
-include flow/views_trial.mk
-include scripts/checks.mk
-include scripts/bench_targets.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# CONSTRAINTS BEFORE ROUTING
early: $(BUILD)/flow/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/3_place.odb

# CONTINUOUS INTEGRATION
# The functional checks run beside synthesis and placement, which take most of the time, and
# placement takes CI_FLOW_THREADS threads. Both sides always finish, and the target fails if
# either did. The early run judges constraints and placement, not slack, so CI's placement
# leaves the setup repair out.
CI_FLOW_THREADS ?= 8

ci:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci \
	  > $(BUILD)/signoff/ci.log 2>&1 & function_pid=$$!; \
	$(MAKE) place FLOW_THREADS=$(CI_FLOW_THREADS) FLOW_PLACE_ROUNDS=0 || status=1; \
	wait $$function_pid || status=1; \
	cat $(BUILD)/signoff/ci.log; \
	test $$status = 0
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/flow

# FEED POINTS
# The bump plan depends only on the die and the grid, so it is generated from the grid stage.
power-sources: $(BUILD)/flow/2_4_grid.odb scripts/bumps.py
	$(PYTHON) scripts/bumps.py $< signoff/obe.power.toml

# FULL SIGN-OFF (outside CI)
# Every check runs even when one before it fails, and the target fails if any did. A release run
# gives SIGNOFF_RECORD=--record, so that its sign-off run writes its figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff: final views
	@status=0; \
	$(MAKE) clock-layers || status=1; \
	$(MAKE) -k own-checks ODB=$(BUILD)/flow/final.odb || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/final.odb || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full || status=1; \
	exit $$status

# PROTOCOL MODEL (outside CI)
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
