# link_pair settings, by stage
source flow/lib/kit.tcl

set design link_pair
set build_dir build/link_pair
set sdc_file constraints/link_pair_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set macros {}
set partitions {}

# Threshold flavours
# Synthesis maps to LVT alone. Timing repair in placement tries LVT first
# and may then use SLVT, for at most a quarter of the cells.
set synth_vts {L}
set vts {L SL}
set slvt_share_limit 0.25

# Synthesis
set synth_blackboxes {}
set synth_period_share 0.85

# Floorplan
# The notched outline is in outline.tcl. The core keeps a margin of two
# rows from every edge, the notch's too.
source flow/link_pair/outline.tcl
source flow/lib/outline.tcl
set core_margin 0.54
set die_outline [notched_outline 0]
set core_outline [notched_outline $core_margin]
set utilization_target 0.60
set utilization_tolerance 0.03

# Placement regions, as shares of the core
# Data flows north to south. The schedulers and the pair arbiter sit
# north-centre, below the head cache and request port that the north-centre
# pins already draw there, and the tx domain's flops form a band along the
# south edge. The placer keeps other cells out of a region, so a region holds
# only its own flops and is sized for them. One round the whole pick loop
# crowded that logic round its edge and overflowed the routing estimate.
set placement_regions {
  schedulers {0.40 0.66 0.60 0.80} {g_link[*].u_scheduler.* u_arbiter.*}
  tx_band {0.00 0.00 1.00 0.03} {clock:tx_clk}
}

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Pins
# Edge, span as shares of the edge, then ports from west to east. Each
# link's read data enters on the north edge on its own side of the notch.
# The groups that the top's logic serves sit on the notch floor, where the
# top reaches them on M5 and M6 over its SRAMs (which block M1 to M4 only):
# outputs west of core_clk, inputs east of it, and each link's head and
# pause pins at its own end. Each link's tx word leaves on its own half of
# the south edge.
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_spacing_tracks 3
set notch_floor [list $link_pair_notch_west [expr {$link_pair_notch_west + $link_pair_notch_width}] \
  [expr {$link_pair_height - $link_pair_notch_depth}]]
set pin_plan {
  north 0.02 0.31 {rd_data[0:127] rd_data_valid[0]}
  notch 0.01 0.14 {head_valid[0] head_class[0:2] head_fragments[0:1] head_handle[0:11] pause_mask[0:5]}
  notch 0.14 0.48 {stop pop_* rd_req_* done_* cfg_ack cfg_rdata scan_* core_rst_n}
  notch 0.49 0.51 {core_clk}
  notch 0.52 0.87 {cfg_valid cfg_op cfg_link cfg_addr cfg_wdata}
  notch 0.87 0.99 {pause_mask[6:11] head_handle[12:23] head_fragments[2:3] head_class[3:5] head_valid[1]}
  north 0.69 0.98 {rd_data_valid[1] rd_data[128:255]}
  south 0.01 0.47 {tx_word0}
  south 0.48 0.52 {tx_clk tx_rst_n}
  south 0.53 0.99 {tx_word1}
}

# Taps
set tap_distance 25

# The top's clocks in shift
# In shift one clock drives both clock pins, and the top delays each tx_clk
# for the SerDes words' output hold, less than release 1.0 did, so at a
# partition's pins tx_clk comes before core_clk there. The top's tree stage
# and final report give that lag at SS and FF for each copy (context lag
# lines). The tree and route stages repair hold without it and then again
# with core_clk that much later than tx_clk (repair_hold), which pads only
# paths from tx_clk registers into core_clk registers. The lag that such a
# hold check sees is core_clk's late arrival less tx_clk's early one (the
# hold lag figure of those lines), since the derates act on the top's part
# of both clock paths too; the source latency given here is not derated.
# One figure serves both corners: the largest hold lag over the copies and
# the two corners, rounded up to 5 ps, and 5 ps more, since the top's tree
# moves core_clk at the partitions' pins from build to build (below). Too
# large a figure costs a few hold cells on the tx_clk-to-core_clk paths
# alone, whose setup in shift has microseconds to spare and which are
# asynchronous crossings in func.
# Release 1.1 took the lag between mean arrivals instead (15 ps; tx_clk 7.0
# to 11.9 ps before core_clk at SS and 10.5 to 14.4 ps at FF), and flat
# timing on sign-off's parasitics then missed hold in shift at FF by 0.5 ps
# on a read pointer's synchronizer: there core_clk's late arrival came about
# 23 ps after tx_clk's early one at the partition's pins. The next build,
# with 25 ps here, changed the top's tree: the tree builder drove both trunk
# branches from one buffer under the trunk's root, where release 1.1 had one
# for each, and core_clk reached the partitions' pins 10 to 20 ps later.
# That top's final report gave hold lags of 34.0 to 35.9 ps at FF and 45.7
# to 49.8 ps at SS.
set context_latency {shift shift_clk core_clk 55}

# Power grid
set supply_pin_layer M6

# Scan
# Two chains on core_clk, west and east, and one on tx_clk
set scan_enable scan_en
set scan_chains {core_clk {0 1} tx_clk {2}}
set sync_first_stages {*.stage1*}
set scan_band 1.08

# Placement
set place_density 0.66
set signal_estimate_layers {M4 M3}
set clock_estimate_layer M5
set setup_repair_margin 0
