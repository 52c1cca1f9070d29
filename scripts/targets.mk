# Targets that the sign-off command does not measure: flat timing, clock
# insertion and skew, hold-repair share, and the levels' floorplan figures.
# Included by the Makefile.

.PHONY: flat-timing flat-timing-case clock-targets clock-targets-case \
  hold-share hold-share-case level-figures level-figures-case handoff-hold handoff-hold-case \
  word-slack

# Configuration
# The configuration names key the pending rows and name the results.
PAIR_CONFIG := link_pair
TOP_CONFIG := els
PAIR_BUILD := build/link_pair
TOP_BUILD := build/els

TARGETS_DIR := build/targets
TARGET_THREADS := 4
TARGET_TIMEOUT := timeout 3600
TARGET_STA = $(TARGET_TIMEOUT) sta -threads $(TARGET_THREADS) -no_splash -exit
TARGET_LAYOUT = $(TARGET_TIMEOUT) $(OPENROAD) -threads $(TARGET_THREADS) -no_splash -exit

# Inputs
# Each level comes from its own sign-off run where one has finished, since
# that run extracts the parasitics at each corner, and else from the flow's
# latest stage. A top without extracted parasitics gets wires estimated
# from the placement of that stage. A run counts once its report is written,
# its last file, so that a target never reads a run still in progress.
PAIR_SIGNOFF ?= build/backend/signoff_$(PAIR_CONFIG)
TOP_SIGNOFF ?= build/top_backend/signoff_$(TOP_CONFIG)
finished_run = $(and $(wildcard $(1)/report.json),$(wildcard $(1)/$(2)))

PAIR_STAGE ?= $(if $(call finished_run,$(PAIR_SIGNOFF),parasitics/FF.spef),signoff,final)
ifeq ($(PAIR_STAGE),signoff)
PAIR_NETLIST ?= $(PAIR_SIGNOFF)/layout/final.v
PAIR_SPEF_SS ?= $(PAIR_SIGNOFF)/parasitics/SS.spef
PAIR_SPEF_FF ?= $(PAIR_SIGNOFF)/parasitics/FF.spef
PAIR_DEF ?= $(PAIR_SIGNOFF)/layout/final.def
else
PAIR_NETLIST ?= $(PAIR_BUILD)/final.v
PAIR_SPEF_SS ?= $(PAIR_BUILD)/final.spef
PAIR_SPEF_FF ?= $(PAIR_BUILD)/final.spef
PAIR_DEF ?= $(PAIR_BUILD)/final.def
endif
PAIR_LEF ?= $(PAIR_BUILD)/link_pair.lef

top_stages := final route cts place
TOP_STAGE ?= $(if $(call finished_run,$(TOP_SIGNOFF),layout/final.def),signoff,$(firstword \
  $(foreach stage,$(top_stages),$(if $(wildcard $(TOP_BUILD)/$(stage).def),$(stage))) place))
ifeq ($(TOP_STAGE),signoff)
TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
TOP_EXTRACTED := $(wildcard $(TOP_SIGNOFF)/parasitics/FF.spef)
TOP_NETLIST ?= $(if $(TOP_EXTRACTED),$(TOP_SIGNOFF)/layout/final.v,$(TARGETS_DIR)/els_signoff.v)
TOP_SPEF_SS ?= $(if $(TOP_EXTRACTED),$(TOP_SIGNOFF)/parasitics/SS.spef,$(TARGETS_DIR)/els_signoff.spef)
TOP_SPEF_FF ?= $(if $(TOP_EXTRACTED),$(TOP_SIGNOFF)/parasitics/FF.spef,$(TARGETS_DIR)/els_signoff.spef)
else
TOP_DEF ?= $(TOP_BUILD)/$(TOP_STAGE).def
TOP_EXTRACTED := $(if $(filter final,$(TOP_STAGE)),$(wildcard $(TOP_BUILD)/final.spef))
TOP_NETLIST ?= $(if $(TOP_EXTRACTED),$(TOP_BUILD)/final.v,$(TARGETS_DIR)/els_$(TOP_STAGE).v)
TOP_SPEF_SS ?= $(if $(TOP_EXTRACTED),$(TOP_BUILD)/final.spef,$(TARGETS_DIR)/els_$(TOP_STAGE).spef)
TOP_SPEF_FF ?= $(TOP_SPEF_SS)
endif
TOP_PARASITICS ?= $(if $(TOP_EXTRACTED),extracted,estimated)

