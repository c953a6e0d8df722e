NUM_CORES ?= 8
VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

export TMPDIR = /tmp

.PHONY: synth floorplan place cts grt route final gds repair repair-rounds repair-round repair-eco repair-final repair-check repair-check-run rc-fit layout views signoff signoff-checks signoff-base signoff-splice own-checks-both check-floorplan check-floorplan-final own-checks clock-check issue-loop pictures routed-pictures clean-flow

# STAGES
# Each stage runs through flow/stage.py, which keeps its results while the content of its
# inputs (project files, the stage before, tool versions and thread count) is what it
# last ran on. A checkout laid anew over the same build folder therefore goes on from the
# first stage whose inputs changed, whatever the files' dates.
STAMPS := $(WORK_HOME)/stamps
STAGE = python3 flow/stage.py --stamps $(STAMPS) --setting NUM_CORES=$(NUM_CORES) \
  --setting BUTTERFLIES=$(BUTTERFLIES)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/$(VARIANT)
FLOW_COMMON := flow/config.mk constraints flow/lookup.tcl
PLACE_HOOKS := flow/floorplan.tcl flow/macro_place.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl \
  flow/supply_check.tcl flow/m5_notch.tcl flow/make_tracks.tcl flow/bank_bands.tcl \
  flow/global_place_post.tcl flow/scan_stitch.tcl flow/place_report.tcl
CTS_HOOKS := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl flow/clock_leaves.tcl
GRT_HOOKS := flow/grt_pre.tcl flow/set_rc.tcl flow/grt_layers.tcl flow/fastroute.tcl flow/make_tracks.tcl

# FLOW
synth:
	$(STAGE) $(VARIANT)_synth --inputs design.json rtl $(FLOW_COMMON) \
	  --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(RESULTS)/1_2_yosys.v \
	  -- sh -c 'rm -f $(RESULTS)/1_* && $(ORFS) synth'

floorplan: synth
	$(ORFS) do-floorplan

place: synth
	$(STAGE) $(VARIANT)_place --inputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOW_COMMON) $(PLACE_HOOKS) \
	  --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(REPORTS)/scan_chains.rpt \
	  -- $(ORFS) do-floorplan do-place

cts: place
	$(STAGE) $(VARIANT)_cts --inputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW_COMMON) $(CTS_HOOKS) \
	  --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc -- $(ORFS) do-cts

grt: cts
	$(STAGE) $(VARIANT)_grt --inputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_COMMON) $(GRT_HOOKS) \
	  --outputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide -- $(ORFS) do-grt

route: grt
	$(STAGE) $(VARIANT)_route --inputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide \
	  $(FLOW_COMMON) flow/fastroute.tcl --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
	  -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	$(STAGE) $(VARIANT)_final --inputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW_COMMON) \
	  flow/final_pre.tcl flow/set_rc.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
	  $(RESULTS)/6_final.def \
	  -- $(ORFS) do-finish

gds: final
	$(STAGE) $(VARIANT)_gds --inputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(FLOW_COMMON) \
	  --outputs $(RESULTS)/6_final.gds \
	  -- $(ORFS) do-gds

# REPAIR
# The last timing and electrical misses are repaired on a routed layout in rounds: the
# base's, whose result is the repair variant, and the splice revision's after its ECO.
# Each round times its input on the sign-off's own extraction of it, repairs, and routes
# again only the nets whose pins changed or moved. The extraction of the result is timed
# once more after the last round (repair-check). ORFS's run target does not pass the
# script's exit status on, so its output is checked. Three rounds: on route 11's base one
# cross-power endpoint was 0.104 ns short after the second round, whose own estimate
# had read it met.
REPAIR_VARIANT ?= repair
REPAIR_TOML ?= signoff/crossbeam_stab.toml
REPAIR_ROUNDS ?= 3
REPAIR_START ?= $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/base/6_final
REPAIR_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/$(REPAIR_VARIANT)
REPAIR_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crossbeam_stab/$(REPAIR_VARIANT)
REPAIR_EXTRACTION = $(WORK_HOME)/repair_extraction/$(REPAIR_VARIANT)
REPAIR_INPUTS := flow/repair.tcl flow/repair_check.tcl flow/repair_guides.tcl flow/clock_tree.tcl \
  flow/set_rc.tcl flow/m5_notch.tcl flow/fastroute.tcl flow/grt_layers.tcl $(FLOW_COMMON) \
  signoff/crossbeam_stab.limits.toml
