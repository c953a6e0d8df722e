ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/cross_power
BUILD ?= $(ROOT)/build/cross_power/unit
PYTHON ?= python3

RTL := $(ROOT)/rtl/cbs_pkg.sv \
       $(ROOT)/rtl/cbs_cordic.sv \
       $(ROOT)/rtl/cbs_cross_power_multiply.sv \
       $(ROOT)/rtl/cbs_cross_power.sv

PASSING := random edges reset
SEED ?= 1

.PHONY: all model bench size clean

all: model bench

model:
	$(PYTHON) $(HERE)/test_model.py

$(BUILD)/sim/Vcross_power_tb: $(RTL) $(HERE)/cross_power_tb.sv
	mkdir -p $(BUILD)/sim
	TMPDIR=/tmp verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
	  --top-module cross_power_tb -Mdir $(BUILD)/sim \
	  $(RTL) $(HERE)/cross_power_tb.sv > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/cases/%/control.hex: $(HERE)/gen_vectors.py $(ROOT)/model/cross_power.py
	$(PYTHON) $(HERE)/gen_vectors.py $* $(BUILD)/cases/$* --seed $(SEED)

bench: $(BUILD)/sim/Vcross_power_tb $(foreach case,$(PASSING) broken,$(BUILD)/cases/$(case)/control.hex)
	@failed=0; \
	for case in $(PASSING); do \
	  $(BUILD)/sim/Vcross_power_tb +vectors=$(BUILD)/cases/$$case > $(BUILD)/$$case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BUILD)/$$case.log && ! grep -q "BENCH FAIL\|ERROR" $(BUILD)/$$case.log; then \
	    echo "$$case: pass"; \
	  else \
	    echo "$$case: FAIL (see $(BUILD)/$$case.log)"; failed=1; \
	  fi; \
	done; \
	$(BUILD)/sim/Vcross_power_tb +vectors=$(BUILD)/cases/broken > $(BUILD)/broken.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(BUILD)/broken.log && grep -q "tile bank .*expected" $(BUILD)/broken.log; then \
	  echo "broken: fails as it must"; \
	else \
	  echo "broken: FAIL (a corrupted expectation was not caught)"; failed=1; \
	fi; \
	exit $$failed

size:
	mkdir -p $(BUILD)/size
	cd $(BUILD)/size && for top in cbs_cordic cbs_cross_power_multiply cbs_cross_power; do \
	  TMPDIR=/tmp yosys -q -c $(HERE)/size.tcl -- $$top > /dev/null || exit 1; \
	  echo "$$top: $$(grep -E 'cells$$' size_$$top.txt | tail -1)"; \
	done

clean:
	rm -rf $(BUILD)
