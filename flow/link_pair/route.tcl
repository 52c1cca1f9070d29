# link_pair global and detailed routing
source flow/link_pair/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl

set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
open_mode_stage cts $modes {SS FF}
read_constraints_on_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [kit_vt_cells SL]

# Global route
# The route stops with an error if overflow remains, before any detailed
# routing.
global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing route_global

# Repair on global routes
set hold_margin 6
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement
check_placement
global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing route_repaired

# Detailed routing starts only with timing nearly met: within 2% of the
# period for setup, and hold met.
set period [expr {[get_property [get_clocks core_clk] period]}]
foreach scene [sta::scenes] {
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  if {$setup < -0.02 * $period || $hold < 0} {
    error [format "global routes miss timing in %s: setup %.1f ps, hold %.1f ps" [$scene name] $setup $hold]
  }
}

# Antennas
# The kit's technology LEF has no antenna rules, so this only reports.
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# Detailed route
# The stage is saved before the check, so that a failed route can be
# looked at. Make removes the database of a failed stage.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
save_stage route
lassign [drc_markers $build_dir/reports/route_drc.rpt] markers notch_markers
puts "router markers $markers, of which $notch_markers are pins against the die's notch"
if {$markers > $notch_markers} {
  error "detailed routing left [expr {$markers - $notch_markers}] violations, listed in $build_dir/reports/route_drc.rpt"
}
