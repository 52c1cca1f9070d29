# Timer correlation probe: the top in one mode at one corner, run alike in
# the layout tool and in sign-off's timer (sta) on the same netlist,
# parasitics, Liberty and constraints. It writes the budgets' mean clock
# arrival and reference register, both sides of the clock arrival at that
# register, its clock path stage by stage, and the worst output and input
# paths of the SerDes words and pause masks, for scripts/timer_correlation.py.
# Environment: CORNER (SS or FF), MODE (func or shift), OUT, TOP_DEF (read
# by the layout tool), TOP_NETLIST (read by sta), TOP_SPEF, PAIR_LEF,
# PAIR_LIBERTY, REFERENCE (a register clock pin whose path both sessions
# report; default the one that this session's budgets count from) and
# ALIGN (1: the layout tool eases output budgets as the flow does,
# flow/lib/port_budgets.tcl). Exit 2 when the probe could not run.

source flow/lib/kit.tcl

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name is not set or names a missing file"
  }
  return $::env($name)
}

proc report_text {command} {
  with_output_to_variable text $command
  return $text
}

if {[catch {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set vts {L SL}
  set layout_tool [expr {[info commands ::ord::get_db] ne ""}]
  foreach lib [concat [kit_liberty $corner $vts] [kit_macro_files fakeram7_256x32 lib] [list [input_file PAIR_LIBERTY]]] {
    read_liberty $lib
  }
  if {$layout_tool} {
    read_lef $kit_tech_lef
    foreach lef [concat [kit_cell_lefs $vts] [kit_macro_files fakeram7_256x32 lef] [list [input_file PAIR_LEF]]] {
      read_lef $lef
    }
    read_def [input_file TOP_DEF]
  } else {
    read_verilog [input_file TOP_NETLIST]
    link_design els
  }
  set aligned [expr {$layout_tool && [info exists ::env(ALIGN)] && $::env(ALIGN) eq "1"}]
  if {$aligned} {
    source flow/lib/port_budgets.tcl
    align_output_budgets
  }
  read_spef [input_file TOP_SPEF]
  set ::clock_tree_built 1
  read_sdc constraints/els_$mode.sdc
  set_propagated_clock [all_clocks]

  set clock [expr {$mode eq "shift" ? "shift_clk" : "core_clk"}]
  set budget [at_mean_arrival $clock]
  set reference [lindex $budget [expr {[lsearch -exact $budget -reference_pin] + 1}]]
  set mean [mean_clock_arrival $clock]
  set out [open $::env(OUT) w]
  puts $out "tool [expr {$layout_tool ? ($aligned ? {layout-aligned} : {layout}) : {sta}}]"
  puts $out "corner $corner"
  puts $out "mode $mode"
  puts $out [format "mean %.3f" $mean]
  puts $out "reference [get_full_name $reference]"
  set probe $reference
  if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    set probe [get_pins $::env(REFERENCE)]
  }
  puts $out "probe [get_full_name $probe]"
  foreach pin [list $reference $probe] {
    puts $out "arrival [get_full_name $pin] [string trim [report_text [list report_arrival -digits 3 $pin]]]"
  }
  puts $out "=== clock path of the probe register"
  puts $out [report_text [list report_checks -from $probe -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3]]
  set words [get_ports {tx_word0*}]
  foreach side {min max} {
    puts $out "=== $side path to tx_word0"
    puts $out [report_text [list report_checks -to $words -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3]]
  }
  foreach side {min max} {
    puts $out "=== $side path from pause_mask"
    puts $out [report_text [list report_checks -from [get_ports pause_mask*] -path_delay $side \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 3]]
  }
  close $out
} message]} {
  puts "ERROR the timer correlation probe could not run: $message"
  exit 2
}
exit 0
