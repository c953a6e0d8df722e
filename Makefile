NUM_CORES ?= 8
VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

export TMPDIR = /tmp

.PHONY: synth floorplan place cts grt route final gds repair repair-check rc-fit layout views signoff signoff-checks check-floorplan check-floorplan-final own-checks clock-check issue-loop pictures routed-pictures clean-flow

# FLOW
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# From the clock tree on, each stage starts from the saved database of the one before
# through ORFS's do- targets, which do not look back at the RTL. Other work edits the RTL
# in the same checkout, and make would otherwise synthesise that again.
cts:
	$(ORFS) do-cts

grt:
	$(ORFS) do-grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-finish

gds:
	$(ORFS) do-gds

# REPAIR
# The last timing and electrical misses are repaired on the routed layout of the base
# variant, in rounds, and the result is the repair variant. Each round times its input on
# the sign-off's own extraction of it, repairs, and routes again only the nets whose pins
# changed or moved. The extraction of the result is timed once more after the last round
# (repair-check). ORFS's run target does not pass the script's exit status on, so its
# output is checked.
REPAIR_ROUNDS ?= 2
REPAIR_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/repair
REPAIR_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/crossbeam_stab/repair
REPAIR_EXTRACTION := $(WORK_HOME)/repair_extraction
ORFS_REPAIR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=repair NUM_CORES=$(NUM_CORES)
EXTRACT_REPAIR = signoff run signoff/crossbeam_stab.toml --only parasitics -j $(SIGNOFF_THREADS) \
  -D results=$(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab -D layout=repair
repair:
	mkdir -p $(REPAIR_RESULTS)
	rm -f $(REPAIR_RESULTS)/5_repair_*.odb $(REPAIR_RESULTS)/6_1_fill.odb $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.odb $(REPAIR_RESULTS)/5_repair_0.odb
	cp $(RESULTS)/6_final.sdc $(REPAIR_RESULTS)/5_repair_0.sdc
	for round in $$(seq $(REPAIR_ROUNDS)); do \
	  input=5_repair_$$((round - 1)); \
	  $(EXTRACT_REPAIR) -D database=$$input --out $(REPAIR_EXTRACTION)/$$input || exit 1; \
	  REPAIR_ROUND=$$round REPAIR_INPUT=$$input REPAIR_PARASITICS=$(REPAIR_EXTRACTION)/$$input/parasitics \
	    $(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=5_repair_$$round; \
	  test -f $(REPAIR_RESULTS)/5_repair_$$round.odb || exit 1; \
	done
	cp $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUNDS).odb $(REPAIR_RESULTS)/6_1_fill.odb
	cp $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUNDS).sdc $(REPAIR_RESULTS)/6_1_fill.sdc
	$(ORFS_REPAIR) do-6_report do-gds
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	test -f $(REPAIR_RESULTS)/6_final.gds
	$(MAKE) repair-check

repair-check:
	$(EXTRACT_REPAIR) -D database=6_final --out $(REPAIR_EXTRACTION)/6_final
	REPAIR_INPUT=6_final REPAIR_PARASITICS=$(REPAIR_EXTRACTION)/6_final/parasitics \
	  $(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/repair_check.tcl RUN_LOG_NAME_STEM=6_repair_check
	test $$(grep -c 'FLW-0974' $(REPAIR_LOGS)/6_repair_check.log) -eq 2

# WIRE RC
# flow/set_rc.tcl is generated: the layer figures fitted to a routed layout's detailed
# lengths and extraction, which the repairs before extraction then use. Run it on a
# routed base layout and name the run, e.g. make rc-fit RC_RUN="route 4c".
RC_RUN ?= $(error name the routed layout's run in RC_RUN)
rc-fit:
	RC_ODB=$(RESULTS)/6_final.odb RC_CSV=$(RESULTS)/6_rc_lengths.csv \
	  openroad -threads 2 -no_splash -exit flow/rc_lengths.tcl
	python3 flow/rc_fit.py $(RESULTS)/6_rc_lengths.csv $(RESULTS)/6_final.spef "$(RC_RUN)" > flow/set_rc.tcl.new
	mv flow/set_rc.tcl.new flow/set_rc.tcl

# Every stage from the RTL to the GDS, in order.
layout:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) final
	$(MAKE) gds
	$(MAKE) repair

# SIGN-OFF
# make signoff builds the layout from the RTL and then runs every check. signoff-checks
# runs the checks alone on the layout in build/: the repair variant, which is the one
# handed off (signoff/crossbeam_stab.toml reads it by default too).
signoff:
	$(MAKE) layout
	$(MAKE) signoff-checks

SIGNOFF_THREADS ?= 8
signoff-checks:
	status=0; \
	signoff run signoff/crossbeam_stab.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) check-floorplan-final VARIANT=repair || status=1; \
	$(MAKE) clock-check CLOCK_STAGE=6_final VARIANT=repair || status=1; \
	$(MAKE) own-checks VARIANT=repair || status=1; \
	exit $$status

