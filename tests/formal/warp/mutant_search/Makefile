ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../../..)
HERE := $(ROOT)/tests/formal/warp/mutant_search
BUILD ?= $(ROOT)/build/warp/mutant_search

export WARP_MUTANT := $(BUILD)/cbs_warp_mutant.sv
export TMPDIR = /tmp

PASSING := ports requests reach
FAILING := short_line short_line_full requests_short
UNREACHED := reach_shallow

.PHONY: all $(PASSING) $(FAILING) $(UNREACHED) clean

all: $(PASSING) $(FAILING) $(UNREACHED)

$(WARP_MUTANT): $(HERE)/make_mutant.py $(ROOT)/rtl/cbs_warp.sv
	python3 $(HERE)/make_mutant.py $(ROOT)/rtl/cbs_warp.sv $@
	! cmp -s $(ROOT)/rtl/cbs_warp.sv $@

# Every task runs one single-threaded engine, so make -j 3 runs three at most.
define run_task
	@cd $(HERE) && sby -f -d $(BUILD)/$@ mutant_search.sby $@ >$(BUILD)/$@.log 2>&1; true
endef

$(PASSING): $(WARP_MUTANT)
	$(run_task)
	@if grep -q "DONE (PASS" $(BUILD)/$@.log; then \
	  echo "$@: pass ($$(grep -m 1 -o 'Elapsed clock time.*' $(BUILD)/$@.log))"; \
	else \
	  echo "$@: FAIL (see $(BUILD)/$@.log)"; grep "summary:" $(BUILD)/$@.log | tail -n 5; exit 1; \
	fi

# A short strip line must change a port or a read request. A failure of any
# other assertion, or an error, is a wrong outcome.
short_line short_line_full: EXPECTED := (tready|tvalid|tdata|tlast|tuser)_equal
requests_short: EXPECTED := (reads|read_address|read_word)_equal

$(FAILING): $(WARP_MUTANT)
	$(run_task)
	@if grep -q "DONE (FAIL" $(BUILD)/$@.log && grep -Eq "failed assertion .*$(EXPECTED)" $(BUILD)/$@.log; then \
	  echo "$@: fails as it must ($$(grep -Eo -m 1 'failed assertion .*$(EXPECTED).* step [0-9]+' $(BUILD)/$@.log))"; \
	else \
	  echo "$@: did not fail on a port or read request (see $(BUILD)/$@.log)"; grep "summary:" $(BUILD)/$@.log | tail -n 5; exit 1; \
	fi

$(UNREACHED): $(WARP_MUTANT)
	$(run_task)
	@if grep -q "DONE (FAIL" $(BUILD)/$@.log && grep -q "unreached cover statements" $(BUILD)/$@.log \
	    && grep -A 20 "unreached cover statements" $(BUILD)/$@.log | grep -q "output_line"; then \
	  echo "$@: fails as it must (output_line unreached)"; \
	else \
	  echo "$@: did not leave output_line unreached (see $(BUILD)/$@.log)"; grep "summary:" $(BUILD)/$@.log | tail -n 5; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