# ECO BETWEEN ROUNDS
# In the splice revision a scripted ECO runs on the routed database after round
# ROUND_ECO_ROUND, and one more round follows it on its result: a buffer beside each
# cell of the ECO that drives loads over SPLICE_BUFFER_SPAN um away
# (flow/splice_buffers.tcl). The base has none.
SPLICE_BUFFER_SPAN ?= 200
ROUND_ECO_ROUND ?= 2
ROUND_ECO = $(if $(filter splice,$(REPAIR_VARIANT)),buffers)
ROUND_ECO_SCRIPT = flow/splice_buffers.tcl
ROUND_ECO_SETTING = SPLICE_BUFFER_SPAN=$(SPLICE_BUFFER_SPAN)
ORFS_REPAIR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(REPAIR_VARIANT) NUM_CORES=$(NUM_CORES)
EXTRACT_REPAIR = signoff run $(REPAIR_TOML) --only parasitics -j $(SIGNOFF_THREADS) \
  -D results=$(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab -D layout=$(REPAIR_VARIANT)

repair: gds
	$(MAKE) repair-rounds
	$(MAKE) repair-check

repair-rounds:
	mkdir -p $(REPAIR_RESULTS)
	$(STAGE) $(REPAIR_VARIANT)_round_0 --inputs $(REPAIR_START).odb $(REPAIR_START).sdc \
	  --outputs $(REPAIR_RESULTS)/5_repair_0.odb $(REPAIR_RESULTS)/5_repair_0.sdc \
	  -- sh -c 'cp $(REPAIR_START).odb $(REPAIR_RESULTS)/5_repair_0.odb && cp $(REPAIR_START).sdc $(REPAIR_RESULTS)/5_repair_0.sdc'
	test -z "$(ROUND_ECO)" || [ $(ROUND_ECO_ROUND) -lt $(REPAIR_ROUNDS) ]
	for round in $$(seq $(REPAIR_ROUNDS)); do \
	  input=5_repair_$$((round - 1)); \
	  if [ -n "$(ROUND_ECO)" ] && [ $$((round - 1)) -eq $(ROUND_ECO_ROUND) ]; then \
	    $(STAGE) $(REPAIR_VARIANT)_$(ROUND_ECO) \
	      --inputs $(REPAIR_RESULTS)/$$input.odb $(REPAIR_RESULTS)/$$input.sdc \
	      $(REPAIR_INPUTS) $(ROUND_ECO_SCRIPT) flow/eco_route.tcl --setting "$(ROUND_ECO_SETTING)" \
	      --outputs $(REPAIR_RESULTS)/5_repair_$(ROUND_ECO).odb $(REPAIR_RESULTS)/5_repair_$(ROUND_ECO).sdc \
	      -- $(MAKE) repair-eco ECO_INPUT=$$input || exit 1; \
	    input=5_repair_$(ROUND_ECO); \
	  fi; \
	  $(STAGE) $(REPAIR_VARIANT)_round_$$round --inputs $(REPAIR_RESULTS)/$$input.odb $(REPAIR_RESULTS)/$$input.sdc $(REPAIR_INPUTS) \
	    --outputs $(REPAIR_RESULTS)/5_repair_$$round.odb $(REPAIR_RESULTS)/5_repair_$$round.sdc \
	    -- $(MAKE) repair-round REPAIR_ROUND=$$round ROUND_INPUT=$$input || exit 1; \
	done
	$(STAGE) $(REPAIR_VARIANT)_final --inputs $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUNDS).odb \
	  $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUNDS).sdc $(FLOW_COMMON) flow/final_pre.tcl flow/set_rc.tcl \
	  --outputs $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_final.v \
	  $(REPAIR_RESULTS)/6_final.spef $(REPAIR_RESULTS)/6_final.gds -- $(MAKE) repair-final

