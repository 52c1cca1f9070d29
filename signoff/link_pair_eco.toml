# Mbale-ELS link-pair partition, release 1.2 ECO (link_pair_eco): the words
# held idle in scan shift, on the routed layout of release 1.1.1.
include = "signoff/link_pair.limits.toml"
design = "designs/link_pair_eco.json"

[files]
synth = "build/link_pair_eco/synth.v"
def = "build/link_pair_eco/final.def"
gds = "build/link_pair_eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/link_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_pair_shift.sdc"]

# Port budgets between the levels, derived in Timing constraints, section
# Partition budgets. Every signal is registered on both sides.
[[timing.port]]
name = "tx_word*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.220]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
modes = ["func"]
reason = "the SerDes reset pin enters a two-flop synchronizer on tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_fifo.write_gray", "*.u_fifo.read_gray"]
gated_by = ["u_reset_sync.core_flush", "u_reset_sync.u_serdes_sync.stage2", "u_reset_sync.u_core_flush_sync.stage2", "u_reset_sync.flush_hold", "u_reset_sync.flush_wait"]
reason = "Gray pointers of the tx FIFOs, whose synchronizers are cleared by the flush of their own side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.core_flush", "u_reset_sync.flush_echo", "u_reset_sync.flush_hold"]
reason = "levels of the flush handshake between the two clocks"

[[crossing]]
scheme = "qualified"
from = ["*.u_fifo.g_entry*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive by case analysis while the chains shift"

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

# The partition is tested where it stands, in the top's bench, which also
# carries the top's SRAM wrappers.
[[macro]]
name = "fakeram7_256x32"

# ECO
# The ECO puts an OR gate with scan_en in front of each word's output
# inverter, and a buffer tree for scan_en, on the routed layout of release
# 1.1.1. Every start cell keeps its place and size. The new cells and nets
# are named scan_idle_*. The words' logic, named by their pins, is the only
# start logic that changes, which is the ECO itself. The netlist is not
# kept, since the ECO moves the input of each word's output inverter (264
# start cells) from its register to the new gate, and logic holds the
# rest. The word pins' shapes are also held by the abstract, which make
# compares with the frozen one.
[frozen]
start = "build/link_pair/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["tx_word*"]
reason = "release 1.2 is a functional ECO on the routed partition of release 1.1.1, which changes the words' logic alone"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
