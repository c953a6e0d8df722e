export DESIGN_NAME = crossbeam_stab
export DESIGN_NICKNAME = crossbeam_stab
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR := $(PROJECT_DIR)/constraints

# The stock metrics reports took more than three minutes of each placement step.
export SKIP_REPORT_METRICS = 1

# LIBRARIES AND CORNERS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc

# SYNTHESIS
# The file list is the one that sign-off reads.
ifeq ($(origin VERILOG_FILES),undefined)
  ifeq ($(wildcard $(PROJECT_DIR)/design.json),)
    $(error design.json is missing, and with it the list of RTL files)
  endif
  VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join("$(PROJECT_DIR)/" + f for f in json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
endif
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
BUTTERFLIES ?= 1
export VERILOG_TOP_PARAMS = BUTTERFLIES $(BUTTERFLIES)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The L: a 3,024 x 2,326 um box with the northeast 1,210 x 1,047 um cut out, and a 10 um
# margin inside it. The outline is a rectilinear die, so no row, cell or strap can
# enter the notch. Macros and synthesised cells of the frozen RTL (1.903 and 1.093 mm2)
# fill 53% of the L's core.
export DIE_AREA = 0 0 3024 0 3024 1279 1814 1279 1814 2326 0 2326
export CORE_AREA = 10 10 3014 10 3014 1269 1804 1269 1804 2316 10 2316
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Bank registers are held in front of their SRAM pins while the global placer runs
# (flow/bank_bands.tcl); afterwards they are released and the scan chains are stitched
# by placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bank_bands.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Leaves take at most 7 sinks, so that
# the splice revision can add a register to any leaf in its areas without a new buffer.
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Repair runs in POST_CTS_TCL, after the SDC has been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
# The tree stage repairs hold with a margin for the global-route estimate.
export CTS_HOLD_SLACK_MARGIN = 0.1

# ROUTING
# The design rules, setup and hold are repaired again on the global routes: route 3,
# which skipped this, lost 7.9 ns of setup between the tree and the extracted layout on
# nets that the placement estimate took to be short. Setup repair stops at half of the
# failing endpoints and without the last-gasp pass, which the post-route repair takes up.
# Hold is repaired there only where it fails: with the tree's margin of 0.1 ns, route 4c's
# hold repair on the global routes took about 20 s a buffer for 406 endpoints whose slack
# lay between 0 and 0.1 ns (TNS against the margin -0.034 ns), and was stopped.
export SKIP_INCREMENTAL_REPAIR = 0
export TNS_END_PERCENT = 50
export SKIP_LAST_GASP = 1
export HOLD_SLACK_MARGIN = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# The last overflows sit at the T2 to T3 channel mouth and go in the late rip-up passes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# Each round of antenna repair after detailed routing reruns the router's first passes,
# so two rounds at most. A router that has not converged by its 30th pass leaves its
# violations for the post-route repair's detailed route.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export DETAILED_ROUTE_END_ITERATION = 30
# Decap cells break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
