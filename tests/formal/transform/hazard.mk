ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/formal/transform
BUILD ?= $(ROOT)/build/transform/hazard
REACH := reach_forward reach_inverse

.PHONY: all proof reversed cover reach clean

all: proof reversed cover reach

# sby -j 1 runs the base case and the induction one after the other.
proof:
	@mkdir -p $(BUILD)
	@if cd $(HERE) && TMPDIR=/tmp sby -j 1 -f -d $(BUILD)/proof hazard.sby proof > $(BUILD)/proof.log 2>&1 \
	    && grep -q "DONE (PASS" $(BUILD)/proof.log; then \
	  echo "hazard proof: pass ($$(grep -o 'Elapsed process time.*' $(BUILD)/proof.log))"; \
	else \
	  echo "hazard proof: FAIL, not proved (see $(BUILD)/proof.log)"; exit 1; \
	fi

# The copy runs the stage bit 4 pass backwards, so its first butterfly
# reads point (63, 63) six issue cycles after the last butterfly of the
# stage bit 5 pass wrote it.
$(BUILD)/reversed_copy/cbs_transform.sv: $(ROOT)/rtl/cbs_transform.sv
	mkdir -p $(BUILD)/reversed_copy
	sed -e "s/assign line = index\[INDEX_WIDTH-1 -: 6\];/assign line = index[INDEX_WIDTH-1 -: 6] ^ {6{stage_bit == 3'd4}};/" \
	    -e "s/assign base = first_coordinate(5'(index), stage_bit);/assign base = first_coordinate(5'(index) ^ {5{stage_bit == 3'd4}}, stage_bit);/" \
	    $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 2

reversed: $(BUILD)/reversed_copy/cbs_transform.sv
	@line=$$(grep -n "assert (u_transform.u_hazard.match == '0);" $(HERE)/hazard_check.sv | cut -d: -f1); \
	if cd $(HERE) && HAZARD_COPY=$(BUILD)/reversed_copy TMPDIR=/tmp \
	    sby -j 1 -f -d $(BUILD)/reversed hazard.sby reversed > $(BUILD)/reversed.log 2>&1; then \
	  echo "hazard reversed: FAIL, a schedule that needs the stall passed"; exit 1; \
	elif grep -q "DONE (FAIL" $(BUILD)/reversed.log \
	    && grep "summary: *failed assertion" $(BUILD)/reversed.log | grep -q "hazard_check.sv:$$line\."; then \
	  echo "hazard reversed: fails as it must ($$(grep -o "failed assertion.*hazard_check.sv:$$line\..*" $(BUILD)/reversed.log | head -1))"; \
	else \
	  echo "hazard reversed: FAIL, the match assertion did not fail (see $(BUILD)/reversed.log)"; exit 1; \
	fi

cover:
	@mkdir -p $(BUILD)
	@if cd $(HERE) && TMPDIR=/tmp sby -j 1 -f -d $(BUILD)/cover hazard.sby cover > $(BUILD)/cover.log 2>&1 \
	    && grep -q "DONE (PASS" $(BUILD)/cover.log; then \
	  echo "hazard cover: reached ($$(grep -o 'Reached cover statement in step [0-9]*' $(BUILD)/cover.log | head -1))"; \
	else \
	  echo "hazard cover: FAIL, not reached (see $(BUILD)/cover.log)"; exit 1; \
	fi

# A scripted run must reach its end, and no assertion but the run end
# assertion may fail on the way.
reach:
	@mkdir -p $(BUILD)
	@line=$$(grep -n "assert (!u_transform.run_end);" $(HERE)/hazard_check.sv | cut -d: -f1); \
	failed=0; \
	for task in $(REACH); do \
	  cd $(HERE) && TMPDIR=/tmp sby -j 1 -f -d $(BUILD)/$$task hazard.sby $$task > $(BUILD)/$$task.log 2>&1; \
	  if grep -q "DONE (FAIL" $(BUILD)/$$task.log \
	      && [ "$$(grep -c 'summary: *failed assertion' $(BUILD)/$$task.log)" -eq 1 ] \
	      && grep "summary: *failed assertion" $(BUILD)/$$task.log | grep -q "hazard_check.sv:$$line\."; then \
	    echo "hazard $$task: run end reached ($$(grep -o 'step [0-9]*$$' $(BUILD)/$$task.log | tail -1))"; \
	  else \
	    echo "hazard $$task: FAIL, run end not reached alone (see $(BUILD)/$$task.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
