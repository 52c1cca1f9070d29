# els settings, by stage
source flow/lib/kit.tcl

set design els
set build_dir build/els
set sdc_file constraints/els_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set macros {fakeram7_256x32}
set partitions {link_pair}

# Threshold flavours
# Synthesis maps to LVT alone. Timing repair in placement tries LVT first
# and may then use SLVT, for at most a quarter of the cells.
set synth_vts {L}
set vts {L SL}
set slvt_share_limit 0.25

# Synthesis
# The partitions are hardened apart and stay instances here.
set synth_blackboxes {link_pair}
set synth_period_share 0.85

# Floorplan
# Four notched partitions in a row with 11.664 um channels, six rows between
# them and the south edge (four for port buffers, two under the partitions'
# halo), and a north strip of 34.56 um
# for the top's logic. Each upright SRAM stands with its lower part in a
# partition's notch, and a band of 4.32 um above each SRAM group stays free
# for routing across it. Partition origins lie on a 0.432 um grid, which the
# sites and the M3 and M5 tracks share, so the partitions' pins stay on
# track. The sizes are derived in the notch floorplan record.
source flow/link_pair/outline.tcl
source flow/lib/outline.tcl
set die_width 436.752
set die_height 110.16
set core_margin 1.08
set core_outline [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}] $core_margin [expr {$die_height - $core_margin}]]
set partition_west 1.296
set partition_south 2.70
set partition_pitch [expr {$link_pair_width + 11.664}]
set macro_halo 0.54
set sram_band 4.32
set max_channel 12.0
set utilization_target 0.54
set utilization_tolerance 0.05

# Partitions, west to east
set partition_placements {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend partition_placements u_pair$pair \
    [expr {$partition_west + $pair * $partition_pitch}] $partition_south R0
}

# SRAMs: instance as in the RTL, partition, notch slot (0 west to 2 east),
# orientation
# Each link's node memory stands in an outer slot of its pair's notch, with
# its pins (on its west edge at R0) facing away from the notch centre,
# towards the strip where that link's queue logic sits and the end of the
# notch floor that holds its head pins. The refcount banks take the middle
# slots of the two middle pairs, pins towards the die's centre and the
# release port. The middle slots of u_pair0 and u_pair3 stay free for cells.
set sram_placements {
  gen_link[0].u_queues.u_nodes.u_macro     u_pair0 0 R0
  gen_link[1].u_queues.u_nodes.u_macro     u_pair0 2 MY
  gen_link[2].u_queues.u_nodes.u_macro     u_pair1 0 R0
  gen_link[3].u_queues.u_nodes.u_macro     u_pair1 2 MY
  u_refcount.gen_bank[0].u_counts.u_macro  u_pair1 1 MY
  u_refcount.gen_bank[1].u_counts.u_macro  u_pair2 1 R0
  gen_link[4].u_queues.u_nodes.u_macro     u_pair2 0 R0
  gen_link[5].u_queues.u_nodes.u_macro     u_pair2 2 MY
  gen_link[6].u_queues.u_nodes.u_macro     u_pair3 0 R0
  gen_link[7].u_queues.u_nodes.u_macro     u_pair3 2 MY
}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Pins
# Above each pair, its two links' read data flank its descriptor, pause and
# request pins, so each word drops straight into the partition below. Below
# each pair, its two SerDes words with its tx clock and reset between them.
# Each pair's scan pins sit with its other north pins. Clock, reset, release
# and the top's own scan pins sit over the middle channel.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 3
set pin_plan {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {$partition_west + $pair * $partition_pitch}]
  set share {}
  foreach fraction {0.01 0.30 0.70 0.99 0.47 0.48 0.52 0.53} {
    lappend share [format %.4f [expr {($west + $fraction * $link_pair_width) / $die_width}]]
  }
  lassign $share s01 s30 s70 s99 s47 s48 s52 s53
  set link0 [expr {2 * $pair}]
  set link1 [expr {2 * $pair + 1}]
  lappend pin_plan north $s01 $s30 [list \
    rd_data\[[expr {128 * $link0}]:[expr {128 * $link0 + 127}]\] rd_data_valid\[$link0\]]
  lappend pin_plan north $s30 $s70 [list \
    desc_valid\[$pair\] desc_ready\[$pair\] desc_data\[[expr {48 * $pair}]:[expr {48 * $pair + 47}]\] \
    pause_mask\[[expr {12 * $pair}]:[expr {12 * $pair + 11}]\] \
    rd_req_valid\[$pair\] rd_req_link\[$pair\] \
    rd_req_handle\[[expr {12 * $pair}]:[expr {12 * $pair + 11}]\] \
    rd_req_fragment\[[expr {2 * $pair}]:[expr {2 * $pair + 1}]\] \
    scan_in\[[expr {3 * $pair}]:[expr {3 * $pair + 2}]\] scan_out\[[expr {3 * $pair}]:[expr {3 * $pair + 2}]\]]
  lappend pin_plan north $s70 $s99 [list \
    rd_data_valid\[$link1\] rd_data\[[expr {128 * $link1}]:[expr {128 * $link1 + 127}]\]]
  lappend pin_plan south $s01 $s47 [list tx_word$link0]
  lappend pin_plan south $s48 $s52 [list tx_clk$pair tx_rst_n$pair]
  lappend pin_plan south $s53 $s99 [list tx_word$link1]
}
lappend pin_plan north 0.4880 0.4985 {release_* core_rst_n scan_en}
lappend pin_plan north 0.4990 0.5010 {core_clk}
lappend pin_plan north 0.5015 0.5120 {scan_in[12:15] scan_out[12:15]}

# Taps
set tap_distance 25

# Power grid
set supply_pin_layer M7

# Scan
# The partitions hold chains 0 to 11; the top's own flops make chains 12 to 15.
set scan_enable scan_en
set scan_chains {core_clk {12 13 14 15}}
set sync_first_stages {*.stage1*}
set scan_band 1.08

# Placement
set place_density 0.62
set signal_estimate_layers {M4 M3}
set clock_estimate_layer M5
set setup_repair_margin 0
