# Project checks beyond the sign-off command, and the CI entry point.
# Included by the Makefile.

.PHONY: ci four-state four-state-case latency latency-case scan-shift-link_pair scan-shift-els scan-shift-case
.PHONY: scan-shift-idle-case idle-word-timing idle-word-timing-case
.PHONY: fifo-occupancy fifo-occupancy-case quiet-window-case chains-link_pair chains-els

# Continuous integration: every step, then the pass and fail counts
ci:
	scripts/ci.sh

SIM_CHECK := tools/sim_check.sh

# Four-state simulation: no control output unknown after reset
four-state:
	$(SIM_CHECK) four_state

four-state-case:
	$(SIM_CHECK) four_state $(CURDIR)/tests/cases/four_state_unreset_fill.patch > build/four_state_case.log 2>&1; test $$? -eq 1
	grep -q '^FOUR-STATE FAIL' build/four_state_case.log

# Pick to first word in staging, at most 13 core cycles
latency:
	$(SIM_CHECK) latency

latency-case:
	$(SIM_CHECK) latency $(CURDIR)/tests/cases/latency_no_request.patch > build/latency_case.log 2>&1; test $$? -eq 1
	grep -q '^LATENCY FAIL' build/latency_case.log

# Occupancy rule of every tx FIFO in every testbench run. The case must be
# caught in link 1's FIFO of some pair.
FIFO_OCCUPANCY := scripts/fifo_occupancy.sh
FIFO_OCCUPANCY_DIR ?= build/fifo_occupancy

fifo-occupancy:
	$(FIFO_OCCUPANCY) -o $(FIFO_OCCUPANCY_DIR)

fifo-occupancy-case:
	@mkdir -p $(FIFO_OCCUPANCY_DIR)_case
	$(FIFO_OCCUPANCY) -o $(FIFO_OCCUPANCY_DIR)_case/work tests/cases/fifo_occupancy_read_sync_stuck.patch \
	  > $(FIFO_OCCUPANCY_DIR)_case/case.log 2>&1; test $$? -eq 1
	grep -q '^FIFO-OCCUPANCY FAIL' $(FIFO_OCCUPANCY_DIR)_case/case.log
	grep '^  test=.*g_link\[1\]\.u_fifo at .*: write side counts' $(FIFO_OCCUPANCY_DIR)_case/case.log
	! grep -q 'g_link\[0\]\.u_fifo at ' $(FIFO_OCCUPANCY_DIR)_case/case.log

# Scan chains of a level's final layout: each on one clock, and none ending
# on a synchronizer's first stage. The case moves such a stage to the end of
# its chain and must fail with 1. CI runs both on the placed layout with
# CHAIN_STAGE=place.
CHAIN_STAGE ?= final
CHAIN_CHECK = LEVEL=$(1) DEF=build/$(1)/$(CHAIN_STAGE).def CHECKS=chains $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

chains-link_pair: build/link_pair/$(CHAIN_STAGE).odb
	$(call CHAIN_CHECK,link_pair)

chains-els: build/els/$(CHAIN_STAGE).odb build/link_pair/link_pair.lef
	$(call CHAIN_CHECK,els)

chains-case-%: build/%/$(CHAIN_STAGE).odb build/link_pair/link_pair.lef
	CASE=tests/cases/chain_end_sync.tcl $(call CHAIN_CHECK,$*) > build/$*/chains_case.log; test $$? -eq 1
	grep -q '^FAIL chains: chain [0-9]* ends on the synchronizer stage .*stage1' build/$*/chains_case.log

# Quiet window after a core reset. The case's partitions pick one cycle early,
# which only the testbench's read request check can see.
QUIET_CASE_DIR ?= build/quiet_window_case

quiet-window-case:
	rm -rf $(QUIET_CASE_DIR)
	mkdir -p $(QUIET_CASE_DIR)
	cp -r rtl $(QUIET_CASE_DIR)/rtl
	cd $(QUIET_CASE_DIR) && patch -p1 --quiet < $(CURDIR)/tests/cases/quiet_window_one_early.patch
	scripts/run_bench.sh -r $(QUIET_CASE_DIR) -o $(QUIET_CASE_DIR)/bench core_reset \
	  > $(QUIET_CASE_DIR)/case.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  test=core_reset ' $(QUIET_CASE_DIR)/case.log
	grep -m 2 '^ERROR .*\[resets\] read request in cycle .* so none may come before cycle' \
	  $(QUIET_CASE_DIR)/bench/run.test=core_reset.log

