# els timing view of one corner for the hand-off (VIEW_CORNER: SS, TT or FF)
source flow/els/setup.tcl
source flow/lib/stage.tcl

# The layout handed off: the level's own, or an ECO's (HANDOFF_LAYOUT)
if {[info exists ::env(HANDOFF_LAYOUT)]} {
  set build_dir $::env(HANDOFF_LAYOUT)
}

set handoff_dir build/handoff/$design
set work_dir build/handoff/logs
file mkdir $handoff_dir $work_dir

# One corner a session
# With several corners loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the chip. The partitions come in as
# their own views of the same corner.
set corner $::env(VIEW_CORNER)
set view ${design}_[string tolower $corner]
foreach lib [concat [kit_liberty $corner $vts] [kit_macro_files $macros lib]] {
  read_liberty $lib
}
foreach partition $partitions {
  set views build/$partition
  if {[info exists ::env(PARTITION_VIEWS)]} {
    set views $::env(PARTITION_VIEWS)
  }
  read_liberty $views/${partition}_[string tolower $corner].lib
}
read_db $build_dir/final.odb
source $kit_rc

# Sign-off parasitics of the corner
# They are read ahead of the constraints, since the port budgets count from
# the clock arrivals on the extracted wires.
read_spef $::env(VIEW_SPEF)

# Constraints without the ports' driving cells
# The model would count the driving cell of the clock port into every arc.
set sdc_in [open $sdc_file]
set sdc_out [open $work_dir/$view.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $work_dir/$view.sdc
set_propagated_clock [all_clocks]

report_clock_latency > $work_dir/${view}_latency.rpt
write_timing_model -library_name $view $handoff_dir/$view.lib
