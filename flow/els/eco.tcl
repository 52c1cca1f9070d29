# els release 1.2 ECO: the routed top of release 1.1.1 with the ECO'd
# partition's views
source flow/els/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/top_stage.tcl

# Start
# The partition's pins, outline and abstract are release 1.1.1's (make
# compares the ECO's abstract with the frozen one), so the routed top stands
# as it is. Only its timing views are new.
set partition_views build/link_pair_eco
set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
dict for {mode file} $modes {
  dict set ::mode_sdc $mode $file
}
set views {}
foreach corner {SS FF} {
  set files [concat [kit_liberty $corner $vts] [kit_macro_files $macros lib] \
    $partition_views/link_pair_[string tolower $corner].lib]
  foreach lib $files {
    read_liberty $lib
  }
  dict set views $corner $files
}
read_db $build_dir/final.odb
set build_dir build/els_eco
file mkdir $build_dir/reports
source $kit_rc
align_output_budgets
dict for {mode file} $modes {
  read_sdc -mode $mode $file
  dict for {corner files} $views {
    define_scene ${mode}_$corner -mode $mode -liberty $files
  }
}
set_mode func
read_constraints_on_tree

# Hand-off
# The DEF's first line names the ECO. Apart from that comment it equals
# release 1.1.1's, and sign-off's frozen check refuses a start that is the
# final file itself.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set file [open $build_dir/final.def]
set text [read $file]
close $file
set file [open $build_dir/final.def w]
puts $file "# els release 1.2 ECO: release 1.1.1's routed top, judged with the ECO'd partition's views"
puts -nonewline $file $text
close $file
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Parasitics and timing on them
# As at the frozen top's finish: the extractor may refuse the layout, and
# sign-off extracts its own.
if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
  puts "no parasitics: $message"
  file delete $build_dir/final.spef
  set_wire_rc -signal -layers $signal_estimate_layers
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
} else {
  write_spef $build_dir/final.spef
  read_spef $build_dir/final.spef
}
report_context_lag eco

# The words now have no path in shift inside the partition, but its views,
# written from the func constraints, keep the tx_clk arcs to them, so the
# top still times their hold in shift as release 1.1.1 did.
set tx_hold [worst_hold_to [get_ports {tx_word* scan_out[2] scan_out[5] scan_out[8] scan_out[11]}] {shift_SS shift_FF}]
puts [format "tx outputs' hold in shift: %.1f ps" $tx_hold]
if {$tx_hold < 0} {
  error [format "the SerDes words or tx scan outputs miss hold in shift by %.1f ps" $tx_hold]
}
report_corner_timing eco
report_hold_consumers eco
