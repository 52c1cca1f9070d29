# Clock tree to GDS, partition views and sign-off, included by the Makefile

PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
KIT_VTS := L SL R
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SIGNOFF_JOBS := 4
BACKEND_LIB := flow/lib/backend.tcl flow/lib/port_budgets.tcl $(LAGGED_HOLD_SETTINGS)

.PHONY: signoff-link_pair

# Stages
cts-%: build/%/cts.odb ;
route-%: build/%/route.odb ;
finish-%: build/%/final.def ;
gds-%: build/%/final.gds ;
views-%: build/%/views.log ;

build/%/cts.odb: build/%/place.odb flow/%/cts.tcl $(BACKEND_LIB) flow/lib/scan_order.tcl
	$(call layout_stage,$*,cts)

build/%/route.odb: build/%/cts.odb flow/%/route.tcl $(BACKEND_LIB)
	$(call layout_stage,$*,route)

build/%/final.def build/%/final.odb build/%/final.v build/%/final.spef &: build/%/route.odb \
    flow/%/finish.tcl $(BACKEND_LIB)
	$(call layout_stage,$*,finish)

build/%/final.gds: build/%/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --tech $(KIT)/KLayout/asap7.lyt --out $@ \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }
	@tail -2 build/$*/gds.log

# Timing views from the routed layout, each corner in a session of its own.
# They take the place of the placement's views, at the same paths.
view_corner = VIEW_CORNER=$(2) FLOW_SDC=$(SDC_$(1)) $(TIME) -o build/$(1)/views_$(2).time \
	$(LAYOUT) flow/$(1)/views.tcl > build/$(1)/views_$(2).log 2>&1 \
	|| { tail -20 build/$(1)/views_$(2).log; exit 1; }

build/%/views.log: build/%/final.odb build/%/final.spef flow/%/views.tcl
	$(call view_corner,$*,SS)
	$(call view_corner,$*,TT)
	$(call view_corner,$*,FF)
	cat build/$*/views_SS.log build/$*/views_TT.log build/$*/views_FF.log > $@

# Sign-off of the partition from its routed layout and views.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-link_pair: build/link_pair/final.gds build/link_pair/views.log
	signoff run signoff/link_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/backend/signoff_link_pair
