# Mbale-ELS: synthesis to global placement for each level, with checks
include tools/tools.mk

SHELL := /bin/bash
LEVELS := link_pair els
OPENROAD := openroad
TIME := /usr/bin/time -f '%e s %M KB'

# Design files
design_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print($(2))')
$(foreach level,$(LEVELS),\
  $(eval TOP_$(level) := $(call design_field,$(level),d["top"]))\
  $(eval RTL_$(level) := $(call design_field,$(level)," ".join(d["files"])))\
  $(eval SDC_$(level) ?= $(call design_field,$(level),d["flow"]["sdc"][0])))

FLOW_LIB := $(wildcard flow/lib/*.tcl)

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: model bench rates-sweep rates-sweep-case signoff staging-link_pair route-trial-els ci-flow check-case-link_pair

# Stages
synth-%: build/%/synth.v ;
floorplan-%: build/%/floorplan.odb ;
power-%: build/%/power.odb ;
scan-%: build/%/scan.odb ;
place-%: build/%/place.odb ;

build/%/synth.v: tools/synth.tcl flow/lib/kit.tcl flow/%/setup.tcl $$(RTL_$$*) $$(SDC_$$*)
	@mkdir -p $(@D)
	$(TIME) -o $(@D)/synth.time $(SYNTHESIZE) $* $(TOP_$*) $(SDC_$*) $(@D) $(THREADS) $(RTL_$*) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.rpt

# Sizing trials of STAGING_ENTRIES, by parameter override. The flow itself
# builds the RTL's default.
STAGING_TRIALS := 13 14

staging-link_pair: $(foreach entries,$(STAGING_TRIALS),build/link_pair/staging_$(entries)/synth.v)
	@for entries in $(STAGING_TRIALS); do \
	  printf 'STAGING_ENTRIES %s: ' $$entries; \
	  awk '/^cells|^registers|^area/ {printf "%s %s  ", $$1, $$2} END {print ""}' \
	    build/link_pair/staging_$$entries/reports/synth_results.rpt; \
	done

build/link_pair/staging_%/synth.v: tools/synth.tcl flow/lib/kit.tcl flow/link_pair/setup.tcl $(RTL_link_pair) $(SDC_link_pair)
	@mkdir -p $(@D)
	SYNTH_PARAMETERS=STAGING_ENTRIES=$* $(SYNTHESIZE) link_pair $(TOP_link_pair) $(SDC_link_pair) $(@D) $(THREADS) \
	  $(RTL_link_pair) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

layout_stage = FLOW_SDC=$(SDC_$(1)) $(TIME) -o build/$(1)/$(2).time $(LAYOUT) flow/$(1)/$(2).tcl \
	> build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }

build/%/floorplan.odb: build/%/synth.v flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_LIB) $$(SDC_$$*)
	$(call layout_stage,$*,floorplan)

build/%/power.odb: build/%/floorplan.odb flow/%/power.tcl
	$(call layout_stage,$*,power)

build/%/scan.odb: build/%/power.odb flow/%/scan.tcl
	$(call layout_stage,$*,scan)

build/%/place.odb: build/%/scan.odb flow/%/place.tcl
	$(call layout_stage,$*,place)
	@cat build/$*/reports/place_size.rpt build/$*/reports/place_summary.rpt

build/link_pair/place.odb: $(NARROW_REPAIR_SETTINGS)

# Partition abstract and timing views for the top, one corner a session. The
# top is placed with the slow view of the placed partition. The typical and
# fast views serve the top's early sign-off until views of the routed
# partition replace them.
build/link_pair/link_pair.lef: build/link_pair/place.odb flow/link_pair/abstract.tcl flow/lib/abstract.tcl
	$(call layout_stage,link_pair,abstract)

build/link_pair/link_pair_%.lib: build/link_pair/place.odb flow/link_pair/timing_view.tcl
	CORNER=$(shell echo $* | tr a-z A-Z) FLOW_SDC=$(SDC_link_pair) $(LAYOUT) flow/link_pair/timing_view.tcl \
	  > build/link_pair/timing_view_$*.log 2>&1 || { tail -20 build/link_pair/timing_view_$*.log; exit 1; }

build/els/floorplan.odb: build/link_pair/link_pair.lef build/link_pair/link_pair_ss.lib
early-els: build/link_pair/link_pair_tt.lib build/link_pair/link_pair_ff.lib

# Routing trial of the top: pin access and global route over the SRAMs
route-trial-els: build/els/route_trial.log ;

build/els/route_trial.log: build/els/place.odb flow/els/route_trial.tcl
	FLOW_SDC=$(SDC_els) $(TIME) -o build/els/route_trial.time $(LAYOUT) flow/els/route_trial.tcl \
	  > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@sed -n '/Final congestion report/,/^Total/p' $@

# Checks and pictures
check-%: build/%/place.odb
	LEVEL=$* DEF=build/$*/place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-flow-%: build/%/place.odb
	LEVEL=$* DEF=build/$*/place.def SDC=$(SDC_$*) $(OPENROAD) -no_splash -exit scripts/check_flow.tcl

equivalence-%: build/%/place.odb
	$(EQUIVALENCE) $* $(TOP_$*) build/$*/place.v build/$*/synth_stages build/$*/equivalence $(RTL_$*)

# CI: the partition's flow through placement, its constraints, placement and
# supplies, and its placed netlist against the RTL
ci-flow: check-flow-link_pair equivalence-link_pair

# Each check must fail, with 1 and not 2, on a case of known faults.
check-case-link_pair: build/link_pair/place.odb build/link_pair/link_pair.lef
	LEVEL=link_pair DEF=build/link_pair/place.def CASE=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > build/link_pair/check_case.log; test $$? -eq 1
	grep -q '^FAIL pins: rd_data\[5\] is not on the north edge' build/link_pair/check_case.log
	grep -q '^FAIL pins: stop is not on the notch edge' build/link_pair/check_case.log
	grep -q '^FAIL supplies' build/link_pair/check_case.log
	grep -q '^FAIL chains' build/link_pair/check_case.log
	LEVEL=link_pair DEF=build/link_pair/place.def CHECKS=utilization PENDING=tests/cases/placed_utilization_pending \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > build/link_pair/check_pending_case.log; test $$? -eq 1
	grep -q '^FAIL utilization: .*, above the 62.90% listed' build/link_pair/check_pending_case.log
	LEVEL=link_pair DEF=build/link_pair/place.def SDC=$(SDC_link_pair) CASE=tests/cases/flow_faults.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_flow.tcl > build/link_pair/check_flow_case.log; test $$? -eq 1
	grep -q '^FAIL constraints: get_ports head_valid_missing matches nothing' build/link_pair/check_flow_case.log
	grep -q '^FAIL endpoints: done_valid is not timed' build/link_pair/check_flow_case.log
	grep -q '^FAIL placement' build/link_pair/check_flow_case.log
	grep -q '^FAIL supplies' build/link_pair/check_flow_case.log
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' build/link_pair/place.v > build/link_pair/place_fault.v
	$(EQUIVALENCE) link_pair $(TOP_link_pair) build/link_pair/place_fault.v build/link_pair/synth_stages build/link_pair/equivalence_case $(RTL_link_pair) \
	  > build/link_pair/equivalence_case.log 2>&1; test $$? -eq 1
	$(OPENROAD) -no_splash -exit tests/cases/abstract_raw.tcl > build/link_pair/abstract_case.log 2>&1; test $$? -eq 1
	grep -q 'obstructs the notch' build/link_pair/abstract_case.log

early-%: build/%/place.odb signoff/%.toml
	signoff run signoff/$*.toml -j $(THREADS) --early build/$*/place.def --out build/flow/early_$*

picture-%: build/%/place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=build/$*/place.def PNG=build/$*/place.png \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/$*/picture.log 2>&1

# Models, bench and sign-off
model:
	$(MAKE) -C model

bench:
	scripts/run_bench.sh

# The multicast entries of the specification's "Sustained rates" over seeds 1
# to 1,024 of test=rates, and the figure that its rule gives each entry. The
# case must read a complete run, and fail on one that lacks a link's line and
# on one with an error of the bench.
RATES_SWEEP_CASE := tests/cases/rates_sweep

rates-sweep:
	python3 scripts/rates_sweep.py --seeds 1-1024 --jobs $(THREADS) --out build/rates_sweep

rates-sweep-case:
	python3 $(RATES_SWEEP_CASE)/write_runs.py build/rates_sweep_case
	python3 scripts/rates_sweep.py --seeds 1-1 --logs build/rates_sweep_case > build/rates_sweep_case/good.txt
	grep -q '^2      2         0.444 ' build/rates_sweep_case/good.txt
	python3 scripts/rates_sweep.py --seeds 1-2 --logs build/rates_sweep_case > build/rates_sweep_case/bad.txt 2>&1; test $$? -eq 1
	grep -q 'seed_2.log: 7 link lines before: RATE multicast to 2 links, 2 fragments' build/rates_sweep_case/bad.txt
	python3 scripts/rates_sweep.py --seeds 3-3 --logs build/rates_sweep_case > build/rates_sweep_case/error.txt 2>&1; test $$? -eq 1
	grep -q '^  seed 3: ERROR .*\[round robin\] link 5 picked class 5' build/rates_sweep_case/error.txt

# Every level from a clean checkout to GDS, the sign-off command on each (the
# partition first, since the top's run needs its verdict), then the project's
# own checks on the layouts and the hand-off views from them. Whole sign-off
# runs go one at a time; the top's layout, the simulations and the floorplan
# and chain checks run beside them. Each step's wall time and peak memory go
# to build/signoff_steps.
STEP_DIR := build/signoff_steps
step_time = $(TIME) -o $(STEP_DIR)/$(1).time
SIMULATIONS := four-state latency fifo-occupancy scan-shift-link_pair scan-shift-els idle-word-timing \
  idle-word-timing-case check-link_pair check-els chains-link_pair chains-els chains-case-link_pair chains-case-els

signoff:
	@mkdir -p $(STEP_DIR)
	@git rev-parse HEAD > $(STEP_DIR)/commit; git status --porcelain --untracked-files=no | head -5 > $(STEP_DIR)/changes
	$(call step_time,partition_layout) $(MAKE) finish-link_pair gds-link_pair views-link_pair
	$(call step_time,partition_signoff) $(MAKE) signoff-link_pair & \
	  $(call step_time,top_layout) $(MAKE) final-els; top=$$?; wait $$!; partition=$$?; \
	  test $$top -eq 0 && test $$partition -eq 0
	$(call step_time,top_signoff) $(MAKE) signoff-els & \
	  $(call step_time,simulations) $(MAKE) -k $(SIMULATIONS) > $(STEP_DIR)/simulations.log 2>&1; \
	  simulations=$$?; wait $$!; top=$$?; \
	  cat $(STEP_DIR)/simulations.log; test $$top -eq 0 && test $$simulations -eq 0
	$(call step_time,targets) $(MAKE) -k -j 3 flat-timing clock-targets hold-share level-figures tx-word-hold word-slack; \
	  status=$$?; $(call step_time,handoff) $(MAKE) handoff && exit $$status

# Back ends, project checks and CI
include flow/backend.mk
include flow/top_backend.mk
include scripts/checks.mk
include scripts/targets.mk
include flow/handoff.mk
include scripts/abstract.mk