ROUND_INPUT ?= 5_repair_$(shell echo $$(($(REPAIR_ROUND) - 1)))
repair-round:
	rm -f $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUND).odb
	$(EXTRACT_REPAIR) -D database=$(ROUND_INPUT) --out $(REPAIR_EXTRACTION)/$(ROUND_INPUT)
	REPAIR_ROUND=$(REPAIR_ROUND) REPAIR_INPUT=$(ROUND_INPUT) \
	  REPAIR_PARASITICS=$(REPAIR_EXTRACTION)/$(ROUND_INPUT)/parasitics \
	  $(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=5_repair_$(REPAIR_ROUND)
	test -f $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUND).odb

repair-eco:
	test -n "$(ECO_INPUT)" -a -n "$(ROUND_ECO)"
	rm -f $(REPAIR_RESULTS)/5_repair_$(ROUND_ECO).odb
	$(EXTRACT_REPAIR) -D database=$(ECO_INPUT) --out $(REPAIR_EXTRACTION)/$(ECO_INPUT)
	ROUND_ECO_OUTPUT=5_repair_$(ROUND_ECO) SPLICE_BUFFER_SPAN=$(SPLICE_BUFFER_SPAN) REPAIR_INPUT=$(ECO_INPUT) \
	  REPAIR_PARASITICS=$(REPAIR_EXTRACTION)/$(ECO_INPUT)/parasitics \
	  $(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/$(ROUND_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_repair_$(ROUND_ECO)
	test -f $(REPAIR_RESULTS)/5_repair_$(ROUND_ECO).odb

repair-final:
	rm -f $(REPAIR_RESULTS)/6_1_fill.odb $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.gds
	cp $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUNDS).odb $(REPAIR_RESULTS)/6_1_fill.odb
	cp $(REPAIR_RESULTS)/5_repair_$(REPAIR_ROUNDS).sdc $(REPAIR_RESULTS)/6_1_fill.sdc
	$(ORFS_REPAIR) do-6_report do-gds
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	test -f $(REPAIR_RESULTS)/6_final.gds

repair-check:
	$(STAGE) $(REPAIR_VARIANT)_check --inputs $(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.sdc $(REPAIR_INPUTS) \
	  --outputs $(REPAIR_LOGS)/6_repair_check.log -- $(MAKE) repair-check-run

repair-check-run:
	rm -f $(REPAIR_LOGS)/6_repair_check.log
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
# make signoff builds both revisions' layouts from the RTL, the base and then the splice
# revision on the base's final layout, and runs every check on both: the signoff command
# on each level and the project's own checks on each final layout. The base's sign-off
# runs while the splice revision is built. signoff-checks runs the checks alone on the
# layouts in build/. SIGNOFF_ARGS passes options such as --record to both signoff runs.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(CURDIR)/build/signoff_logs
signoff:
	$(MAKE) layout
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) signoff-base & base=$$!; \
	$(MAKE) splice && $(MAKE) signoff-splice || status=1; \
	wait $$base || status=1; \
	$(MAKE) own-checks-both || status=1; \
	exit $$status

signoff-checks:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) signoff-base & base=$$!; \
	$(MAKE) signoff-splice || status=1; \
	wait $$base || status=1; \
	$(MAKE) own-checks-both || status=1; \
	exit $$status

signoff-base:
	signoff run signoff/crossbeam_stab.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/crossbeam_stab.log 2>&1; \
	status=$$?; grep -E '^(SIGNOFF|FAIL|OPEN)' $(SIGNOFF_LOGS)/crossbeam_stab.log; exit $$status

