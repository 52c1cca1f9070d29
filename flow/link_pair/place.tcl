# link_pair placement, scan chains, repair and timing
source flow/link_pair/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
open_stage scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Wire estimates
# The clock tree will be routed on M5, which has a third of the resistance
# that the kit's clock estimate assumes.
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layer $clock_estimate_layer

# First placement
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Scan chains
# Stitched by location. The incremental pass places the new scan output
# buffers.
set chains [stitch_scan_chains $scan_chains $sync_first_stages $scan_band]
dict for {chain length} $chains {
  puts "scan chain $chain length $length"
}
global_connect
global_placement -incremental -routability_driven -density $place_density

# Design repair
# Buffer trees for the high-fanout nets and slew and load limits. Case
# analysis holds scan_en in mission mode, which would keep repair off its
# net, so the hold is lifted while scan_en gets its tree. Repairs use LVT
# first, and SLVT only where LVT leaves paths failing, because the repair
# otherwise spends SLVT on paths that meet.
set_dont_use [kit_vt_cells SL]
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Timing repair
# Only while setup fails, and first on the failing paths alone, with the
# options that NARROW_REPAIR_SETTINGS gives. A full repair sized 1,315 cells
# on paths that met for one tx scan output 9.8 ps short, which added 1.2% of
# cell area, about 0.7 points of utilization (build of commit a716063). The
# full repair runs only if the narrow one leaves setup failing.
set narrow_setup_repair {}
if {[info exists ::env(NARROW_REPAIR_SETTINGS)]} {
  source $::env(NARROW_REPAIR_SETTINGS)
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_repair_margin {*}$narrow_setup_repair
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_repair_margin
}
if {[sta::worst_slack -max] < 0} {
  unset_dont_use [kit_vt_cells SL]
  set_dont_use $kit_dont_use
  repair_timing -setup -setup_margin $setup_repair_margin
}

# Legal placement
detailed_placement
check_placement

report_size place
report_placed_timing place
save_stage place
write_verilog $build_dir/place.v
