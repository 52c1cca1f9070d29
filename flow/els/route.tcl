# els global and detailed routing
source flow/els/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/top_stage.tcl

set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
open_top_stage cts $modes {SS FF}
read_constraints_on_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [kit_vt_cells SL]
# Repair keeps every port buffer. By default it removes those that do not pay
# for themselves, dont_touch or not, and at the tree stage it took out 959 of
# the south ports' buffers and drove the ports from 5 to 50 um away. The
# setting that keeps them is the tool's own and comes from REPAIR_SETTINGS.
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}

# Global route
# Overflow is let through and counted, and what detailed routing leaves of
# it is left for sign-off to judge. The routing band over the SRAM groups
# and the keep-outs in the middle channel are what keep it at zero.
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_corner_timing route_global

# Repair on global routes
# Slew and load first. Repaired only on the placement's estimates, the chains
# restitched after the tree and a few flops that drive the side channels
# broke the 320 ps slew limit at sign-off by up to 124 ps. The margin of 10%
# left none at sign-off; 20% cost 97 ps of setup. Legalizing and routing the
# new cells again can leave a few ends just short of hold, so hold gets a
# second round on the new routes.
set hold_margin 5
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0

# The SerDes words and the tx chains' scan outputs in shift
# Their hold in shift is what the tree stage sized the tx_clk delay for. On
# global routes the flow's estimate puts the top's clock tree 20 to 27 ps
# (FF) later than extraction does, which moves the budgets' reference
# register later and makes these outputs read that much short here: the
# hold rounds padded them with about 2,500 cells, whose paths then kept a
# median of 91 ps at sign-off's timing (development build of release 1.1).
# They are left out of the hold rounds and of the hold check before
# detailed routing, and the final stage checks them on extracted
# parasitics.
set tx_outputs [get_ports {tx_word* scan_out[2] scan_out[5] scan_out[8] scan_out[11]}]
set_mode shift
set_false_path -hold -to $tx_outputs
set_mode func

unset_dont_use {HB*}
for {set round 0} {$round < 2} {incr round} {
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
}
set_dont_use {HB*}
# Setup once more on the repaired routes. The first setup repair can be
# taken back whole when it costs hold slack that the hold rounds then find
# no cells for: in one build a path in u_refcount between the done queues'
# heads and read_handle was left 137 ps short that way, where the repair had
# reached +4.9 ps before it was undone. With hold cells in place this round
# starts from where they leave it.
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_corner_timing route_repaired
report_hold_consumers route_repaired

# Detailed routing starts only with hold met. Setup is not held to it: the
# tx chains' scan outputs in func miss their budget by the delay that
# tx_clk needs in shift.
foreach scene [sta::scenes] {
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  if {$hold < 0} {
    error [format "global routes miss hold in %s by %.1f ps" [$scene name] $hold]
  }
}
set_mode shift
unset_path_exceptions -hold -to $tx_outputs
set_mode func

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
save_stage route
puts "router markers [lindex [drc_markers $build_dir/reports/route_drc.rpt] 0]"
