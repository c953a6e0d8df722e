ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/warp
PYTHON ?= python3
CASES := workload narrow odd fractions gaps reset back_to_back frame_cut
RTL := $(ROOT)/rtl/cbs_pkg.sv $(ROOT)/rtl/cbs_warp_filter.sv $(ROOT)/rtl/cbs_warp.sv
BENCH := line_bank_model.sv warp_tb.sv
SIM := $(BUILD)/obj/Vwarp_tb

.PHONY: all model lint cases sim runs broken clean

all: model lint runs broken

model:
	$(PYTHON) check_model.py

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module cbs_warp $(RTL)

$(BUILD)/%.cfg: make_cases.py $(ROOT)/model/warp.py
	mkdir -p $(BUILD)
	$(PYTHON) make_cases.py $(BUILD) $*

cases: $(foreach case,$(CASES),$(BUILD)/$(case).cfg)

$(SIM): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 2 --top-module warp_tb \
	  --Mdir $(BUILD)/obj $(RTL) $(BENCH) >$(BUILD)/build.log 2>&1 || (tail -n 30 $(BUILD)/build.log; exit 1)

sim: $(SIM)

# The last BENCH line of every run must be BENCH PASS. The valid-gap runs reuse their cases with
# random gaps in tvalid.
runs: $(SIM) cases
	@status=0; \
	for run in "workload" "narrow" "odd" "fractions" "gaps +gaps=40 +seed=3" "narrow +gaps=25 +seed=9" "reset" "back_to_back" "back_to_back +gaps=30 +seed=5" "frame_cut" "frame_cut +gaps=30 +seed=5"; do \
	  set -- $$run; name=$$1; shift; \
	  log=$(BUILD)/run_$$(echo "$$run" | tr ' +=' '_').log; \
	  (cd $(ROOT) && timeout 120 $(SIM) +case=$$name $$@) >$$log 2>&1; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "PASS $$run: $$(grep '^case' $$log)"; grep '^throughput\|^FIGURE' $$log || true; \
	  else \
	    echo "FAIL $$run"; tail -n 12 $$log; status=1; \
	  fi; \
	done; exit $$status

# A changed expectation must make the bench fail.
broken: $(SIM) $(BUILD)/narrow.cfg
	@log=$(BUILD)/run_broken.log; \
	(cd $(ROOT) && timeout 120 $(SIM) +case=narrow +break) >$$log 2>&1; \
	if grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log; then \
	  echo "PASS broken expectation seen: $$(grep '^output' $$log | head -n 1)"; \
	else \
	  echo "FAIL broken expectation was not seen"; tail -n 12 $$log; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
