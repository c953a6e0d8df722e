# SPLICE LAYOUT
# The splice revision is a functional ECO on the base's final routed database. Its RTL is
# synthesised with the flow's own settings in a variant of its own (splice_synth), and
# flow/splice.tcl copies the changed registers' cones from that netlist into the database.
# Floorplan, macros, grid and clock tree are not touched.
SPLICE_DESIGN ?= build/splice/design.json
SPLICE_START_ODB ?= $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/repair/6_final.odb
SPLICE_START_SDC ?= $(dir $(SPLICE_START_ODB))6_final.sdc
SPLICE_BASE_NETLIST ?= $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/base/1_2_yosys.v
SPLICE_CHAINS ?= $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/base/scan_chains.rpt
SPLICE_CORES ?= $(NUM_CORES)

SPLICE_SYNTH_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/splice_synth
SPLICE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/splice
SPLICE_VERILOG = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(SPLICE_DESIGN))
ORFS_SPLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(SPLICE_CORES)

# Three rounds, with the long-net stage (flow/splice_buffers.tcl) after the second: on
# route 10's base the ECO left setup at -0.957 ns (9 endpoints), and plain rounds took it
# to -0.381, -0.088 and -0.084 ns. The last miss is the ECO's own gate splice_126, placed
# by its inputs 430 um from the product register that it feeds, whose routed wire each
# round's estimate read short.
SPLICE_REPAIR_ROUNDS ?= 3
SPLICE_INPUTS := flow/splice.tcl flow/splice_cones.py flow/repair_guides.tcl flow/clock_tree.tcl \
  flow/m5_notch.tcl flow/fastroute.tcl flow/grt_layers.tcl $(FLOW_COMMON)
SPLICE_ROUNDS = REPAIR_VARIANT=splice REPAIR_TOML=signoff/crossbeam_stab_splice.toml \
  REPAIR_ROUNDS=$(SPLICE_REPAIR_ROUNDS) REPAIR_START=$(SPLICE_RESULTS)/5_splice

.PHONY: splice splice-synth splice-synth-run splice-layout splice-layout-run splice-repair frozen-except

# The ECO adds no timing repair of its own. The post-route repair's rounds follow it on
# the splice variant, timed on the sign-off's extraction of the splice layout.
splice: splice-sources
	$(MAKE) splice-synth
	$(MAKE) splice-layout
	$(MAKE) splice-repair

splice-synth:
	test -f $(SPLICE_DESIGN)
	$(STAGE) splice_synth --inputs $(SPLICE_DESIGN) $(SPLICE)/rtl $(FLOW_COMMON) \
	  --outputs $(SPLICE_SYNTH_RESULTS)/1_2_yosys.v $(SPLICE_SYNTH_RESULTS)/1_synth.odb \
	  -- $(MAKE) splice-synth-run

splice-synth-run:
	rm -f $(SPLICE_SYNTH_RESULTS)/1_*
	$(ORFS_SPLICE) FLOW_VARIANT=splice_synth VERILOG_FILES="$(SPLICE_VERILOG)" synth
	test -f $(SPLICE_SYNTH_RESULTS)/1_2_yosys.v

splice-layout:
	$(STAGE) splice_eco --inputs $(SPLICE_START_ODB) $(SPLICE_START_SDC) $(SPLICE_SYNTH_RESULTS)/1_2_yosys.v \
	  $(SPLICE_BASE_NETLIST) $(SPLICE_CHAINS) $(SPLICE_INPUTS) \
	  --outputs $(SPLICE_RESULTS)/5_splice.odb $(SPLICE_RESULTS)/5_splice.sdc \
	  -- $(MAKE) splice-layout-run

# ORFS's run target does not pass the script's exit status on, so the output is checked.
splice-layout-run:
	mkdir -p $(SPLICE_RESULTS)
	rm -f $(SPLICE_RESULTS)/5_splice.odb $(SPLICE_RESULTS)/5_splice.sdc
	cp $(SPLICE_START_ODB) $(SPLICE_RESULTS)/5_splice_start.odb
	cp $(SPLICE_START_SDC) $(SPLICE_RESULTS)/5_splice_start.sdc
	SPLICE_NETLIST=$(SPLICE_SYNTH_RESULTS)/1_2_yosys.v SPLICE_BASE_NETLIST=$(abspath $(SPLICE_BASE_NETLIST)) \
	  SPLICE_CHAINS=$(abspath $(SPLICE_CHAINS)) \
	  $(ORFS_SPLICE) FLOW_VARIANT=splice run RUN_SCRIPT=$(CURDIR)/flow/splice.tcl RUN_LOG_NAME_STEM=5_splice
	test -f $(SPLICE_RESULTS)/5_splice.odb

splice-repair:
	$(MAKE) repair-rounds $(SPLICE_ROUNDS)
	$(MAKE) repair-check $(SPLICE_ROUNDS)

# The splice configuration's frozen exceptions name the registers that the ECO added and
# the base cells that the ECO or a later stage removed or moved, which follow the base's
# netlist. After make splice on a new base layout this writes them into
# signoff/crossbeam_stab_splice.toml from the change reports of the ECO and of each
# later stage in the order they ran, to be committed with the layout's record.
SPLICE_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/splice
SPLICE_STAGE_REPORTS = $(foreach round,$(shell seq $(SPLICE_REPAIR_ROUNDS)),$(SPLICE_REPORTS)/5_repair_$(round)_changes.rpt \
  $(if $(filter $(round),$(ROUND_ECO_ROUND)),$(SPLICE_REPORTS)/5_repair_buffers_changes.rpt))
frozen-except:
	python3 flow/frozen_except.py $(SPLICE_REPORTS)/splice_changes.rpt $(SPLICE_STAGE_REPORTS)

