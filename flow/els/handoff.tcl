# els abstract and physical netlist for the hand-off, from the routed
# database
source flow/els/setup.tcl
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
# The writer obstructs the whole bounding box on every layer. The top has
# no notch, so an empty hole leaves each box whole, and only the layers
# above M7 are dropped, which stay free for the chip's own routing.
write_abstract_lef -bloat_occupied_layers $work_dir/${design}_raw.lef
set no_notch {0 0 0 0}
carve_abstract $work_dir/${design}_raw.lef $handoff_dir/$design.lef $no_notch $max_routing_layer
puts "abstract obstructions: [check_carved_abstract $handoff_dir/$design.lef $no_notch $max_routing_layer] boxes"

# Physical netlist
# Taps and fillers stay in, with the supplies that they connect.
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
