NUM_CORES ?= 8
VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

export TMPDIR = /tmp

.PHONY: synth floorplan place check-floorplan pictures clean-flow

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

# Layout and congestion pictures of the placed block, reduced to 64 colours for runs/.
PICTURES := $(WORK_HOME)/pictures/$(VARIANT)
pictures:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PREFIX=$(PICTURES)/placed QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture.tcl
	for picture in $(PICTURES)/placed_*.png; do convert $$picture -colors 64 $$picture; done

clean-flow:
	$(ORFS) clean_all
