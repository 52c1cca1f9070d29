# link_pair timing view of the ECO'd layout at one corner (VIEW_CORNER: SS, TT
# or FF), as views.tcl writes the frozen layout's
source flow/link_pair/setup.tcl
source flow/lib/stage.tcl
set build_dir build/link_pair_eco

# One corner a session
set corner $::env(VIEW_CORNER)
set view ${design}_[string tolower $corner]
foreach lib [concat [kit_liberty $corner $vts] [kit_macro_files $macros lib]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
source $kit_rc

# Constraints without the ports' driving cells
set sdc_in [open $sdc_file]
set sdc_out [open $build_dir/$view.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $build_dir/$view.sdc
set_propagated_clock [all_clocks]

# Routed parasitics
read_spef $build_dir/final.spef
report_clock_latency > $build_dir/reports/${view}_latency.rpt
write_timing_model -library_name $view $build_dir/$view.lib
