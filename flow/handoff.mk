# Hand-off views of both levels, included by the Makefile after
# scripts/targets.mk, whose PAIR_BUILD and TOP_BUILD name the layouts and
# PAIR_SIGNOFF and TOP_SIGNOFF the sign-off runs that give the parasitics of
# each corner

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_REPORTS := hold_repair.rpt abstract_check.rpt

.PHONY: handoff handoff-hold handoff-abstract handoff-case handoff-runs

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST.tsv)

# Reports of the hold repair and the abstract check in each level's folder.
# Their own rules name them as prerequisites here.
handoff-hold:

handoff-abstract:

# Sources
# Layouts, views and sign-off runs are named by their absolute paths, which
# no pattern rule of the flow matches, so that the hand-off never starts a
# layout stage. A missing source stops make.
source_of = $(abspath $(1))
signoff_run_link_pair = $(PAIR_SIGNOFF)
signoff_run_els = $(TOP_SIGNOFF)
layout_link_pair = $(PAIR_BUILD)
layout_els = $(TOP_BUILD)
corner_tag = $(subst f,F,$(subst s,S,$(subst t,T,$(1))))

# The sign-off run of each level in use, rewritten only when it changes, so
# that a run named anew is copied even where its files are older. The
# parasitics of the run before are removed with it.
$(HANDOFF_LOGS)/%_signoff_run: handoff-runs
	@mkdir -p $(@D)
	@echo '$(call source_of,$(signoff_run_$*))' | cmp -s - $@ || { rm -f $(HANDOFF)/$*/$*_*.spef; \
	  echo '$(call source_of,$(signoff_run_$*))' > $@; }

# Each corner that the level's sign-off run extracted, the slow and fast
# ones at least
spef_corners = $(sort SS FF $(notdir $(basename $(wildcard $(signoff_run_$(1))/parasitics/*.spef))))

handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1)_physical.v $(foreach corner,$(call spef_corners,$(1)),$(1)_$(corner).spef) \
  $(1)_func.sdc $(1)_shift.sdc

# One layout session: log name, environment, script
handoff_folders = @mkdir -p $(HANDOFF_LOGS) $(@D)
handoff_session = $(2) $(TIME) -o $(HANDOFF_LOGS)/$(1).time $(LAYOUT) $(3) \
	> $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# Constraints
# They are written from a timing session of the routed netlist at SS, so
# that every port budget names its reference pin and the file no longer
# sources the sign-off command's helper. The top reads the partitions'
# views, as its own views do.
HANDOFF_STA = sta -threads $(THREADS) -no_splash -exit
handoff_sdc_views_els = $(HANDOFF)/link_pair/link_pair_ss.lib

# Files of either level
# The routed netlist already leaves out taps and fillers, and no decap cell
# is placed, so it is the logical netlist as it stands.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call source_of,$(layout_$(1))/final.gds)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call source_of,$(layout_$(1))/final.v)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_physical.v &: $(call source_of,$(layout_$(1))/final.odb) \
    flow/$(1)/handoff.tcl flow/lib/abstract.tcl
	$$(handoff_folders)
	$$(call handoff_session,$(1)_handoff,HANDOFF_LAYOUT=$(layout_$(1)),flow/$(1)/handoff.tcl)

$(HANDOFF)/$(1)/$(1)_%.spef: $(call source_of,$(signoff_run_$(1)))/parasitics/%.spef $(HANDOFF_LOGS)/$(1)_signoff_run
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_SS.spef \
    $(handoff_sdc_views_$(1)) flow/handoff_sdc.tcl
	$$(handoff_folders)
	LEVEL=$(1) MODE=$$* NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef SDC=$$< OUT=$$@ \
	  PARTITION_LIBERTY=$(handoff_sdc_views_$(1)) $(TIME) -o $(HANDOFF_LOGS)/$(1)_$$*_sdc.time \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 || \
	  { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Timing views
# The partition's are those that the top reads, from its routed layout.
$(HANDOFF)/link_pair/link_pair_%.lib: $(call source_of,$(PAIR_BUILD)/link_pair_%.lib)
	@mkdir -p $(@D)
	cp $< $@

# The top's sign-off run may extract the slow and fast corners alone. Its
# typical view then takes the slow extract, since sign-off extracts every
# corner with one set of RC rules.
top_spef = $(call source_of,$(TOP_SIGNOFF)/parasitics/$(if $(wildcard \
  $(TOP_SIGNOFF)/parasitics/$(1).spef),$(1),SS).spef)

$(HANDOFF)/els/els_%.lib: $(call source_of,$(TOP_BUILD)/final.odb) $(call source_of,$(PAIR_BUILD)/link_pair_%.lib) \
    $$(call top_spef,$$(call corner_tag,$$*)) $(HANDOFF_LOGS)/els_signoff_run flow/els/views.tcl $(SDC_els)
	$(handoff_folders)
	$(call handoff_session,els_views_$*,VIEW_CORNER=$(call corner_tag,$*) HANDOFF_LAYOUT=$(TOP_BUILD) \
	  PARTITION_VIEWS=$(PAIR_BUILD) VIEW_SPEF=$(call top_spef,$(call corner_tag,$*)) FLOW_SDC=$(SDC_els),flow/els/views.tcl)

# Manifest, last
# The reports are prerequisites once they exist. Missing, they stop the
# manifest script, which names them.
handoff_manifest = $(PYTHON_EXE) scripts/handoff_manifest.py $(1) \
  --made-by handoff $(call handoff_files,$(2)) \
  --made-by handoff-hold hold_repair.rpt --made-by handoff-abstract abstract_check.rpt

$(HANDOFF)/%/MANIFEST.tsv: $$(addprefix $(HANDOFF)/$$*/,$$(call handoff_files,$$*)) \
    $$(wildcard $$(addprefix $(HANDOFF)/$$*/,$(HANDOFF_REPORTS))) scripts/handoff_manifest.py \
    | handoff-hold handoff-abstract
	$(TIME) -o $(HANDOFF_LOGS)/$*_manifest.time $(call handoff_manifest,$(@D),$*)

# The manifest script must fail, with 1 and not 2, on a folder that lacks
# views.
handoff-case:
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_manifest,tests/cases/handoff_partial,els) > $(HANDOFF_LOGS)/manifest_case.log 2>&1; \
	  test $$? -eq 1
	grep -q '^missing: els.gds$$' $(HANDOFF_LOGS)/manifest_case.log
	grep -q '^missing: els_ff.lib$$' $(HANDOFF_LOGS)/manifest_case.log
	grep -q '^missing: hold_repair.rpt$$' $(HANDOFF_LOGS)/manifest_case.log
	test ! -e tests/cases/handoff_partial/MANIFEST.tsv
