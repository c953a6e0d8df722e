# SPLICE REVISION
# The splice revision's RTL and test changes are patches against the frozen sources.
# They are applied to a copy under build/splice, never to rtl/, tb/, model/ or tests/.
SPLICE := build/splice
SPLICE_THREADS ?= 2
SPLICE_PATCH = patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(SPLICE)

.PHONY: splice-sources splice-bench splice-bench-base-rtl splice-unit splice-size

splice-sources:
	rm -rf $(SPLICE)/rtl $(SPLICE)/tb $(SPLICE)/model $(SPLICE)/tests $(SPLICE)/design.json
	mkdir -p $(SPLICE)/tests
	cp -r rtl tb model $(SPLICE)/
	cp -r tests/unit $(SPLICE)/tests/
	rm -rf $(SPLICE)/model/__pycache__
	$(SPLICE_PATCH) < eco/rtl.patch
	$(SPLICE_PATCH) < eco/tests.patch
	$(SPLICE_PATCH) < eco/unit_tests.patch

	# Cases from the patched model. The base cases must come out as committed,
	# since the splice revision behaves as the base while no splice is zeroed.
	cd $(SPLICE) && python3 -m model.make_cases > make_cases.log
	cd $(SPLICE) && python3 -m model.splice_cases > splice_cases.log
	for file in tests/cases/*.hex; do cmp $$file $(SPLICE)/$$file || exit 1; done

	python3 eco/splice_design.py design.json $(SPLICE)/design.json splice
	python3 eco/splice_design.py design.json $(SPLICE)/design_base_rtl.json base

# Every bench run of the splice revision, as the sign-off runs the base bench.
splice-bench: splice-sources
	signoff run eco/splice_bench.toml --only design,bench -j $(SPLICE_THREADS) --out $(SPLICE)/signoff_bench

# The patched bench on the base RTL must fail: the splice runs that zero a frame and
# the register checks of CTRL.SPLICE_ZERO.
splice-bench-base-rtl: splice-sources
	! signoff run eco/splice_bench.toml --only bench -j $(SPLICE_THREADS) -D design=$(SPLICE)/design_base_rtl.json \
	  --out $(SPLICE)/signoff_bench_base_rtl

# Unit benches of the changed units, on the patched copy.
splice-unit: splice-sources
	status=0; \
	make -C $(SPLICE)/tests/unit/cross_power all || status=1; \
	bash $(SPLICE)/tests/unit/peak/run.sh || status=1; \
	bash $(SPLICE)/tests/unit/smoother/run.sh || status=1; \
	bash $(SPLICE)/tests/unit/control/run.sh || status=1; \
	exit $$status

# Size of the change: both revisions with their hierarchy, as Yosys gates before ABC and
# as the kit's cells mapped for area. ABC's result moves by a few tens of cells in
# modules whose RTL is the same, so the gate count is the one that shows the change.
SPLICE_SIZE := $(SPLICE)/size
splice-size: splice-sources
	mkdir -p $(SPLICE_SIZE)
	for mode in gates cells; do \
	  yosys -q -c eco/splice_size.tcl -- . $(SPLICE_SIZE)/base_$$mode.txt $$mode > $(SPLICE_SIZE)/base_$$mode.log || exit 1; \
	  yosys -q -c eco/splice_size.tcl -- $(SPLICE) $(SPLICE_SIZE)/splice_$$mode.txt $$mode > $(SPLICE_SIZE)/splice_$$mode.log || exit 1; \
	  echo "$$mode:"; python3 eco/splice_size.py $(SPLICE_SIZE)/base_$$mode.txt $(SPLICE_SIZE)/splice_$$mode.txt || exit 1; \
	done