PAIR_FLOORPLAN_DEF ?= $(PAIR_BUILD)/floorplan.def
TOP_FLOORPLAN_DEF ?= $(TOP_BUILD)/floorplan.def

FLAT_INPUTS = TOP_STAGE=$(TOP_STAGE) TOP_PARASITICS=$(TOP_PARASITICS) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) PAIR_NETLIST=$(PAIR_NETLIST) \
  PAIR_SPEF_SS=$(PAIR_SPEF_SS) PAIR_SPEF_FF=$(PAIR_SPEF_FF) REPORTS=$(TARGETS_DIR)

# Netlist and estimated parasitics of a top without extracted ones, written
# again whenever its DEF or the script is newer. The DEF is no
# prerequisite, so that a target never starts a layout run.
define estimate_top
	@if [ $(TOP_PARASITICS) = estimated ] && ! { [ $(TOP_NETLIST) -nt $(TOP_DEF) ] && \
	    [ $(TOP_SPEF_SS) -nt $(TOP_DEF) ] && [ $(TOP_NETLIST) -nt scripts/flat_timing.tcl ]; }; then \
	  mkdir -p $(TARGETS_DIR); \
	  ESTIMATE_DEF=$(TOP_DEF) ESTIMATE_OUT=$(basename $(TOP_NETLIST)) PAIR_LEF=$(PAIR_LEF) \
	    $(TARGET_LAYOUT) scripts/flat_timing.tcl \
	    > $(TARGETS_DIR)/estimate.log 2>&1 || { tail -20 $(TARGETS_DIR)/estimate.log; exit 2; }; \
	fi
endef

# One run of a target script: its summary is shown, and an exit status
# other than 0 or 1 (an error, a crash or the time-out) counts as 2.
# Arguments: name, environment, tool, script.
define run_target
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/$(1).txt
	@$(2) SUMMARY=$(TARGETS_DIR)/$(1).txt $(3) $(4) > $(TARGETS_DIR)/$(1).log 2>&1; \
	  code=$$?; cat $(TARGETS_DIR)/$(1).txt 2>/dev/null; \
	  if [ $$code -gt 1 ]; then echo "$(1): exit status $$code, see $(TARGETS_DIR)/$(1).log"; code=2; fi; \
	  echo $$code > $(TARGETS_DIR)/$(1).status
endef

# The worst status of the runs named: 2 before 1 before 0
worst_status = @status=0; for name in $(1); do \
	  code=$$(cat $(TARGETS_DIR)/$$name.status 2>/dev/null || echo 2); \
	  if [ $$code -gt $$status ]; then status=$$code; fi; done; exit $$status

# Flat timing, each mode in a session of its own
flat-timing:
	$(estimate_top)
	$(call run_target,flat_func,MODE=func $(FLAT_INPUTS),$(TARGET_STA),scripts/flat_timing.tcl)
	$(call run_target,flat_shift,MODE=shift $(FLAT_INPUTS),$(TARGET_STA),scripts/flat_timing.tcl)
	$(call worst_status,flat_func flat_shift)

# Clock insertion and skew, from the functional mode's flat session
clock-targets:
	$(estimate_top)
	$(call run_target,clock_targets,$(FLAT_INPUTS),$(TARGET_STA),scripts/clock_targets.tcl)
	$(call worst_status,clock_targets)

# Hold-repair share and the levels' figures, from each level's layout
LAYOUT_INPUTS_link_pair = LEVEL=link_pair CONFIG=$(PAIR_CONFIG) DEF=$(PAIR_DEF) STAGE=$(PAIR_STAGE)
LAYOUT_INPUTS_els = LEVEL=els CONFIG=$(TOP_CONFIG) DEF=$(TOP_DEF) STAGE=$(TOP_STAGE) PAIR_LEF=$(PAIR_LEF)

hold-share:
	$(call run_target,hold_link_pair,$(LAYOUT_INPUTS_link_pair),$(TARGET_LAYOUT),scripts/hold_share.tcl)
	$(call run_target,hold_els,$(LAYOUT_INPUTS_els),$(TARGET_LAYOUT),scripts/hold_share.tcl)
	$(call worst_status,hold_link_pair hold_els)

