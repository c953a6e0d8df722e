PYTHON ?= python3
NUM_CORES ?= 8
VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

export TMPDIR = /tmp

.PHONY: synth floorplan place check-floorplan clean-flow

# FLOW
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# CHECKS
check-floorplan: place
	openroad -python -no_splash -exit flow/check_floorplan.py \
	  $(RESULTS)/3_place.odb flow/config.mk

clean-flow:
	$(ORFS) clean_all
