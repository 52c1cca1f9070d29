# Mbale-ELS link-pair partition (link_pair): limits from the specification.
kind = "block"
kit = "asap7"
# Planned 27,000 cells; this ceiling is twice that.
cells = 54000

[timing]
# Gray pointers and asynchronous resets: within one core_clk period.
max_delay_ns = 1.176

# core_clk 850 MHz from the chip PLL.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# tx_clk of this pair: 830.08 MHz plus 100 ppm.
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

[limits]
# 2.5% per rail, shared: 1.0% in each partition, 1.5% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 99.792 x 71.82 um with its north-edge notch, from 60%
# of the core with scan flops counted.
[[goal]]
figure = "die_area_um2"
max = 7168