# Hold-repair report by consumer, into each level's hand-off folder (the
# hook handoff-hold of flow/handoff.mk). The worst hold path through every
# hold cell is traced in each mode at SS and FF, one corner a session, and
# the partition's shift mode again with the top's clock lag that its hold
# repair takes. The partition's stage layouts and logs tell which cells the
# lagged repair added. Sessions are targets of their own, so make -j can
# overlap them. The run named is the level's latest routed run in
# runs/runs.csv.
HOLD_HANDOFF ?= build/handoff
HOLD_DIR := $(TARGETS_DIR)/hold_repair
PAIR_STAGE_DIR ?= $(PAIR_BUILD)
last_route_run = $(shell awk -F, '$$2 == "$(1)" && $$3 == "route" { run = $$1 } END { print run }' runs/runs.csv)
PAIR_RUN ?= $(call last_route_run,link_pair)
TOP_RUN ?= $(call last_route_run,els)
hold_sessions_link_pair := func_SS func_FF shift_SS shift_FF shift_lag_SS shift_lag_FF
hold_sessions_els := func_SS func_FF shift_SS shift_FF
hold_def_link_pair = $(PAIR_DEF)
hold_def_els = $(TOP_DEF)
hold_stage_link_pair = $(PAIR_STAGE)
hold_stage_els = $(TOP_STAGE)
hold_run_link_pair = $(PAIR_RUN)
hold_run_els = $(TOP_RUN)
hold_provenance_link_pair = --stage-dir $(PAIR_STAGE_DIR)
hold_config_link_pair = $(PAIR_CONFIG)
hold_config_els = $(TOP_CONFIG)

define hold_session
hold-paths-$(1)-$(2):$(if $(filter els,$(1)), hold-estimate)
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/$(1)_$(2).tsv
	@LEVEL=$(1) MODE=$(firstword $(subst _, ,$(2))) CORNER=$(lastword $(subst _, ,$(2))) \
	  LAGGED=$(if $(findstring _lag_,$(2)),1,0) OUT=$(HOLD_DIR)/$(1)_$(2).tsv $(FLAT_INPUTS) \
	  $(TARGET_STA) scripts/hold_paths.tcl > $(HOLD_DIR)/$(1)_$(2).log 2>&1 || \
	  { tail -5 $(HOLD_DIR)/$(1)_$(2).log; exit 2; }
	@tail -1 $(HOLD_DIR)/$(1)_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach session,$(hold_sessions_$(level)),$(eval $(call hold_session,$(level),$(session)))))

.PHONY: hold-estimate $(foreach level,$(LEVELS),hold-cells-$(level) \
  $(foreach session,$(hold_sessions_$(level)),hold-paths-$(level)-$(session)))
hold-estimate:
	$(estimate_top)

define hold_cells
hold-cells-$(1):
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/$(1)_cells.tsv
	@$(LAYOUT_INPUTS_$(1)) CELLS=$(HOLD_DIR)/$(1)_cells.tsv \
	  $(TARGET_LAYOUT) scripts/hold_share.tcl > $(HOLD_DIR)/$(1)_cells.log 2>&1; \
	  test -s $(HOLD_DIR)/$(1)_cells.tsv || { tail -5 $(HOLD_DIR)/$(1)_cells.log; exit 2; }
endef
$(foreach level,$(LEVELS),$(eval $(call hold_cells,$(level))))

hold_report = $(PYTHON_EXE) scripts/hold_repair.py --level $(hold_config_$(1)) --run $(hold_run_$(1)) --layout $(hold_def_$(1)) \
  --cells $(HOLD_DIR)/$(1)_cells.tsv $(foreach session,$(hold_sessions_$(1)),--session $(session)=$(HOLD_DIR)/$(1)_$(session).tsv) \
  $(hold_provenance_$(1)) --out $(HOLD_HANDOFF)/$(1)/hold_repair.rpt

handoff-hold: $(foreach level,$(LEVELS),hold-cells-$(level) $(foreach session,$(hold_sessions_$(level)),hold-paths-$(level)-$(session)))
	@status=0; for level in $(LEVELS); do rm -f $(HOLD_HANDOFF)/$$level/hold_repair.rpt; done; \
	  $(call hold_report,link_pair) || status=$$?; \
	  $(call hold_report,els) || { code=$$?; [ $$code -gt $$status ] && status=$$code; }; \
	  exit $$status

