ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/transform
BUILD ?= $(ROOT)/build/transform/unit
PYTHON ?= python3
SEED ?= 1

RTL := $(ROOT)/rtl/cbs_pkg.sv \
       $(ROOT)/rtl/cbs_twiddle.sv \
       $(ROOT)/rtl/cbs_butterfly.sv \
       $(ROOT)/rtl/cbs_transform_hazard.sv \
       $(ROOT)/rtl/cbs_transform.sv

CASES := random_forward random_inverse small_forward impulse_forward \
         tone_forward tone_inverse round_trip
VERILATOR := TMPDIR=/tmp verilator --binary --timing --assert -j 2 -Wno-fatal

.PHONY: all model bench hazard clean

all: model bench hazard

model:
	$(PYTHON) $(HERE)/test_model.py -v

$(BUILD)/b%/sim/Vtransform_tb: $(RTL) $(HERE)/transform_tb.sv
	mkdir -p $(BUILD)/b$*/sim
	$(VERILATOR) -GBUTTERFLIES=$* --top-module transform_tb -Mdir $(BUILD)/b$*/sim \
	  $(RTL) $(HERE)/transform_tb.sv > $(BUILD)/b$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/b$*/build.log; exit 1)

$(BUILD)/b%/cases/runs.stamp: $(HERE)/make_cases.py $(ROOT)/model/transform.py
	$(PYTHON) $(HERE)/make_cases.py $(BUILD)/b$*/cases --butterflies $* --seed $(SEED)
	touch $@

# Every case must end in BENCH PASS, and the case with one expected word
# changed must end in BENCH FAIL.
bench: $(foreach b,1 2,$(BUILD)/b$(b)/sim/Vtransform_tb $(BUILD)/b$(b)/cases/runs.stamp)
	@failed=0; \
	for b in 1 2; do \
	  for case in $(CASES); do \
	    log=$(BUILD)/b$$b/$$case.log; \
	    $(BUILD)/b$$b/sim/Vtransform_tb +case=$(BUILD)/b$$b/cases/$$case > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	      echo "B=$$b $$case: pass ($$(grep -h 'cycles start to done' $$log | sed 's/.*B=[12], //' | paste -sd ';'))"; \
	    else \
	      echo "B=$$b $$case: FAIL (see $$log)"; failed=1; \
	    fi; \
	  done; \
	  log=$(BUILD)/b$$b/broken.log; \
	  $(BUILD)/b$$b/sim/Vtransform_tb +case=$(BUILD)/b$$b/cases/broken > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log; then \
	    echo "B=$$b broken: fails as it must"; \
	  else \
	    echo "B=$$b broken: FAIL, a changed expected word was not caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BUILD)/hazard/l%/sim/Vhazard_tb: $(ROOT)/rtl/cbs_transform_hazard.sv $(HERE)/hazard_tb.sv
	mkdir -p $(BUILD)/hazard/l$*/sim
	$(VERILATOR) -GLANES=$* --top-module hazard_tb -Mdir $(BUILD)/hazard/l$*/sim \
	  $(ROOT)/rtl/cbs_transform_hazard.sv $(HERE)/hazard_tb.sv > $(BUILD)/hazard/l$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/hazard/l$*/build.log; exit 1)

# The broken run drops one stage from the bench's own reference, so the
# bench must see the check stall where the reference does not.
hazard: $(foreach lanes,2 4,$(BUILD)/hazard/l$(lanes)/sim/Vhazard_tb)
	@failed=0; \
	for lanes in 2 4; do \
	  for seed in 1 2 3; do \
	    log=$(BUILD)/hazard/l$$lanes/seed$$seed.log; \
	    $(BUILD)/hazard/l$$lanes/sim/Vhazard_tb +seed=$$seed > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	      echo "hazard, $$lanes lanes, seed $$seed: pass ($$(grep -h '^stalls' $$log))"; \
	    else \
	      echo "hazard, $$lanes lanes, seed $$seed: FAIL (see $$log)"; failed=1; \
	    fi; \
	  done; \
	  log=$(BUILD)/hazard/l$$lanes/broken.log; \
	  $(BUILD)/hazard/l$$lanes/sim/Vhazard_tb +seed=1 +broken > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log; then \
	    echo "hazard, $$lanes lanes, broken: fails as it must"; \
	  else \
	    echo "hazard, $$lanes lanes, broken: FAIL, a missing compare was not caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
