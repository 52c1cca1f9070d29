# link_pair abstract and physical netlist for the hand-off, from the routed
# database
source flow/link_pair/setup.tcl
source flow/lib/abstract.tcl

# The layout handed off: the level's own, or an ECO's (HANDOFF_LAYOUT)
if {[info exists ::env(HANDOFF_LAYOUT)]} {
  set build_dir $::env(HANDOFF_LAYOUT)
}

set handoff_dir build/handoff/$design
set work_dir build/handoff/logs
file mkdir $handoff_dir $work_dir
read_db $build_dir/final.odb

# Abstract
# As for the top's own copy: the writer obstructs the whole bounding box on
# every layer, so the notch is cut out again and the layers above the
# partition's own are dropped.
write_abstract_lef -bloat_occupied_layers $work_dir/${design}_raw.lef
set notch [list $link_pair_notch_west [expr {$link_pair_height - $link_pair_notch_depth}] \
  [expr {$link_pair_notch_west + $link_pair_notch_width}] $link_pair_height]
carve_abstract $work_dir/${design}_raw.lef $handoff_dir/$design.lef $notch $max_routing_layer
puts "abstract obstructions: [check_carved_abstract $handoff_dir/$design.lef $notch $max_routing_layer] boxes, none in the notch"

# Physical netlist
# Taps and fillers stay in, with the supplies that they connect.
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