# A made-up level whose share misses the limit must fail with 1, not 2, and
# each consumer must come out in its own row; its tree-stage log has a lagged
# pass that found no end missing hold. The same level with a route log that
# shows no repair after its lag line must fail with 2.
HOLD_CASE := tests/cases/hold_repair
handoff-hold-case:
	@mkdir -p $(HOLD_DIR)
	$(PYTHON_EXE) scripts/hold_repair.py --level case --run case --layout none --cells $(HOLD_CASE)/cells.tsv \
	  $(foreach session,$(hold_sessions_link_pair),--session $(session)=$(HOLD_CASE)/$(session).tsv) \
	  --stage-dir $(HOLD_CASE) --out $(HOLD_DIR)/case.rpt > $(HOLD_DIR)/case.log 2>&1; test $$? -eq 1
	grep -q '^FAIL hold-repair share case' $(HOLD_DIR)/case.rpt
	grep -q '^FAIL hold-repair medians case: largest median slack 180.0 ps (shift, tx_clk lag)' $(HOLD_DIR)/case.rpt
	grep -Eq '^SRAM inputs +1 ' $(HOLD_DIR)/case.rpt
	grep -Eq '^shift, tx_clk lag +2 ' $(HOLD_DIR)/case.rpt
	grep -Eq '^scan shift +1 ' $(HOLD_DIR)/case.rpt
	grep -Eq '^input ports +1 ' $(HOLD_DIR)/case.rpt
	grep -Eq '^core_clk functional +1 .* 20\.0 +shift/shift\+lag 0\.1$$' $(HOLD_DIR)/case.rpt
	rm -rf $(HOLD_DIR)/case_unread; cp -r $(HOLD_CASE) $(HOLD_DIR)/case_unread
	printf 'context latency: shift shift_clk at tx_clk, 60\n' > $(HOLD_DIR)/case_unread/route.log
	$(PYTHON_EXE) scripts/hold_repair.py --level case --run case --layout none --cells $(HOLD_CASE)/cells.tsv \
	  $(foreach session,$(hold_sessions_link_pair),--session $(session)=$(HOLD_CASE)/$(session).tsv) \
	  --stage-dir $(HOLD_DIR)/case_unread --out $(HOLD_DIR)/case_unread.rpt > $(HOLD_DIR)/case_unread.log 2>&1; test $$? -eq 2
	grep -q 'route.log shows no hold repair after a context latency line' $(HOLD_DIR)/case_unread.log

level-figures:
	$(call run_target,figures_link_pair_floorplan,LEVEL=link_pair DEF=$(PAIR_FLOORPLAN_DEF) STAGE=floorplan,$(TARGET_LAYOUT),scripts/level_figures.tcl)
	$(call run_target,figures_els_floorplan,LEVEL=els DEF=$(TOP_FLOORPLAN_DEF) STAGE=floorplan PAIR_LEF=$(PAIR_LEF),$(TARGET_LAYOUT),scripts/level_figures.tcl)
	$(call run_target,figures_link_pair,$(LAYOUT_INPUTS_link_pair),$(TARGET_LAYOUT),scripts/level_figures.tcl)
	$(call run_target,figures_els,$(LAYOUT_INPUTS_els),$(TARGET_LAYOUT),scripts/level_figures.tcl)
	$(call worst_status,figures_link_pair_floorplan figures_els_floorplan figures_link_pair figures_els)

# Each script must fail with 1, not 2, on its case of known faults.
CASE_DIR := $(TARGETS_DIR)/case

flat-timing-case:
	$(estimate_top)
	$(call run_target,flat_case,MODE=func $(FLAT_INPUTS) REPORTS=$(CASE_DIR) CASE=tests/cases/late_clocks.tcl,$(TARGET_STA),scripts/flat_timing.tcl)
	test $$(cat $(TARGETS_DIR)/flat_case.status) -eq 1
	grep -q '^FAIL hold func FF' $(TARGETS_DIR)/flat_case.txt
	grep -Eq '^  hold +-[0-9]+\.[0-9] ps .*\(top to u_pair2, core_clk to core_clk\)' $(TARGETS_DIR)/flat_case.txt

clock-targets-case:
	$(estimate_top)
	$(call run_target,clock_case,$(FLAT_INPUTS) REPORTS=$(CASE_DIR) CASE=tests/cases/late_clocks.tcl,$(TARGET_STA),scripts/clock_targets.tcl)
	test $$(cat $(TARGETS_DIR)/clock_case.status) -eq 1
	grep -q '^FAIL core_clk insertion SS' $(TARGETS_DIR)/clock_case.txt
	grep -q '^FAIL core_clk skew SS' $(TARGETS_DIR)/clock_case.txt
	grep -q '^FAIL tx_clk1 insertion target SS' $(TARGETS_DIR)/clock_case.txt
	grep -q '^FAIL tx_clk1 insertion with OCV SS' $(TARGETS_DIR)/clock_case.txt
	grep -q '^PASS tx_clk0 insertion target SS' $(TARGETS_DIR)/clock_case.txt
	awk '/^  core_clk SS u_pair[02] / { late[$$3] = $$8 } END { exit !(late["u_pair2"] - late["u_pair0"] > 150) }' \
	  $(TARGETS_DIR)/clock_case.txt

