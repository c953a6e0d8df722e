ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/formal/transform
BUILD ?= $(ROOT)/build/transform/formal
JOBS ?= 2

.PHONY: all equivalence broken clean

all: equivalence broken

$(BUILD)/b%.eqy: $(HERE)/transform_equivalence.eqy.in
	mkdir -p $(BUILD)
	sed -e 's|@ROOT@|$(ROOT)|g' -e 's|@REFERENCE@|$(HERE)/reference|g' -e 's|@BUTTERFLIES@|$*|g' $< > $@

# The reference copy with the product rounding constant changed by one must
# not be proved equal.
$(BUILD)/broken.eqy: $(HERE)/transform_equivalence.eqy.in $(HERE)/reference/cbs_butterfly_reference.sv
	mkdir -p $(BUILD)/broken_reference
	cp $(HERE)/reference/*.sv $(BUILD)/broken_reference/
	sed -i "s/32'sd16384;/32'sd16383;/" $(BUILD)/broken_reference/cbs_butterfly_reference.sv
	sed -e 's|@ROOT@|$(ROOT)|g' -e 's|@REFERENCE@|$(BUILD)/broken_reference|g' -e 's|@BUTTERFLIES@|1|g' $< > $@

equivalence: $(BUILD)/b1.eqy $(BUILD)/b2.eqy
	@failed=0; \
	for b in 1 2; do \
	  if cd $(BUILD) && TMPDIR=/tmp eqy -f -j $(JOBS) -d b$$b b$$b.eqy > b$$b.log 2>&1; then \
	    echo "equivalence B=$$b: pass ($$(grep -c 'Proved equivalence' b$$b.log) partitions)"; \
	  else \
	    echo "equivalence B=$$b: FAIL (see $(BUILD)/b$$b.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

broken: $(BUILD)/broken.eqy
	@if cd $(BUILD) && TMPDIR=/tmp eqy -f -j $(JOBS) -d broken broken.eqy > broken.log 2>&1; then \
	  echo "equivalence broken: FAIL, a changed rounding constant was proved equal"; exit 1; \
	else \
	  echo "equivalence broken: fails as it must ($$(grep -c 'partitions not equivalent' broken.log) partitions differ)"; \
	fi

clean:
	rm -rf $(BUILD)
