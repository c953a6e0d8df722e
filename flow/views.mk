# HAND-OFF VIEWS
# make views VARIANT=repair (the base revision) or VARIANT=splice writes the views of that
# variant's final layout to build/views/VARIANT and checks them. make handoff does both.
# Each Liberty view, each SDC and the layout views have a session of their own, so
# make -j3 runs them side by side.
HANDOFF_VARIANTS := repair splice
VIEW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crossbeam_stab/$(VARIANT)
VIEWS = $(CURDIR)/build/views/$(VARIANT)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS)/crossbeam_stab_%.spef)
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS)/crossbeam_stab_%.lib)
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS)/crossbeam_stab_%.sdc)
VIEW_FILES = $(addprefix $(VIEWS)/crossbeam_stab,.gds .odb .v .lef) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

ifneq ($(filter views views-check views-timing,$(MAKECMDGOALS)),)
  ifeq ($(filter $(VARIANT),$(HANDOFF_VARIANTS)),)
    $(error make views takes VARIANT=repair or VARIANT=splice, not $(VARIANT))
  endif
endif

.PHONY: views views-check views-timing handoff

views: views-check
	ls -l $(VIEWS)

handoff:
	$(MAKE) views VARIANT=repair
	$(MAKE) views VARIANT=splice

# LAYOUT
$(VIEWS)/crossbeam_stab.gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/crossbeam_stab.odb: $(VIEW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

# The netlist keeps the antenna diodes, which the extraction connects, and leaves out
# the fillers.
$(VIEWS)/crossbeam_stab.v $(VIEWS)/crossbeam_stab.lef &: $(VIEW_RESULTS)/6_final.odb flow/views.tcl flow/views_outline.tcl
	mkdir -p $(VIEWS)/logs
	VIEW_ODB=$< VIEW_DIR=$(VIEWS) openroad -threads 1 -no_splash -exit flow/views.tcl \
	  > $(VIEWS)/logs/layout.log 2>&1 || { rm -f $(VIEWS)/crossbeam_stab.v $(VIEWS)/crossbeam_stab.lef; exit 1; }
	test -s $(VIEWS)/crossbeam_stab.v
	test -s $(VIEWS)/crossbeam_stab.lef

# PARASITICS
# The flow extracts once with the kit's nominal rules. Like the sign-off, the views scale
# that capacitance for the slow and fast corners and leave resistance as it is.
CAPACITANCE_slow_1p08V_125C := 1.12
CAPACITANCE_typ_1p20V_25C := 1
CAPACITANCE_fast_1p32V_m40C := 0.88
$(VIEWS)/crossbeam_stab_%.spef: $(VIEW_RESULTS)/6_final.spef
	mkdir -p $(@D)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(CAPACITANCE_$*) PF/' $< > $@.part
	grep -q '^\*C_UNIT $(CAPACITANCE_$*) PF$$' $@.part
	mv $@.part $@

# TIMING MODELS AND CONSTRAINTS
$(VIEWS)/crossbeam_stab_%.lib: $(VIEWS)/crossbeam_stab.v $(VIEWS)/crossbeam_stab_%.spef \
  flow/views_timing.tcl constraints/func.sdc constraints/crossbeam_stab.sdc
	mkdir -p $(VIEWS)/logs
	CORNER=$* VIEW_DIR=$(VIEWS) sta -no_splash -threads 1 -exit flow/views_timing.tcl \
	  > $(VIEWS)/logs/liberty_$*.log 2>&1 || { rm -f $@; exit 1; }
	test -s $@

$(VIEWS)/crossbeam_stab_%.sdc: $(VIEW_RESULTS)/6_final.odb $(VIEW_SPEFS) \
  flow/views_sdc.tcl constraints/%.sdc constraints/crossbeam_stab.sdc
	mkdir -p $(VIEWS)/logs
	MODE=$* VIEW_ODB=$< VIEW_DIR=$(VIEWS) openroad -threads 1 -no_splash -exit flow/views_sdc.tcl \
	  > $(VIEWS)/logs/sdc_$*.log 2>&1 || { rm -f $@; exit 1; }
	test -s $@

# CHECKS
# Every check runs, and the target fails if one of them does. Each log ends with its
# verdict.
views-check: $(VIEW_FILES)
	mkdir -p $(VIEWS)/logs
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner NETLIST=$(VIEWS)/crossbeam_stab.v LIBERTY=$(VIEWS)/crossbeam_stab_$$corner.lib \
	  SPEF=$(VIEWS)/crossbeam_stab_$$corner.spef sta -no_splash -threads 1 -exit flow/views_check.tcl \
	  > $(VIEWS)/logs/check_$$corner.log 2>&1 || status=1; \
	  echo "$$corner: `tail -1 $(VIEWS)/logs/check_$$corner.log`"; \
	done; \
	for mode in $(VIEW_MODES); do \
	  CORNER=typ_1p20V_25C NETLIST=$(VIEWS)/crossbeam_stab.v SDC=$(VIEWS)/crossbeam_stab_$$mode.sdc \
	  sta -no_splash -threads 1 -exit flow/views_check.tcl > $(VIEWS)/logs/check_$$mode.log 2>&1 || status=1; \
	  echo "$$mode: `tail -1 $(VIEWS)/logs/check_$$mode.log`"; \
	done; \
	python3 flow/views_corners.py $(VIEW_LIBS) > $(VIEWS)/logs/check_corners.log 2>&1 || status=1; \
	echo "corners: `tail -1 $(VIEWS)/logs/check_corners.log`"; \
	VIEW_ODB=$(VIEWS)/crossbeam_stab.odb LEF=$(VIEWS)/crossbeam_stab.lef \
	  openroad -threads 1 -no_splash -exit flow/views_check_lef.tcl > $(VIEWS)/logs/check_lef.log 2>&1 || status=1; \
	echo "LEF: `tail -1 $(VIEWS)/logs/check_lef.log`"; \
	exit $$status

# TIMING THROUGH THE VIEWS
# make views-timing VARIANT=... times the view netlist with each corner's SPEF and each
# mode's SDC in OpenSTA, one session per pair, and prints the worst setup and hold slack
# of each. A log is kept only when its session read every view cleanly.
VIEW_TIMINGS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/logs/timing_$(mode)_%.log))

views-timing: $(VIEW_TIMINGS)
	grep -h '^VIEW TIMING [a-z]' $^

$(VIEWS)/logs/timing_%.log: $(VIEWS)/crossbeam_stab.v $(VIEW_SPEFS) $(VIEW_SDCS) flow/views_slack.tcl
	mkdir -p $(@D)
	stem=$*; MODE=$${stem%%_*} CORNER=$${stem#*_} VIEW_DIR=$(VIEWS) \
	  sta -no_splash -threads 1 -exit flow/views_slack.tcl > $@.part 2>&1 \
	  || { cat $@.part; exit 1; }
	tail -1 $@.part | grep -qx 'VIEW TIMING DONE' || { cat $@.part; exit 1; }
	mv $@.part $@
