# SerDes words' blocking against the first shift edge, on the routed partition
# Environment: NETLIST, SPEF, CORNER (SS or FF), REPORT, and CASE (a script
# sourced once the design is timed, for the fault case). Exit 1 when the
# words may not be idle before the first shift edge, 2 when the run could
# not finish.
#
# The tester raises scan_en early enough for it to meet setup at every scan
# flop's SE pin before the first shift edge, so the latest it can rise is the
# worst SE path plus setup, less that flop's clock latency, before the edge.
# The words must be idle before then: the scan_en to word paths, through the
# word gates, must be shorter than that lead. Their shortest path gives the
# time that the words keep their registers' value after scan_en falls.

source flow/lib/kit.tcl

# Worst path from scan_en to the words, as {arrival endpoint} in ps. Read
# from the report, since a min path's points crash the timer.
proc word_path {side} {
  with_output_to_variable text [list report_checks -from [get_ports scan_en] -to [get_ports tx_word*] \
    -path_delay $side -digits 1]
  if {![regexp {Endpoint: (\S+)} $text -> endpoint] || ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no $side path from scan_en to the words: they are not gated by scan_en"
  }
  return [list $arrival $endpoint]
}

proc say {line} {
  global report
  puts $line
  puts $report $line
}

if {[catch {
  set corner $::env(CORNER)
  set report [open $::env(REPORT) w]
  foreach lib [kit_liberty $corner {L SL}] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design link_pair
  read_spef $::env(SPEF)
  read_sdc constraints/link_pair_shift.sdc
  set_propagated_clock [all_clocks]

  # scan_en switches, as it does between shift and capture
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock shift_clk [get_ports scan_en]
  set period [get_property [get_clocks shift_clk] period]
  if {[info exists ::env(CASE)]} {
    source $::env(CASE)
  }

  set enable_pins [get_pins -hierarchical */SE]
  set enable_path [lindex [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay max -group_path_count 1] 0]
  if {$enable_path eq ""} {
    error "no path from scan_en to an SE pin"
  }
  set lead [expr {$period - [get_property $enable_path slack]}]
  set enable_end [get_full_name [get_property $enable_path endpoint]]

  lassign [word_path max] idle_late late_end
  lassign [word_path min] idle_early early_end
  set margin [expr {$lead - $idle_late}]

  say "idle words at $corner, ps from scan_en at its pin"
  say [format "  scan_en lead before the first shift edge  %8.1f  (worst SE: %s)" $lead $enable_end]
  say [format "  words idle, latest                         %8.1f  (%s)" $idle_late $late_end]
  say [format "  words follow the registers again, earliest %8.1f  (%s)" $idle_early $early_end]
  say [format "  words idle before the first shift edge by  %8.1f" $margin]
  close $report
} message]} {
  puts "IDLE WORD TIMING ERROR: $message"
  exit 2
}
if {$margin < 0} {
  puts "IDLE WORD TIMING FAIL: the words may carry scan data at the first shift edge"
  exit 1
}
puts "IDLE WORD TIMING PASS"
exit 0
