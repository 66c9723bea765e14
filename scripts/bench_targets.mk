BUILD ?= build
PYTHON ?= python3

.PHONY: bench-targets

# REBUILD TARGETS
# The model's streams of section Occupancy and the latency of refused adds offered alone, each as a
# run of its own, then the listed runs. The refused adds miss the interface's 19 cycles on this RTL.
BENCH_TARGETS_DIR := $(BUILD)/bench_targets
BENCH_TARGETS_TESTS := ascending descending fill drift failing_burst shrink choice refused_latency
BENCH_TARGETS_SECONDS ?= 300
BENCH_TARGETS_MODELS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v tests/cases/scan_shift_icg.v

# The recipe ends with status 1 for a run that failed, and 2 for a build that failed or a run that
# crashed or timed out. Make itself exits 2 on either and names the status in its Error line.
bench-targets:
	@mkdir -p $(BENCH_TARGETS_DIR)
	@sources=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2; \
	verilator --binary --timing -j 4 --top-module obe_tb -o bench --Mdir $(BENCH_TARGETS_DIR) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  $(BENCH_TARGETS_MODELS) $$sources tb/obe_tb.sv > $(BENCH_TARGETS_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_TARGETS_DIR)/build.log; echo "bench-targets: build failed"; exit 2; }
	@{ for test in $(BENCH_TARGETS_TESTS); do echo "+test=$$test"; done; \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	} > $(BENCH_TARGETS_DIR)/runs.txt || exit 2
	@status=0; \
	passed=0; \
	total=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_TARGETS_DIR)/run.$$name.log; \
	  code=0; \
	  timeout $(BENCH_TARGETS_SECONDS) $(BENCH_TARGETS_DIR)/bench +verilator+seed+1 $$arguments +period_ns=1.0 \
	    < /dev/null > $$log 2>&1 || code=$$?; \
	  figures=$$(sed -n 's/^FIGURE \([^ ]*\) \(.*\)$$/\1=\2/p' $$log | tr '\n' ' '); \
	  reason=$$(sed -n '/^BENCH FAIL /{s///;p;q}' $$log); \
	  if [ $$code -eq 124 ]; then verdict=TIMEOUT; reason="no verdict after $(BENCH_TARGETS_SECONDS) s"; run_status=2; \
	  elif [ -n "$$reason" ] || grep -q '^%Error.*Assertion failed' $$log; then verdict=FAIL; run_status=1; \
	  elif [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log; then verdict=PASS; run_status=0; \
	  else verdict="CRASH exit $$code"; run_status=2; fi; \
	  [ -n "$$reason" ] || reason=$$(grep -m 1 '^%Error' $$log || true); \
	  [ $${#reason} -le 200 ] || reason="$${reason:0:80} ... $${reason: -120}"; \
	  printf '%-7s %-34s %s%s\n' "$$verdict" "$$arguments" "$$figures" "$${reason:+| $$reason}"; \
	  [ $$run_status -ne 0 ] || passed=$$((passed + 1)); \
	  total=$$((total + 1)); \
	  [ $$run_status -le $$status ] || status=$$run_status; \
	done < $(BENCH_TARGETS_DIR)/runs.txt; \
	echo "bench-targets: $$passed of $$total runs passed, status $$status, logs in $(BENCH_TARGETS_DIR)"; \
	exit $$status