hold-share-case:
	$(call run_target,hold_case,$(LAYOUT_INPUTS_link_pair) CASE=tests/cases/hold_share_faults.tcl,$(TARGET_LAYOUT),scripts/hold_share.tcl)
	test $$(cat $(TARGETS_DIR)/hold_case.status) -eq 1
	grep -q '^FAIL hold-repair share $(PAIR_CONFIG):' $(TARGETS_DIR)/hold_case.txt
	grep -Eq '^  scan paths +[0-9]{4} cells' $(TARGETS_DIR)/hold_case.txt

level-figures-case:
	$(call run_target,figures_case_link_pair,$(LAYOUT_INPUTS_link_pair) CASE=tests/cases/level_figures_faults.tcl,$(TARGET_LAYOUT),scripts/level_figures.tcl)
	test $$(cat $(TARGETS_DIR)/figures_case_link_pair.status) -eq 1
	grep -q '^FAIL SLVT share $(PAIR_CONFIG):' $(TARGETS_DIR)/figures_case_link_pair.txt
	$(call run_target,figures_case_els,LEVEL=els CONFIG=$(TOP_CONFIG) DEF=$(TOP_FLOORPLAN_DEF) STAGE=floorplan PAIR_LEF=$(PAIR_LEF) CASE=tests/cases/level_figures_faults.tcl PENDING=tests/cases/level_figures_pending,$(TARGET_LAYOUT),scripts/level_figures.tcl)
	test $$(cat $(TARGETS_DIR)/figures_case_els.status) -eq 1
	grep -q '^FAIL channel u_pair1 to u_pair2' $(TARGETS_DIR)/figures_case_els.txt
	grep -q '^PASS channel u_pair0 to u_pair1' $(TARGETS_DIR)/figures_case_els.txt
	grep -q '^PENDING utilization $(TOP_CONFIG):' $(TARGETS_DIR)/figures_case_els.txt
	grep -q '^FAIL channel u_pair2 to u_pair3: .* still listed' $(TARGETS_DIR)/figures_case_els.txt

# Cells and flops of each unit of the top, from its synthesized netlist.
# UNIT_SIZES_FORMAT=rst prints the table of the specification. The netlist
# is no prerequisite, so that the target never starts synthesis.
UNIT_SIZES_DIR := $(TARGETS_DIR)/unit_sizes
UNIT_SIZES_FORMAT ?= text
UNIT_SIZES = $(TARGET_TIMEOUT) $(OPENROAD) -no_splash -exit scripts/unit_sizes.tcl

.PHONY: unit-sizes unit-sizes-case

unit-sizes:
	@mkdir -p $(UNIT_SIZES_DIR)
	@FORMAT=$(UNIT_SIZES_FORMAT) $(UNIT_SIZES) > $(UNIT_SIZES_DIR)/unit_sizes.log 2>&1; code=$$?; \
	  sed -n '/^\(unit \|\.\. \)/,$$p' $(UNIT_SIZES_DIR)/unit_sizes.log; \
	  if [ $$code -gt 1 ]; then tail -5 $(UNIT_SIZES_DIR)/unit_sizes.log; fi; exit $$code

# The split must fail with 1 against a report that counts one register fewer.
unit-sizes-case:
	@mkdir -p $(UNIT_SIZES_DIR)
	@RESULTS=tests/cases/unit_sizes_short_report.rpt $(UNIT_SIZES) > $(UNIT_SIZES_DIR)/case.log 2>&1; \
	  test $$? -eq 1
	grep -q '^FAIL unit sizes: .* 11,217 flops against 11,216' $(UNIT_SIZES_DIR)/case.log

# The tx scan outputs' hold in shift against the top's tx_clk delay, per
# pair and corner: figures only, which the run record on the tx_clk delay
# reads. The words are gated by scan_en, so a path to a word in shift fails.
.PHONY: tx-word-hold tx-word-hold-case

tx-word-hold:
	$(estimate_top)
	$(call run_target,tx_word_hold,$(FLAT_INPUTS),$(TARGET_STA),scripts/tx_word_hold.tcl)
	$(call worst_status,tx_word_hold)

