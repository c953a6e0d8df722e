# SPLICE LAYOUT
# The splice revision is a functional ECO on the base's final routed database. Its RTL is
# synthesised with the flow's own settings in a variant of its own (splice_synth), and
# flow/splice.tcl copies the changed registers' cones from that netlist into the database.
# Floorplan, macros, grid and clock tree are not touched.
SPLICE_DESIGN ?= build/splice/design.json
SPLICE_START_ODB ?= $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/repair/6_final.odb
SPLICE_START_SDC ?= $(dir $(SPLICE_START_ODB))6_1_fill.sdc
SPLICE_BASE_NETLIST ?= $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/base/1_2_yosys.v
SPLICE_CHAINS ?= $(WORK_HOME)/reports/ihp-sg13g2/crossbeam_stab/base/scan_chains.rpt
SPLICE_CORES ?= 4

SPLICE_SYNTH_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/splice_synth
SPLICE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/splice
SPLICE_VERILOG = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(SPLICE_DESIGN))
ORFS_SPLICE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(SPLICE_CORES)

.PHONY: splice splice-synth splice-layout

splice: splice-sources
	$(MAKE) splice-synth
	$(MAKE) splice-layout

splice-synth:
	test -f $(SPLICE_DESIGN)
	$(ORFS_SPLICE) FLOW_VARIANT=splice_synth VERILOG_FILES="$(SPLICE_VERILOG)" synth
	test -f $(SPLICE_SYNTH_RESULTS)/1_2_yosys.v

# ORFS's run target does not pass the script's exit status on, so the output is checked.
splice-layout:
	mkdir -p $(SPLICE_RESULTS)
	rm -f $(SPLICE_RESULTS)/6_1_fill.odb $(SPLICE_RESULTS)/6_final.odb $(SPLICE_RESULTS)/6_final.gds
	cp $(SPLICE_START_ODB) $(SPLICE_RESULTS)/5_splice_start.odb
	cp $(SPLICE_START_SDC) $(SPLICE_RESULTS)/5_splice_start.sdc
	SPLICE_NETLIST=$(SPLICE_SYNTH_RESULTS)/1_2_yosys.v SPLICE_BASE_NETLIST=$(abspath $(SPLICE_BASE_NETLIST)) \
	  SPLICE_CHAINS=$(abspath $(SPLICE_CHAINS)) \
	  $(ORFS_SPLICE) FLOW_VARIANT=splice run RUN_SCRIPT=$(CURDIR)/flow/splice.tcl RUN_LOG_NAME_STEM=5_splice
	test -f $(SPLICE_RESULTS)/6_1_fill.odb
	$(ORFS_SPLICE) FLOW_VARIANT=splice do-6_report do-gds
	test -f $(SPLICE_RESULTS)/6_final.gds
