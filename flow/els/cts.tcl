# els clock trunk and trees, port buffers, then setup and hold repair
source flow/els/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/top_stage.tcl
source flow/lib/macros.tcl

# Both modes at the slow and the fast corner
set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
open_top_stage place $modes {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [kit_vt_cells SL]
# Repair keeps every port buffer. By default it removes those that do not pay
# for themselves, dont_touch or not, and at the tree stage it took out 959 of
# the south ports' buffers and drove the ports from 5 to 50 um away. The
# setting that keeps them is the tool's own and comes from REPAIR_SETTINGS.
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
set block [ord::get_db_block]

# Port buffers
# The south-edge ports get theirs in the rows between the partitions and the
# die's edge, under the partitions' pins. Repair may neither add to them nor
# size them: sized up, 258 of them no longer fitted those rows and were
# legalized 70 um north, and their wires choked the channels.
set south_ports {tx_word* tx_rst_n*}
foreach pattern $south_ports {
  unset_dont_touch [get_nets -of_objects [get_ports $pattern]]
}
lassign [buffer_ports BUFx2_ASAP7_75t_L {}] inputs outputs
puts "port buffers: $inputs inputs, $outputs outputs"
foreach pattern $south_ports {
  foreach port [get_ports $pattern] {
    set net [get_nets -of_objects $port]
    set_dont_touch $net
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $net]]
  }
}
detailed_placement

# Clock loads
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set sram_pins {}
set sinks {}
foreach iterm [net_loads $clock_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $partitions} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [iterm_location $a] 0] < [lindex [iterm_location $b] 0] ? -1 : 1}}}} $partition_pins]
puts "core_clk loads: [llength $partition_pins] partitions, [llength $sram_pins] SRAMs, [llength $sinks] registers and gates"

# Trunk
# One buffered trunk along the middle of the north strip, split twice so
# that every tap sees the same two buffers and wire lengths. Each tap sits
# above its partition's core_clk pin and drives that pin and the leaf buffer
# for the top's cells over that partition. The buffers are dont_touch, so
# the tree builder keeps them and builds the leaf trees below them.
set trunk_y 90.0
set taps_x [lmap iterm $partition_pins {lindex [iterm_location $iterm] 0}]
lassign [port_location_um core_clk] port_x port_y
set west_x [expr {([lindex $taps_x 0] + [lindex $taps_x 1]) / 2}]
set east_x [expr {([lindex $taps_x 2] + [lindex $taps_x 3]) / 2}]
set root [place_clock_buffer core_clk_root BUFx16f_ASAP7_75t_L $port_x $trunk_y $clock_net]
set branches [list \
  [place_clock_buffer core_clk_west BUFx16f_ASAP7_75t_L $west_x $trunk_y $root] \
  [place_clock_buffer core_clk_east BUFx16f_ASAP7_75t_L $east_x $trunk_y $root]]
set groups [split_by_x $sinks [list $west_x $port_x $east_x]]
set leaves {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [lindex $taps_x $pair]
  set tap [place_clock_buffer core_clk_tap$pair BUFx12f_ASAP7_75t_L $x $trunk_y [lindex $branches [expr {$pair / 2}]]]
  [lindex $partition_pins $pair] connect $tap
  set leaf [place_clock_buffer core_clk_leaf$pair BUFx12f_ASAP7_75t_L $x [expr {$trunk_y - 2.0}] $tap]
  move_loads [dict get $groups $pair] $leaf
  lappend leaves [$leaf getName]
  puts "tap $pair at x [format %.3f $x] um: [llength [dict get $groups $pair]] registers and gates"
}
detailed_placement

