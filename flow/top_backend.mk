# Clock tree to GDS and sign-off of the top, after the Makefile and
# flow/backend.mk

TOP_LIB := flow/lib/stage.tcl flow/lib/backend.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl \
  flow/lib/clock_trunk.tcl flow/lib/top_stage.tcl flow/lib/macros.tcl flow/lib/outline.tcl \
  flow/lib/port_budgets.tcl
TOP_OUT := build/top_backend

# The partition's views and GDS are read where they stand and are no
# prerequisites here, so that no target of the top remakes the partition.
# After a new partition layout, make the top's stages again with -B.
PARTITION_VIEWS := build/link_pair/link_pair.lef $(foreach corner,ss tt ff,build/link_pair/link_pair_$(corner).lib)
PARTITION_GDS := build/link_pair/final.gds
need_files = @for file in $(1); do test -f $$file || { echo "$$file is missing" >&2; exit 1; }; done

.PHONY: cts-els route-els final-els signoff-els

cts-els: build/els/cts.odb ;
route-els: build/els/route.odb ;
final-els: build/els/final.gds ;

build/els/cts.odb: build/els/place.odb flow/els/cts.tcl $(TOP_LIB)
	$(call need_files,$(PARTITION_VIEWS))
	$(call layout_stage,els,cts)
	@cat build/els/reports/cts_summary.rpt

build/els/route.odb: build/els/cts.odb flow/els/route.tcl $(TOP_LIB)
	$(call layout_stage,els,route)

build/els/final.def build/els/final.odb build/els/final.v &: build/els/route.odb \
    flow/els/finish.tcl $(TOP_LIB)
	$(call layout_stage,els,finish)

# The kit ships no layout of the SRAM, so it stands in the GDS as an empty
# cell under its own name, which sign-off takes as a black box drawn by its
# LEF pins. The partition comes in from its own routed GDS.
$(TOP_OUT)/fakeram7_256x32.gds:
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.dbu = 0.00025; \
	  layout.create_cell("fakeram7_256x32"); layout.write("$@")'

TOP_GDS_LEFS := $(GDS_LEFS) $(KIT)/lef/fakeram7_256x32.lef build/link_pair/link_pair.lef
TOP_GDS_CELLS := $(GDS_CELLS) $(TOP_OUT)/fakeram7_256x32.gds $(PARTITION_GDS)

build/els/final.gds: build/els/final.def scripts/gds_merge.py $(TOP_OUT)/fakeram7_256x32.gds
	$(call need_files,$(PARTITION_GDS) build/link_pair/link_pair.lef)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --tech $(KIT)/KLayout/asap7.lyt --out $@ \
	  --vias V1,V2,V3,V4,V5,V6 $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) \
	  > build/els/gds.log 2>&1 || { tail -20 build/els/gds.log; exit 1; }
	@tail -2 build/els/gds.log

# Whole sign-off of the top, one whole run on the machine at a time. It needs
# the partition's own run (signoff-link_pair). SIGNOFF_ARGS as for the
# partition.
signoff-els: build/els/final.gds
	@if ps -eo args | grep -E '(^|/| )signoff run ' | grep -v -e '--only' -e grep | grep -q .; then \
	  echo "another whole sign-off run is in progress" >&2; exit 1; fi
	@mkdir -p $(TOP_OUT)
	$(TIME) -o $(TOP_OUT)/signoff_els.time signoff run signoff/els.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(TOP_OUT)/signoff_els > $(TOP_OUT)/signoff_els.log 2>&1; \
	  status=$$?; tail -40 $(TOP_OUT)/signoff_els.log; exit $$status