# Scan shift through every chain of the routed netlists, with every SerDes
# word 0 while scan_en is high and equal to its register in the capture
# cycle. CI, which builds the partition only through placement, runs it on
# the placed one with SCAN_STAGE=place.
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_STAGE ?= final

scan-shift-link_pair: build/link_pair/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) link_pair build/link_pair/$(SCAN_STAGE).def --idle-words

scan-shift-els: build/els/$(SCAN_STAGE).odb build/link_pair/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) els build/els/$(SCAN_STAGE).def --link build/link_pair/$(SCAN_STAGE).def --idle-words

# The check must fail with 1, not 2, on chain 1 alone. The word check's case
# runs with it on the placed partition.
scan-shift-case: build/link_pair/place.odb scan-shift-idle-case
	@mkdir -p build/scan_shift
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --edit tests/cases/scan_shift_enable_low.py \
	  --out build/scan_shift/link_pair_case > build/scan_shift/case.log; test $$? -eq 1
	grep -q '^chain 1: .*FAIL' build/scan_shift/case.log
	test $$(grep -c '^chain [02]: .*PASS' build/scan_shift/case.log) -eq 2

# The word check must fail with 1, not 2, on three faults in the placed
# netlist: tx_word1[7] not gated, tx_word0[3] gated from tx_word0[4]'s
# register, and the gates of tx_word0[100] to [131] a cycle late, which only
# the samples as scan_en rises and in capture can see.
SCAN_CASE_DIR := build/scan_shift/cases

scan-shift-idle-case: build/link_pair/place.odb
	@mkdir -p $(SCAN_CASE_DIR)
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --idle-words --edit tests/cases/scan_shift_word_faults.py \
	  --out $(SCAN_CASE_DIR)/idle > $(SCAN_CASE_DIR)/idle.log; test $$? -eq 1
	grep -q '^  FAIL tx_word0\[3\]: driven from g_link\[0\]\.u_fifo\.tx_word\[4\]' $(SCAN_CASE_DIR)/idle.log
	grep -q '^words as scan_en rises: .*FAIL, .* on 33 bits' $(SCAN_CASE_DIR)/idle.log
	grep -q '^words in shift: .*FAIL, .* on 1 bit (tx_word1\[7\])' $(SCAN_CASE_DIR)/idle.log
	grep -q '^words in capture: .*FAIL, .* not as their registers (tx_word0\[1[0-3][0-9]\] = ' $(SCAN_CASE_DIR)/idle.log
	test $$(grep -c '^chain [012]: .*PASS' $(SCAN_CASE_DIR)/idle.log) -eq 3

# Words idle before the earliest first shift edge, on the routed partition's
# netlist and parasitics at SS and FF. The case slows the gate in front of
# tx_word0[0] by 2 ns and must fail with 1, not 2.
IDLE_WORDS_DIR := build/idle_word_timing
IDLE_WORDS_STA = NETLIST=build/link_pair/final.v SPEF=build/link_pair/final.spef sta -no_splash -exit scripts/idle_word_timing.tcl

idle-word-timing: build/link_pair/final.v build/link_pair/final.spef
	@mkdir -p $(IDLE_WORDS_DIR)
	@status=0; for corner in SS FF; do \
	  CORNER=$$corner REPORT=$(IDLE_WORDS_DIR)/$$corner.rpt $(IDLE_WORDS_STA) > $(IDLE_WORDS_DIR)/$$corner.log 2>&1; \
	  code=$$?; if [ $$code -eq 0 ]; then cat $(IDLE_WORDS_DIR)/$$corner.rpt; else tail -8 $(IDLE_WORDS_DIR)/$$corner.log; fi; \
	  [ $$code -gt $$status ] && status=$$code; done; exit $$status

idle-word-timing-case: build/link_pair/final.v build/link_pair/final.spef
	@mkdir -p $(IDLE_WORDS_DIR)
	CORNER=SS REPORT=$(IDLE_WORDS_DIR)/case.rpt CASE=tests/cases/idle_word_slow_gate.tcl $(IDLE_WORDS_STA) \
	  > $(IDLE_WORDS_DIR)/case.log 2>&1; test $$? -eq 1
	grep -q '^IDLE WORD TIMING FAIL' $(IDLE_WORDS_DIR)/case.log

# README pictures of the routed layouts, reduced to a small palette
doc/images/%_routed.png: build/%/final.def scripts/layout_picture.tcl
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$< PNG=build/pictures/$*_routed.png WIDTH=$(if $(filter els,$*),800,400) \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/pictures/$*.log 2>&1
	convert build/pictures/$*_routed.png -colors 64 PNG8:$@