# Leaf trees
# The SRAMs' clock pins are left off while the tree is built and hung on it
# afterwards, since the tree builder would clock them with the registers.
# Without a bound on skew the tree builder spends skew on timing.
set tree_max_skew 25
clock_tree_synthesis -max_skew $tree_max_skew -no_inverters
report_cts -out_file $build_dir/reports/cts_tree.rpt
estimate_parasitics -placement
set ::clock_tree_built 1
foreach mode [dict keys $modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# SRAM clocks
# Each SRAM gets its own clock buffer, hung on the tree so that the SRAM is
# clocked about 40 ps before the registers' mean. Its inputs need 50 ps of
# hold, and the early clock saves most of the hold cells there. Delay
# buffers go ahead of the SRAM's clock buffer where the SRAM still comes more
# than 10 ps before that. With 25 ps allowed, the estimate left the SRAMs of
# links 0 and 1 24 ps early, and on extracted wires they came 66 ps before
# the registers' mean: the earliest sinks of core_clk's 100.2 ps of skew at
# SS (make clock-targets on the layouts of the release 1.3 run els_route_8).
# A delay buffer that drives the SRAM's clock pin itself adds 48 ps, which
# took four SRAMs past the registers' mean and cost 945 more hold cells at
# the tree stage; ahead of the clock buffer each step is a fraction of that.
set sram_lead 40.0
set sram_tolerance 10.0
set sram_target [expr {[mean_register_latency core_clk func_SS] - $sram_lead}]
set hung [hang_on_tree $sram_pins $leaves $sram_target func_SS 40.0 BUFx4f_ASAP7_75t_L]
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry sram net
  set pin "$sram/clk"
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "the clock pin of SRAM $sram has [llength $driver] drivers"
  }
  set clock_buffer [get_cells -of_objects $driver]
  unset_dont_touch $clock_buffer
  set delay [delay_pin [get_full_name $clock_buffer]/A $sram_target func_SS BUFx2_ASAP7_75t_L sram_clock \
    $sram_tolerance $pin]
  set_dont_touch $clock_buffer
  puts [format "SRAM %s from %s: %.1f ps against %.1f, %d delay buffers" $sram $net \
    [pin_arrival [get_pins $pin] func_SS] $sram_target [llength $delay]]
}
detailed_placement

# Scan chains by leaf
dict for {chain figures} [reorder_scan_chains $scan_chains $sync_first_stages $scan_band] {
  lassign $figures flops leaf_count
  puts "scan chain $chain: $flops flops on $leaf_count leaves"
}

# Port budgets on the tree
read_constraints_on_tree
estimate_parasitics -placement

# tx_clk delay
# In shift one clock drives every clock port, and the port budgets count
# from the top's mean register arrival, so the partitions' tx registers,
# clocked straight from the south-edge ports, would launch the tx words
# before the hold window closes. Each tx_clk pin is delayed until its words
# meet hold in shift, and no further, since in func every buffer comes off
# the setup of the tx words and of the tx chains' scan outputs. The buffers
# stand in the rows under the partition, next to the tx_clk port. The margin
# is 5 ps: here the flow's estimate reads the words' hold 6 ps short of the
# timing on extracted wires with the partitions' views, as sign-off times
# them (21.8 ps here, 27.9 ps at FF there, both after the 10 ps of hold
# uncertainty, release 1.3 run els_route_8). With 10 ps a fifth buffer took
# tx_clk's insertion to 300.1 ps at SS, over the release target of 300.
set tx_hold_margin 5.0
for {set pair 0} {$pair < 4} {incr pair} {
  set words [get_ports [list tx_word[expr {2 * $pair}]* tx_word[expr {2 * $pair + 1}]*]]
  lassign [port_location_um tx_clk$pair] port_x port_y
  set delay [delay_for_hold u_pair$pair/tx_clk $words {shift_SS shift_FF} $tx_hold_margin \
    BUFx4_ASAP7_75t_L tx_clk$pair [list $port_x 1.6]]
  puts [format "tx_clk%d: %.1f ps at the partition pin, %d delay buffers, tx word hold %.1f ps" $pair \
    [pin_arrival [get_pins u_pair$pair/tx_clk] shift_SS] [llength $delay] [worst_hold_to $words {shift_SS shift_FF}]]
}
detailed_placement
estimate_parasitics -placement
report_context_lag cts_tree
report_corner_timing cts_tree

# Setup, then hold
# The words and the tx chains' scan outputs keep out of the hold repair in
# shift, as they do at the route stage: their hold there is what the tx_clk
# delay above is sized for. With four delay buffers the repair padded about
# 790 word bits with a hold cell each, whose functional hold slack of 212 ps
# failed the hold-repair report's medians target (development build
# els_dev14_2).
set hold_margin 5
repair_timing -setup -setup_margin 0
set tx_outputs [get_ports {tx_word* scan_out[2] scan_out[5] scan_out[8] scan_out[11]}]
set_mode shift
set_false_path -hold -to $tx_outputs
set_mode func
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*}
set_mode shift
unset_path_exceptions -hold -to $tx_outputs
set_mode func

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing cts
report_hold_consumers cts
save_stage cts
