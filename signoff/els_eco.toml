# Mbale-ELS top level, release 1.2 ECO (els_eco): release 1.1.1's routed top
# with the ECO'd partitions, which hold the words idle in scan shift.
include = "signoff/els.limits.toml"
design = "designs/els_eco.json"

[files]
synth = "build/els/synth.v"
def = "build/els_eco/final.def"
gds = "build/els_eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/els_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/els_shift.sdc"]

# Scan ports in mission mode sit among the north-edge pins, on the clock of
# their chain, with the descriptors' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "link_pair"
lef = "build/link_pair_eco/link_pair.lef"
gds = "build/link_pair_eco/final.gds"
lib = { slow = "build/link_pair_eco/link_pair_ss.lib", typical = "build/link_pair_eco/link_pair_tt.lib", fast = "build/link_pair_eco/link_pair_ff.lib" }
report = "build/backend/signoff_link_pair_eco/report.json"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin enters the two-flop reset synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["tx_rst_n*"]
to = ["u_pair*"]
modes = ["func"]
reason = "each SerDes reset pin goes straight to its partition, which synchronizes it into both of its clocks"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "tx_rst_n*"]
modes = ["shift"]
reason = "the resets are held inactive by case analysis while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so only the layout has the chains"

# Power
[power]
mode = "func"
workload = "test=workload"

# ECO
# The top's layout is release 1.1.1's: its ECO stage writes the same
# database again with the ECO'd partition's views.
[frozen]
start = "build/els/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "release 1.2 changes the partitions alone, so the top must stay exactly as release 1.1.1 built it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
