ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/formal/transform
BUILD ?= $(ROOT)/build/transform/formal

.PHONY: all equivalence broken clean

all: equivalence broken

equivalence:
	@mkdir -p $(BUILD)
	@failed=0; \
	for b in 1 2; do \
	  if cd $(HERE) && TMPDIR=/tmp sby -f -d $(BUILD)/b$$b transform_equivalence.sby b$$b > $(BUILD)/b$$b.log 2>&1; then \
	    echo "equivalence B=$$b: pass ($$(grep -o 'reached depth [0-9]*\|checking assertions in step [0-9]*' $(BUILD)/b$$b.log | tail -1))"; \
	  else \
	    echo "equivalence B=$$b: FAIL (see $(BUILD)/b$$b.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The reference copy with the product rounding constant changed by one must
# not be proved equal.
$(BUILD)/broken_copy/cbs_butterfly_reference.sv: $(HERE)/reference/cbs_butterfly_reference.sv
	mkdir -p $(BUILD)/broken_copy
	sed "s/32'sd16384;/32'sd16383;/" $< > $@
	! cmp -s $< $@

broken: $(BUILD)/broken_copy/cbs_butterfly_reference.sv
	@if cd $(HERE) && TMPDIR=/tmp sby -f -d $(BUILD)/broken transform_equivalence.sby broken > $(BUILD)/broken.log 2>&1; then \
	  echo "equivalence broken: FAIL, a changed rounding constant was proved equal"; exit 1; \
	elif grep -q "DONE (FAIL" $(BUILD)/broken.log; then \
	  echo "equivalence broken: fails as it must ($$(grep -o 'failed assertion.*' $(BUILD)/broken.log | head -1))"; \
	else \
	  echo "equivalence broken: FAIL, the check did not run to a result (see $(BUILD)/broken.log)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
