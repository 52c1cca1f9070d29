# Project checks beyond the sign-off command, and the CI entry point.
# Included by the Makefile.

.PHONY: ci four-state four-state-case latency latency-case scan-shift-link_pair scan-shift-els scan-shift-case
.PHONY: scan-shift-link_pair-eco scan-shift-els-eco scan-shift-words-case scan-shift-idle-case scan-shift-stand-in
.PHONY: fifo-occupancy fifo-occupancy-case quiet-window-case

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

# Scan shift through every chain of the routed netlists. CI, which builds
# the partition only through placement, runs it on the placed one with
# SCAN_STAGE=place.
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_STAGE ?= final

scan-shift-link_pair: build/link_pair/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) link_pair build/link_pair/$(SCAN_STAGE).def

scan-shift-els: build/els/$(SCAN_STAGE).odb build/link_pair/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) els build/els/$(SCAN_STAGE).def --link build/link_pair/$(SCAN_STAGE).def

# Release 1.2's ECO'd netlists, where every word must be 0 while scan_en is
# high and must show its register in the capture cycle
scan-shift-link_pair-eco: build/link_pair_eco/final.odb
	$(SCAN_SHIFT) link_pair_eco build/link_pair_eco/final.def --idle-words

scan-shift-els-eco: build/els_eco/final.odb build/link_pair_eco/final.odb
	$(SCAN_SHIFT) els_eco build/els_eco/final.def --link build/link_pair_eco/final.def --idle-words

# The check must fail with 1, not 2, on chain 1 alone. The word check's
# cases below run with it, so that CI, which has no ECO'd layout, sees them.
scan-shift-case: build/link_pair/place.odb scan-shift-words-case scan-shift-idle-case scan-shift-stand-in
	@mkdir -p build/scan_shift
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --edit tests/cases/scan_shift_enable_low.py \
	  --out build/scan_shift/link_pair_case > build/scan_shift/case.log; test $$? -eq 1
	grep -q '^chain 1: .*FAIL' build/scan_shift/case.log
	test $$(grep -c '^chain [02]: .*PASS' build/scan_shift/case.log) -eq 2

# Release 1.1.1 carries scan data on its words, so the word check must fail
# with 1 on them while the chains and the capture cycle pass.
SCAN_CASE_DIR := build/scan_shift/cases

scan-shift-words-case: build/link_pair/place.odb
	@mkdir -p $(SCAN_CASE_DIR)
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --idle-words --out $(SCAN_CASE_DIR)/words \
	  > $(SCAN_CASE_DIR)/words.log; test $$? -eq 1
	grep -q '^words in shift: .*FAIL, .* on 264 bits' $(SCAN_CASE_DIR)/words.log
	grep -q '^words in capture: .*PASS' $(SCAN_CASE_DIR)/words.log
	test $$(grep -c '^chain [012]: .*PASS' $(SCAN_CASE_DIR)/words.log) -eq 3

# A stand-in for the ECO on the placed netlist must pass, and with three
# faults fail on each: tx_word1[7] without a gate, tx_word0[3] gated from
# tx_word0[4]'s register, and the 32 gates of tx_word0[100] to [131] a cycle
# late, which only the samples as scan_en rises and in capture can see.
scan-shift-stand-in: build/link_pair/place.odb
	@mkdir -p $(SCAN_CASE_DIR)
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --idle-words --edit tests/cases/scan_shift_idle_gates.py \
	  --out $(SCAN_CASE_DIR)/stand_in > $(SCAN_CASE_DIR)/stand_in.log
	grep -q '^words: 264 bits .* 264 driven from their own registers, 264 with scan_en' $(SCAN_CASE_DIR)/stand_in.log

scan-shift-idle-case: build/link_pair/place.odb
	@mkdir -p $(SCAN_CASE_DIR)
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --idle-words --edit tests/cases/scan_shift_idle_faults.py \
	  --out $(SCAN_CASE_DIR)/idle > $(SCAN_CASE_DIR)/idle.log; test $$? -eq 1
	grep -q '^  FAIL tx_word0\[3\]: driven from g_link\[0\]\.u_fifo\.tx_word\[4\]' $(SCAN_CASE_DIR)/idle.log
	grep -q '^words as scan_en rises: .*FAIL, .* on 33 bits' $(SCAN_CASE_DIR)/idle.log
	grep -q '^words in shift: .*FAIL, .* on 1 bit (tx_word1\[7\])' $(SCAN_CASE_DIR)/idle.log
	grep -q '^words in capture: .*FAIL, .* not as their registers' $(SCAN_CASE_DIR)/idle.log
	test $$(grep -c '^chain [012]: .*PASS' $(SCAN_CASE_DIR)/idle.log) -eq 3

# README pictures of the routed layouts, reduced to a small palette
doc/images/%_routed.png: build/%/final.def scripts/layout_picture.tcl
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$< PNG=build/pictures/$*_routed.png WIDTH=$(if $(filter els,$*),800,400) \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/pictures/$*.log 2>&1
	convert build/pictures/$*_routed.png -colors 64 PNG8:$@
