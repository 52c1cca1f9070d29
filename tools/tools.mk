# Tool commands of the flow, included by the Makefile

THREADS := 8

# Synthesis: gatesyn runs tools/synth.tcl with the level, top, SDC, output
# folder, thread count and RTL files as words.
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr takes the OpenROAD scripts under flow/. The top's tree and
# route stages source its repair settings from REPAIR_SETTINGS.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
export REPAIR_SETTINGS := $(CURDIR)/tools/repair_settings.tcl
# The partition's placement first repairs setup on failing paths alone, with
# the options in NARROW_REPAIR_SETTINGS.
export NARROW_REPAIR_SETTINGS := $(CURDIR)/tools/narrow_repair.tcl
# The partition's lagged hold pass pads only ends that miss, with the
# options in LAGGED_HOLD_SETTINGS.
export LAGGED_HOLD_SETTINGS := $(CURDIR)/tools/lagged_hold.tcl

# Equivalence: tools/equivalence.sh takes the level, top, netlist, synthesis
# stages folder, work folder and RTL files as words.
EQUIVALENCE = THREADS=$(THREADS) tools/equivalence.sh
