# link_pair, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name tx_clk -period 1204.5 [get_ports tx_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan off
# scan_en is low in mission mode, so the scan flops capture their D inputs and
# the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]

# Inputs from the top's registers
set from_top [get_ports {core_rst_n head_* pause_mask* stop rd_data* cfg_valid cfg_op* cfg_link cfg_addr* cfg_wdata* scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 250 $from_top
set_input_delay {*}$core -min 0 $from_top

# Outputs to the top's registers
set to_top [get_ports {pop_* rd_req_* done_* cfg_ack cfg_rdata* scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 220 $to_top
set_output_delay {*}$core -min 0 $to_top

# SerDes words and the tx scan chain
set_output_delay {*}$tx -max 420 [get_ports tx_word*]
set_output_delay {*}$tx -min 0 [get_ports tx_word*]
set_input_delay {*}$tx -max 250 [get_ports {scan_in[2]}]
set_input_delay {*}$tx -min 0 [get_ports {scan_in[2]}]
# The top delays tx_clk by about 180 ps for hold in shift and gives this
# output 530 ps, so it must leave the partition early (constraints document).
set_output_delay {*}$tx -max 980 [get_ports {scan_out[2]}]
set_output_delay {*}$tx -min 0 [get_ports {scan_out[2]}]

# Crossings from core_clk to tx_clk
# The FIFOs' Gray write pointers and the flush request and its echo cross into
# two-flop synchronizers, and a FIFO word is read on tx_clk only after its
# pointer has been synchronized. The clocks are asynchronous, so these paths
# are bounded to one core period without clock latency instead of being timed.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Hold across the asynchronous crossing from core_clk to tx_clk is not defined.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Crossings from tx_clk to core_clk
# The FIFOs' Gray read pointers and the tx side's flush level cross into
# two-flop synchronizers on core_clk, bounded like the other direction.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Hold across the asynchronous crossing from tx_clk to core_clk is not defined.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# SerDes reset
# tx_rst_n comes straight from the SerDes pin with no timing to either clock
# and goes only into a synchronizer, so its wire is bounded to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports tx_rst_n]
# An asynchronous pin has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports tx_rst_n]
