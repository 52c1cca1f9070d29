# els fill, final checks, hand-off database, netlist and parasitics
source flow/els/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/top_stage.tcl

set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
open_top_stage route $modes {SS FF}
read_constraints_on_tree

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Final checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build_dir/reports/final_antennas.rpt

# Hand-off
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Parasitics and timing on them
# The extractor refuses a layout with shorts, which the router may have
# left over the middle SRAM groups. The timing is then reported on
# placement estimates and no SPEF is written; sign-off extracts its own.
if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
  puts "no parasitics: $message"
  file delete $build_dir/final.spef
  estimate_parasitics -placement
} else {
  write_spef $build_dir/final.spef
  read_spef $build_dir/final.spef
}
report_context_lag final
# The SerDes words and the tx chains' scan outputs, which the route stage
# left out of its hold rounds, must meet hold in shift on the extracted
# parasitics.
set tx_hold [worst_hold_to [get_ports {tx_word* scan_out[2] scan_out[5] scan_out[8] scan_out[11]}] {shift_SS shift_FF}]
puts [format "tx outputs' hold in shift: %.1f ps" $tx_hold]
if {$tx_hold < 0} {
  error [format "the SerDes words or tx scan outputs miss hold in shift by %.1f ps" $tx_hold]
}
report_corner_timing final
report_hold_consumers final
