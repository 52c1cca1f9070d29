# Release 1.2 testbench checks, on the patched copies of its RTL and bench.
# Only release 1.2's Makefile (commit 1e6e74a, tag v1.2) includes this file.
.PHONY: eco-bench eco-bench-case eco-bench-held-case

ECO_BENCH_DIR ?= build/eco_bench

# Every run of the patched bench on the ECO's RTL
eco-bench: $(ECO_SOURCES)
	scripts/run_bench.sh -d designs/els_eco.json -o $(ECO_BENCH_DIR)/rtl

# The patched bench on release 1.1.1's RTL must fail with 1, not 2, and on
# the scan words alone, from the first tx edge after scan_en rises.
ECO_CASE_DESIGN ?= tests/cases/eco_bench_release_1_1_1.json
ECO_CASE_LOG := $(ECO_BENCH_DIR)/case/run.test=core_reset.log

eco-bench-case: $(ECO_DIR)/tb/els_tb.sv
	@mkdir -p $(ECO_BENCH_DIR)/case
	scripts/run_bench.sh -d $(ECO_CASE_DESIGN) -o $(ECO_BENCH_DIR)/case core_reset \
	  > $(ECO_BENCH_DIR)/case/case.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  test=core_reset ' $(ECO_BENCH_DIR)/case/case.log
	grep -m 2 '^ERROR .*\[scan words\] link [0-7] sent code .* at tx edge 1 after scan_en rose' $(ECO_CASE_LOG)
	grep '^CHECK scan words  *[0-9]* checked, [1-9][0-9]* failed' $(ECO_CASE_LOG)
	! grep '^CHECK ' $(ECO_CASE_LOG) | grep -v '^CHECK scan words ' | grep -v ' 0 failed$$'

# The ECO's RTL with words that stay idle once scan_en has been high must
# fail with 1 on the abort words and the traffic after the scan phase, and
# not on the scan words.
ECO_HELD_DIR := $(ECO_BENCH_DIR)/held_case
ECO_HELD_LOG := $(ECO_HELD_DIR)/run.test=core_reset.log

eco-bench-held-case: $(ECO_SOURCES)
	rm -rf $(ECO_HELD_DIR)
	mkdir -p $(ECO_HELD_DIR)/src/build/eco/rtl
	cp -r rtl $(ECO_HELD_DIR)/src/rtl
	patch --quiet --no-backup-if-mismatch --reject-file=- -o - $(ECO_DIR)/rtl/link_pair.v tests/cases/eco_words_held_idle.patch \
	  > $(ECO_HELD_DIR)/src/build/eco/rtl/link_pair.v
	scripts/run_bench.sh -d designs/els_eco.json -r $(ECO_HELD_DIR)/src -o $(ECO_HELD_DIR) core_reset \
	  > $(ECO_HELD_DIR)/case.log 2>&1; test $$? -eq 1
	grep -m 1 '^ERROR .*\[scan words\] link [0-7] sent no abort word within' $(ECO_HELD_LOG)
	grep -m 1 '^ERROR .*\[scan words\] link [0-7] sent no cell in the 600 cycles' $(ECO_HELD_LOG)
	! grep 'after scan_en rose' $(ECO_HELD_LOG)
