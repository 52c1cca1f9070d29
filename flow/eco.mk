# Release 1.2 ECO on the routed databases of release 1.1.1. Only release
# 1.2's Makefile (commit 1e6e74a, tag v1.2) includes this file, after the
# back ends. The frozen design's stages above rebuild
# release 1.1.1 exactly; everything here reads their results and writes
# under build/eco, build/link_pair_eco and build/els_eco.

ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/rtl/link_pair.v $(ECO_DIR)/tb/els_tb.sv
RTL_link_pair_eco := $(call design_field,link_pair_eco," ".join(d["files"]))

.PHONY: eco-sources

# Patched copies of the RTL and the testbench
# A hunk that does not apply exactly stops make.
eco-sources: $(ECO_SOURCES)

$(ECO_DIR)/rtl/%.v: rtl/%.v eco/%.patch
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $< eco/$*.patch > $@

$(ECO_DIR)/tb/%.sv: tb/%.sv eco/%.patch
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $< eco/$*.patch > $@

# Synthesis of the patched partition, the reference for equivalence
build/link_pair_eco/synth.v: tools/synth.tcl flow/lib/kit.tcl flow/link_pair/setup.tcl $(RTL_link_pair_eco) $(SDC_link_pair)
	@mkdir -p $(@D)
	$(TIME) -o $(@D)/synth.time $(SYNTHESIZE) link_pair link_pair $(SDC_link_pair) $(@D) $(THREADS) $(RTL_link_pair_eco) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.rpt

# Partition
# The ECO stage reads the routed database of release 1.1.1 and writes the
# ECO's database, netlist and parasitics. Its abstract must equal the frozen
# partition's, which the top was built with.
ECO_PAIR := build/link_pair_eco

$(ECO_PAIR)/final.def $(ECO_PAIR)/final.odb $(ECO_PAIR)/final.v $(ECO_PAIR)/final.spef $(ECO_PAIR)/link_pair.lef &: \
    build/link_pair/final.odb build/link_pair/link_pair.lef flow/link_pair/eco.tcl $(BACKEND_LIB) flow/lib/abstract.tcl
	@mkdir -p $(ECO_PAIR)
	FLOW_SDC=$(SDC_link_pair) $(TIME) -o $(ECO_PAIR)/eco.time $(LAYOUT) flow/link_pair/eco.tcl \
	  > $(ECO_PAIR)/eco.log 2>&1 || { tail -20 $(ECO_PAIR)/eco.log; exit 1; }
	@grep -E '^(fill:|eco:|router markers)' $(ECO_PAIR)/eco.log
	cmp $(ECO_PAIR)/link_pair.lef build/link_pair/link_pair.lef

$(ECO_PAIR)/views.log: $(ECO_PAIR)/final.odb $(ECO_PAIR)/final.spef flow/link_pair/eco_views.tcl
	$(call eco_view_corner,SS)
	$(call eco_view_corner,TT)
	$(call eco_view_corner,FF)
	cat $(ECO_PAIR)/views_SS.log $(ECO_PAIR)/views_TT.log $(ECO_PAIR)/views_FF.log > $@

eco_view_corner = VIEW_CORNER=$(1) FLOW_SDC=$(SDC_link_pair) $(TIME) -o $(ECO_PAIR)/views_$(1).time \
	$(LAYOUT) flow/link_pair/eco_views.tcl > $(ECO_PAIR)/views_$(1).log 2>&1 \
	|| { tail -20 $(ECO_PAIR)/views_$(1).log; exit 1; }

# Top
# The top is release 1.1.1's routed top. Its ECO stage reads it with the ECO'd
# partition's views and writes it as the ECO's database, and its GDS takes
# the ECO'd partition's.
ECO_TOP := build/els_eco

$(ECO_TOP)/final.def $(ECO_TOP)/final.odb $(ECO_TOP)/final.v &: build/els/final.odb $(ECO_PAIR)/views.log \
    $(ECO_PAIR)/link_pair.lef flow/els/eco.tcl $(TOP_LIB)
	@mkdir -p $(ECO_TOP)
	FLOW_SDC=$(SDC_els) $(TIME) -o $(ECO_TOP)/eco.time $(LAYOUT) flow/els/eco.tcl \
	  > $(ECO_TOP)/eco.log 2>&1 || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	@grep -E "^tx outputs' hold" $(ECO_TOP)/eco.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def scripts/gds_merge.py $(TOP_OUT)/fakeram7_256x32.gds $(ECO_PAIR)/final.gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --tech $(KIT)/KLayout/asap7.lyt --out $@ \
	  --vias V1,V2,V3,V4,V5,V6 $(addprefix --lef ,$(GDS_LEFS) $(KIT)/lef/fakeram7_256x32.lef $(ECO_PAIR)/link_pair.lef) \
	  $(addprefix --gds ,$(GDS_CELLS) $(TOP_OUT)/fakeram7_256x32.gds $(ECO_PAIR)/final.gds) \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	@tail -2 $(ECO_TOP)/gds.log