# CHECKS
check-floorplan: place
	openroad -python -no_splash -exit flow/check_floorplan.py \
	  $(RESULTS)/3_place.odb flow/config.mk $(BASE_RESULTS)/1_synth.odb

# The project's own netlist and layout checks on the final layout: a shift through every
# scan chain, a four-state simulation after reset of both netlists, and TopMetal2.
# Synthesis and the scan chains belong to the base variant; VARIANT=repair checks the
# repaired layout against them.
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/$(VARIANT)
BASE_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/base
BASE_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/base
own-checks:
	status=0; \
	python3 tests/scan/scan_shift.py $(RESULTS)/6_final.odb $(BASE_REPORTS)/scan_chains.rpt || status=1; \
	python3 tests/fourstate/fourstate.py $(BASE_RESULTS)/1_2_yosys.v || status=1; \
	python3 tests/fourstate/fourstate.py $(RESULTS)/6_final.v || status=1; \
	python3 tests/layout/topmetal2.py $(RESULTS)/6_final.gds || status=1; \
	exit $$status

check-floorplan-final:
	openroad -python -no_splash -exit flow/check_floorplan.py \
	  $(RESULTS)/6_final.odb flow/config.mk $(BASE_RESULTS)/1_synth.odb

# Tree figures of a stage's database at every mode and corner, one session each. The
# routed layout is read with its extracted parasitics.
CLOCK_STAGE ?= 6_final
CLOCK_REPORTS := $(WORK_HOME)/clock/$(VARIANT)
clock-check:
	mkdir -p $(CLOCK_REPORTS)
	status=0; for mode in func shift capture; do for corner in slow typ fast; do \
	  CLOCK_ODB=$(RESULTS)/$(CLOCK_STAGE).odb MODE=$$mode CORNER=$$corner \
	  $(if $(wildcard $(RESULTS)/$(CLOCK_STAGE).spef),CLOCK_SPEF=$(RESULTS)/$(CLOCK_STAGE).spef) \
	  REPORT=$(CLOCK_REPORTS)/$(CLOCK_STAGE)_$${mode}_$$corner.rpt \
	  openroad -threads 2 -no_splash -exit flow/clock_check.tcl > $(CLOCK_REPORTS)/$(CLOCK_STAGE)_$${mode}_$$corner.log 2>&1 || status=1; \
	  tail -1 $(CLOCK_REPORTS)/$(CLOCK_STAGE)_$${mode}_$$corner.log; \
	done; done; exit $$status

issue-loop:
	LOOP_ODB=$(RESULTS)/$(CLOCK_STAGE).odb REPORT=$(CLOCK_REPORTS)/$(CLOCK_STAGE)_issue_loop.rpt \
	  $(if $(wildcard $(RESULTS)/$(CLOCK_STAGE).spef),LOOP_SPEF=$(RESULTS)/$(CLOCK_STAGE).spef) \
	  openroad -threads 2 -no_splash -exit flow/issue_loop.tcl
	cat $(CLOCK_REPORTS)/$(CLOCK_STAGE)_issue_loop.rpt

# Layout and congestion pictures of the placed block, reduced to 64 colours for runs/.
PICTURES := $(WORK_HOME)/pictures/$(VARIANT)
pictures:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PREFIX=$(PICTURES)/placed QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture.tcl
	for picture in $(PICTURES)/placed_*.png; do convert $$picture -colors 64 $$picture; done

# The routed layout, and the global router's overflow after its fifth rip-up pass.
routed-pictures:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_PREFIX=$(PICTURES)/routed QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture_routed.tcl
	convert $(PICTURES)/routed_layout.png -colors 64 $(PICTURES)/routed_layout.png
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb PICTURE=$(PICTURES)/grt_overflow_pass5.png \
	  CONGESTION_REPORT=$(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/$(VARIANT)/congestion-5.rpt \
	  openroad -no_splash -exit flow/congestion_map.tcl

clean-flow:
	$(ORFS) clean_all

# SPLICE REVISION AND HAND-OFF
-include eco/splice.mk
-include flow/splice.mk
-include flow/views.mk
