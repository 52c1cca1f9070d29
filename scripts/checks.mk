# Project checks beyond the sign-off command, and the CI entry point.
# Included by the Makefile.

.PHONY: ci four-state four-state-case latency latency-case scan-shift-link_pair scan-shift-els scan-shift-case
.PHONY: fifo-occupancy fifo-occupancy-case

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

# Scan shift through every chain of the routed netlists. CI, which builds
# the partition only through placement, runs it on the placed one with
# SCAN_STAGE=place.
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_STAGE ?= final

scan-shift-link_pair: build/link_pair/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) link_pair build/link_pair/$(SCAN_STAGE).def

scan-shift-els: build/els/$(SCAN_STAGE).odb build/link_pair/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) els build/els/$(SCAN_STAGE).def --link build/link_pair/$(SCAN_STAGE).def

# The check must fail with 1, not 2, on chain 1 alone.
scan-shift-case: build/link_pair/place.odb
	@mkdir -p build/scan_shift
	$(SCAN_SHIFT) link_pair build/link_pair/place.def --edit tests/cases/scan_shift_enable_low.py \
	  --out build/scan_shift/link_pair_case > build/scan_shift/case.log; test $$? -eq 1
	grep -q '^chain 1: .*FAIL' build/scan_shift/case.log
	test $$(grep -c '^chain [02]: .*PASS' build/scan_shift/case.log) -eq 2

# README pictures of the routed layouts, reduced to a small palette
doc/images/%_routed.png: build/%/final.def scripts/layout_picture.tcl
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$< PNG=build/pictures/$*_routed.png WIDTH=$(if $(filter els,$*),800,400) \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/pictures/$*.log 2>&1
	convert build/pictures/$*_routed.png -colors 64 PNG8:$@
