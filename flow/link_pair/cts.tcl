# link_pair clock trees, then setup and hold repair on the built trees
source flow/link_pair/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl

# Both modes at the slow and the fast corner
set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
open_mode_stage place $modes {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [kit_vt_cells SL]

# Input buffers
# Every input that switches meets a buffer first, so the top sees one known
# load at each pin.
puts "input buffers [buffer_input_ports BUFx2_ASAP7_75t_L]"

# Output buffers
# Each SerDes word bit leaves through its gate with scan_en, which would
# otherwise drive the pin itself.
puts "output buffers [buffer_output_ports BUFx2_ASAP7_75t_L]"
detailed_placement

# Clock trees
# Skew is bounded below the specification's 40 ps for core_clk, with room
# for the routed wires. Without a bound the tree builder spends skew on
# timing.
set tree_max_skew 25
clock_tree_synthesis -max_skew $tree_max_skew -no_inverters
report_cts -out_file $build_dir/reports/cts_tree.rpt

# tx_clk delayed to core_clk's mean latency
# In shift both ports carry one clock, whose port budgets count from the
# mean over all registers, which core_clk's dominate. A short tx_clk tree
# would leave the tx words and the crossings into core_clk failing hold in
# shift, so the tx tree is delayed at its root instead.
estimate_parasitics -placement
set delay_buffers [balance_clock_root tx_clk core_clk func_SS BUFx4_ASAP7_75t_L]
puts "tx_clk root: [llength $delay_buffers] buffers"

# Scan chains by leaf
dict for {chain figures} [reorder_scan_chains $scan_chains $sync_first_stages $scan_band] {
  lassign $figures flops leaves
  puts "scan chain $chain: $flops flops on $leaves leaves"
}

# Port budgets on the tree
read_constraints_on_tree
estimate_parasitics -placement

# Setup, then hold
# The hold margin covers the difference between the partition alone and
# flat timing at the top. The kit's delay cells, barred elsewhere, give
# hold repair more delay per area than buffers.
set hold_margin 6
repair_timing -setup -setup_margin 0
repair_hold $hold_margin

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing cts
save_stage cts