.PHONY: eco-link_pair eco-els signoff-link_pair_eco signoff-els_eco

eco-link_pair: $(ECO_PAIR)/final.gds $(ECO_PAIR)/views.log $(ECO_PAIR)/synth.v ;
eco-els: $(ECO_TOP)/final.gds ;

# Sign-off of the ECO configurations, as for the frozen levels. The top's
# run needs the partition's.
signoff-link_pair_eco: eco-link_pair $(ECO_SOURCES)
	signoff run signoff/link_pair_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/backend/signoff_link_pair_eco

signoff-els_eco: eco-els $(ECO_SOURCES)
	@if ps -eo args | grep -E '(^|/| )signoff run ' | grep -v -e '--only' -e grep | grep -q .; then \
	  echo "another whole sign-off run is in progress" >&2; exit 1; fi
	@mkdir -p $(TOP_OUT)
	$(TIME) -o $(TOP_OUT)/signoff_els_eco.time signoff run signoff/els_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(TOP_OUT)/signoff_els_eco > $(TOP_OUT)/signoff_els_eco.log 2>&1; \
	  status=$$?; tail -40 $(TOP_OUT)/signoff_els_eco.log; exit $$status

# The frozen design
# Every stage's DEF at both levels must equal release 1.1.1's release run,
# whose digests runs/release_1_1_1_layouts.sha256 keeps. RELEASE_RUN names
# the root of that run's checkout, to write them again.
LAYOUT_DIGESTS := $(PYTHON_EXE) scripts/layout_digests.py
FROZEN_DEFS := $(foreach level,$(LEVELS),$(foreach stage,floorplan power scan place cts route final,build/$(level)/$(stage).def))

.PHONY: frozen-layouts frozen-layouts-case frozen-layouts-reference

frozen-layouts: $(FROZEN_DEFS)
	$(LAYOUT_DIGESTS) check runs/release_1_1_1_layouts.sha256

frozen-layouts-reference:
	$(LAYOUT_DIGESTS) write runs/release_1_1_1_layouts.sha256 --root $(RELEASE_RUN) \
	  --source "the release run of release 1.1.1 in $(RELEASE_RUN)" $(FROZEN_DEFS)

# The check must fail, with 1 and not 2, on a wrong digest of the placed
# partition.
frozen-layouts-case: build/link_pair/place.def
	@mkdir -p build/eco
	$(LAYOUT_DIGESTS) check tests/cases/layout_digests_wrong.sha256 > build/eco/layout_digests_case.log; test $$? -eq 1
	grep -q '^changed: build/link_pair/place.def$$' build/eco/layout_digests_case.log

# Words idle before the first shift edge, on the ECO'd partition's netlist
# and parasitics at SS and FF. The case must fail, with 1 and not 2.
IDLE_WORD_TIMING = NETLIST=$(ECO_PAIR)/final.v SPEF=$(ECO_PAIR)/final.spef sta -no_splash -exit scripts/idle_word_timing.tcl

.PHONY: idle-word-timing idle-word-timing-case

idle-word-timing: $(ECO_PAIR)/final.v $(ECO_PAIR)/final.spef
	@mkdir -p $(ECO_DIR)
	CORNER=SS REPORT=$(ECO_DIR)/idle_word_timing_SS.rpt $(IDLE_WORD_TIMING) > $(ECO_DIR)/idle_word_timing_SS.log 2>&1 \
	  || { cat $(ECO_DIR)/idle_word_timing_SS.log; exit 1; }
	CORNER=FF REPORT=$(ECO_DIR)/idle_word_timing_FF.rpt $(IDLE_WORD_TIMING) > $(ECO_DIR)/idle_word_timing_FF.log 2>&1 \
	  || { cat $(ECO_DIR)/idle_word_timing_FF.log; exit 1; }
	@cat $(ECO_DIR)/idle_word_timing_SS.rpt $(ECO_DIR)/idle_word_timing_FF.rpt

idle-word-timing-case: $(ECO_PAIR)/final.v $(ECO_PAIR)/final.spef
	@mkdir -p $(ECO_DIR)
	CORNER=SS REPORT=$(ECO_DIR)/idle_word_timing_case.rpt CASE=tests/cases/idle_word_slow_tree.tcl $(IDLE_WORD_TIMING) \
	  > $(ECO_DIR)/idle_word_timing_case.log 2>&1; test $$? -eq 1
	grep -q '^IDLE WORD TIMING FAIL' $(ECO_DIR)/idle_word_timing_case.log