# With the word gates held open the words have paths in shift again, and the
# report must fail with 1.
tx-word-hold-case:
	$(estimate_top)
	$(call run_target,tx_word_hold_case,$(FLAT_INPUTS) REPORTS=$(CASE_DIR) CASE=tests/cases/tx_word_hold_open_words.tcl,$(TARGET_STA),scripts/tx_word_hold.tcl)
	test $$(cat $(TARGETS_DIR)/tx_word_hold_case.status) -eq 1
	grep -q '^FAIL words tx_clk0 SS: a path to tx_word[01]\[' $(TARGETS_DIR)/tx_word_hold_case.txt

# The SerDes words' output slack in func at SS and FF, on the partition alone
# and flat: figures only.
word-slack:
	$(estimate_top)
	$(call run_target,word_slack_partition,$(FLAT_INPUTS) WORDS=1 SCOPE=partition,$(TARGET_STA),scripts/flat_timing.tcl)
	$(call run_target,word_slack_flat,$(FLAT_INPUTS) WORDS=1,$(TARGET_STA),scripts/flat_timing.tcl)
	$(call worst_status,word_slack_partition word_slack_flat)

# The flow's timing against sign-off's on the same top, netlist, parasitics,
# Liberty and constraints, at SS and FF in shift: the layout tool as it
# comes, the layout tool with the flow's output budgets, and sta. Figures
# only, for the run record on timer correlation. The probe register of the
# stage table is the one that sta's budgets count from.
CORRELATION_DIR := $(TARGETS_DIR)/timer_correlation
CORRELATION_MODE ?= shift
CORRELATION_PAIR_DIR ?= $(PAIR_BUILD)
correlation_inputs = CORNER=$(1) MODE=$(CORRELATION_MODE) TOP_DEF=$(TOP_DEF) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(TOP_SPEF_$(1)) PAIR_LEF=$(CORRELATION_PAIR_DIR)/link_pair.lef \
  PAIR_LIBERTY=$(CORRELATION_PAIR_DIR)/link_pair_$(shell echo $(1) | tr A-Z a-z).lib
.PHONY: timer-correlation
timer-correlation:
	$(estimate_top)
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(CORRELATION_DIR)/*.txt
	@$(MAKE) --no-print-directory -s -j2 timer-correlation-sta-SS timer-correlation-sta-FF
	@$(MAKE) --no-print-directory -s -j2 $(foreach corner,SS FF,timer-correlation-layout-$(corner) \
	  timer-correlation-aligned-$(corner))
	@$(PYTHON_EXE) scripts/timer_correlation.py $(CORRELATION_DIR)/*.txt > $(TARGETS_DIR)/timer_correlation.txt; \
	  code=$$?; cat $(TARGETS_DIR)/timer_correlation.txt; exit $$code

define correlation_corner
.PHONY: timer-correlation-sta-$(1) timer-correlation-layout-$(1) timer-correlation-aligned-$(1)
timer-correlation-sta-$(1):
	$(call correlation_inputs,$(1)) OUT=$(CORRELATION_DIR)/sta_$(1).txt $(TARGET_STA) scripts/timer_correlation.tcl \
	  > $(CORRELATION_DIR)/sta_$(1).log 2>&1 || { tail -5 $(CORRELATION_DIR)/sta_$(1).log; exit 2; }
timer-correlation-layout-$(1):
	$(call correlation_inputs,$(1)) REFERENCE="$$$$(sed -n 's/^probe //p' $(CORRELATION_DIR)/sta_$(1).txt)" \
	  OUT=$(CORRELATION_DIR)/layout_$(1).txt $(TARGET_TIMEOUT) $(LAYOUT) scripts/timer_correlation.tcl \
	  > $(CORRELATION_DIR)/layout_$(1).log 2>&1 || { tail -5 $(CORRELATION_DIR)/layout_$(1).log; exit 2; }
timer-correlation-aligned-$(1):
	$(call correlation_inputs,$(1)) ALIGN=1 REFERENCE="$$$$(sed -n 's/^probe //p' $(CORRELATION_DIR)/sta_$(1).txt)" \
	  OUT=$(CORRELATION_DIR)/aligned_$(1).txt $(TARGET_TIMEOUT) $(LAYOUT) scripts/timer_correlation.tcl \
	  > $(CORRELATION_DIR)/aligned_$(1).log 2>&1 || { tail -5 $(CORRELATION_DIR)/aligned_$(1).log; exit 2; }
endef
$(foreach corner,SS FF,$(eval $(call correlation_corner,$(corner))))