signoff-splice:
	signoff run signoff/crossbeam_stab_splice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/crossbeam_stab_splice.log 2>&1; \
	status=$$?; grep -E '^(SIGNOFF|FAIL|OPEN)' $(SIGNOFF_LOGS)/crossbeam_stab_splice.log; exit $$status

own-checks-both:
	status=0; \
	for variant in repair splice; do \
	  $(MAKE) check-floorplan-final VARIANT=$$variant || status=1; \
	  $(MAKE) clock-check CLOCK_STAGE=6_final VARIANT=$$variant || status=1; \
	  $(MAKE) own-checks VARIANT=$$variant || status=1; \
	done; \
	exit $$status

# CHECKS
# The floorplan check's listed misses (README, "Known limits"): the starting utilisation
# of the present RTL is 54.4%, over the 53% target, because the specification's die-area
# limit holds the L at its box while the peak unit's volume rule and the capture's mean
# pass added logic. FLOORPLAN_LISTED= runs the check with no miss listed.
FLOORPLAN_LISTED ?= --listed utilisation
check-floorplan: place
	openroad -python -no_splash -exit flow/check_floorplan.py \
	  $(RESULTS)/3_place.odb flow/config.mk $(BASE_RESULTS)/1_synth.odb $(FLOORPLAN_LISTED)

# The project's own netlist and layout checks on the final layout: a shift through every
# scan chain, a four-state simulation after reset of both netlists, and TopMetal2.
# Synthesis and the scan chains of the repair variant are the base variant's. The splice
# revision has its own synthesis, and its ECO writes the chains with the new registers.
BASE_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/base
BASE_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/base
OWN_SYNTH = $(if $(filter splice,$(VARIANT)),$(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/splice_synth,$(BASE_RESULTS))/1_2_yosys.v
OWN_CHAINS = $(if $(filter splice,$(VARIANT)),$(REPORTS),$(BASE_REPORTS))/scan_chains.rpt
own-checks:
	status=0; \
	python3 tests/scan/scan_shift.py $(RESULTS)/6_final.odb $(OWN_CHAINS) || status=1; \
	python3 tests/fourstate/fourstate.py $(OWN_SYNTH) || status=1; \
	python3 tests/fourstate/fourstate.py $(RESULTS)/6_final.v || status=1; \
	python3 tests/layout/topmetal2.py $(RESULTS)/6_final.gds || status=1; \
	exit $$status

check-floorplan-final:
	openroad -python -no_splash -exit flow/check_floorplan.py \
	  $(RESULTS)/6_final.odb flow/config.mk $(BASE_RESULTS)/1_synth.odb $(FLOORPLAN_LISTED)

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
	mkdir -p $(CLOCK_REPORTS)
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

# The routed layout, and the global router's overflow after its fifth rip-up pass. A
# variant that starts from a routed layout, as the repair variant does, runs no global
# route of the whole block and has no 5_1_grt.odb, so for it the target writes the layout
# picture alone and says that the congestion picture is left out.
routed-pictures:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_PREFIX=$(PICTURES)/routed QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/picture_routed.tcl
	convert $(PICTURES)/routed_layout.png -colors 64 $(PICTURES)/routed_layout.png
	if [ -f $(RESULTS)/5_1_grt.odb ]; then \
	  CONGESTION_ODB=$(RESULTS)/5_1_grt.odb PICTURE=$(PICTURES)/grt_overflow_pass5.png \
	    CONGESTION_REPORT=$(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/$(VARIANT)/congestion-5.rpt \
	    openroad -no_splash -exit flow/congestion_map.tcl; \
	else \
	  echo "routed-pictures: variant $(VARIANT) has no global-route database ($(RESULTS)/5_1_grt.odb), so only routed_layout.png is written; the congestion picture is left out"; \
	fi

clean-flow:
	$(ORFS) clean_all

# SPLICE REVISION AND HAND-OFF
-include eco/splice.mk
-include flow/splice.mk
-include flow/views.mk
