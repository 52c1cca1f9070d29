# Mbale-ELS top level (els): limits from the specification.
kind = "block"
kit = "asap7"
# Planned 16,000 cells of the top's own; this ceiling is twice that.
cells = 32000

[timing]
# Gray pointers and asynchronous resets: within one core_clk period.
max_delay_ns = 1.176

# core_clk 850 MHz from the chip PLL.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# tx_clk0 to tx_clk3: 830.08 MHz plus 100 ppm.
[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

# Scan shift: 100 MHz on every clock port, as one clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# North edge, on core_clk. The minimum delay is taken as 0.
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "pause_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "rd_req_*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "release_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# South edge, on each pair's tx_clk.
[[timing.port]]
name = "tx_word*"
modes = ["func"]
output_ns = [0.0, 0.420]

# Scan shift, every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port and mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
# 2.5% per rail, shared: 1.5% at the top, 1.0% in each partition.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0

# One 128-bit word per link per core cycle: no tx_clk cycle idle under backlog.
[[goal]]
figure = "bench_line_rate_permille"
min = 1000

# Outline at RTL freeze: 436.752 x 110.16 um (about 4:1), from 60% in each
# partition and 54% at the top, with upright SRAMs in the partitions' notches.
[[goal]]
figure = "die_area_um2"
max = 48113
