ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/capture
BUILD ?= $(ROOT)/build/capture/unit
PYTHON ?= python3
SEED ?= 1

RTL := $(ROOT)/rtl/cbs_pkg.sv \
       $(ROOT)/rtl/cbs_capture_window_table.sv \
       $(ROOT)/rtl/cbs_capture_multiplier.sv \
       $(ROOT)/rtl/cbs_capture_region.sv \
       $(ROOT)/rtl/cbs_capture.sv

CASES := random random_wide random_stops narrow shapes stops reset full_scale
SIM := $(BUILD)/sim/Vcapture_tb

.PHONY: all model lint bench broken checks clean

all: model lint bench broken checks

model:
	$(PYTHON) $(HERE)/test_model.py

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module cbs_capture $(RTL)

$(SIM): $(RTL) $(HERE)/capture_tb.sv
	mkdir -p $(BUILD)/sim
	TMPDIR=/tmp verilator --binary --timing --assert -O3 -j 2 -Wno-fatal --timescale 1ns/1ps \
	  --top-module capture_tb -Mdir $(BUILD)/sim $(RTL) $(HERE)/capture_tb.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -n 30 $(BUILD)/build.log; exit 1)

$(BUILD)/cases/%/script.txt: $(HERE)/make_cases.py $(ROOT)/model/capture.py
	$(PYTHON) $(HERE)/make_cases.py $* $(BUILD)/cases/$* --seed $(SEED) > $(BUILD)/cases_$*.log

# The last BENCH line of every run must be BENCH PASS, with no error printed.
bench: $(SIM) $(foreach case,$(CASES),$(BUILD)/cases/$(case)/script.txt)
	@status=0; \
	for case in $(CASES); do \
	  log=$(BUILD)/$$case.log; \
	  timeout 600 $(SIM) +case=$(BUILD)/cases/$$case > $$log 2>&1; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH ERROR\|%Error" $$log; then \
	    echo "PASS $$case: $$(grep -c 'matches the model' $$log) tiles, $$(grep '^done' $$log | sort | uniq -c | tr -s ' ' | paste -sd ';')"; \
	  else \
	    echo "FAIL $$case (see $$log)"; tail -n 8 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# One wrong word in the expected tile must make the bench fail.
broken: $(SIM) $(BUILD)/cases/random/script.txt
	@log=$(BUILD)/broken.log; \
	timeout 600 $(SIM) +case=$(BUILD)/cases/random +break > $$log 2>&1; \
	if grep -q "^BENCH FAIL" $$log && grep -q "point (0, 0)" $$log && ! grep -q "^BENCH PASS" $$log; then \
	  echo "PASS broken: $$(grep -m 1 'point (0, 0)' $$log | sed 's/^BENCH ERROR //')"; \
	else \
	  echo "FAIL broken: the wrong expectation was not caught"; tail -n 8 $$log; exit 1; \
	fi

# The bank model's request checks must fire on a copy of the design that
# breaks them: without dropped runs a read meets a write of the same word, and
# without the short-line stop a word is written twice within one run latency.
checks: $(BUILD)/cases/stops/script.txt
	@status=0; \
	for variant in "no_drop|assign drop = stop \&\& .*;|assign drop = 1'b0;|reads and writes address" \
	               "no_short_line|assign stop = !settled \&\& (stop_request .*;|assign stop = !settled \&\& stop_request;|written again after"; do \
	  name=$${variant%%|*}; rest=$${variant#*|}; pattern=$${rest%%|*}; rest=$${rest#*|}; \
	  replacement=$${rest%%|*}; expected=$${rest#*|}; dir=$(BUILD)/checks/$$name; \
	  mkdir -p $$dir/rtl; cp $(RTL) $$dir/rtl/; \
	  sed -i "s/$$pattern/$$replacement/" $$dir/rtl/cbs_capture_region.sv; \
	  if cmp -s $$dir/rtl/cbs_capture_region.sv $(ROOT)/rtl/cbs_capture_region.sv; then \
	    echo "FAIL $$name: the change did not apply"; status=1; continue; \
	  fi; \
	  TMPDIR=/tmp verilator --binary --timing --assert -O3 -j 2 -Wno-fatal --timescale 1ns/1ps \
	    --top-module capture_tb -Mdir $$dir/sim $(foreach file,$(notdir $(RTL)),$$dir/rtl/$(file)) \
	    $(HERE)/capture_tb.sv > $$dir/build.log 2>&1 || { echo "FAIL $$name: build"; status=1; continue; }; \
	  timeout 600 $$dir/sim/Vcapture_tb +case=$(BUILD)/cases/stops > $$dir/run.log 2>&1; \
	  if grep -q "$$expected" $$dir/run.log && grep -q "^BENCH FAIL" $$dir/run.log; then \
	    echo "PASS $$name: $$(grep -m 1 "$$expected" $$dir/run.log | sed 's/^BENCH ERROR //')"; \
	  else \
	    echo "FAIL $$name: no '$$expected' error"; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
