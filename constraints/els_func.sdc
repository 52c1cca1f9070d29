# els, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
foreach pair {0 1 2 3} {
    create_clock -name tx_clk$pair -period 1204.5 [get_ports tx_clk$pair]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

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

# Descriptors
set_input_delay {*}$core -max 530 [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$core -max 530 [get_ports desc_ready*]
set_output_delay {*}$core -min 0 [get_ports desc_ready*]

# Pause masks
set_input_delay {*}$core -max 530 [get_ports pause_mask*]
set_input_delay {*}$core -min 0 [get_ports pause_mask*]

# Read requests and read data
set_output_delay {*}$core -max 590 [get_ports rd_req_*]
set_output_delay {*}$core -min 0 [get_ports rd_req_*]
set_input_delay {*}$core -max 590 [get_ports {rd_data rd_data_valid}]
set_input_delay {*}$core -min 0 [get_ports {rd_data rd_data_valid}]

# Handle release
set_input_delay {*}$core -max 470 [get_ports release_ready]
set_input_delay {*}$core -min 0 [get_ports release_ready]
set_output_delay {*}$core -max 470 [get_ports {release_valid release_handle*}]
set_output_delay {*}$core -min 0 [get_ports {release_valid release_handle*}]

# SerDes words
foreach pair {0 1 2 3} {
    set tx [at_mean_arrival tx_clk$pair]
    set words [get_ports [list tx_word[expr {2 * $pair}] tx_word[expr {2 * $pair + 1}]]]
    set_output_delay {*}$tx -max 420 $words
    set_output_delay {*}$tx -min 0 $words
}

# Scan ports
# Chain 3p+2 runs on tx_clk of pair p, every other chain on core_clk.
foreach chain {0 1 3 4 6 7 9 10 12 13 14 15} {
    set_input_delay {*}$core -max 530 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$core -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$core -max 530 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$core -min 0 [get_ports scan_out\[$chain\]]
}
foreach pair {0 1 2 3} {
    set tx [at_mean_arrival tx_clk$pair]
    set chain [expr {3 * $pair + 2}]
    set_input_delay {*}$tx -max 530 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$tx -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$tx -max 530 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$tx -min 0 [get_ports scan_out\[$chain\]]
}

# Core reset
# core_rst_n has no timing to core_clk and goes only into the top's reset
# synchronizer, so its wire is bounded to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous pin has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports core_rst_n]

# SerDes resets
# Each tx_rst_n runs from its pin to its partition, which synchronizes it into
# both of its clocks. The wire is bounded to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports tx_rst_n*]
# An asynchronous pin has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports tx_rst_n*]
