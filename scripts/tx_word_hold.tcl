# tx_clk delay against the tx scan outputs' hold in shift, SS and FF
# Environment as for scripts/flat_timing.tcl (the flat inputs), with REPORTS,
# SUMMARY and CASE. The words are gated by scan_en in the partition, so in
# shift they must have no path at all. Exit 1 when a word has one, 2 when the
# run could not finish. The figures judge nothing, since flat timing and the
# clock targets hold the limits.

set flat_session_only 1
source scripts/flat_timing.tcl

# Rising clock arrival at a pin, midway between early and late, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Worst path end of a kind to a set of ports in one scene
proc worst_end {ports scene side} {
  foreach end [find_timing_paths -path_delay $side -to $ports -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    return $end
  }
  error "no $side path to [get_full_name [lindex $ports 0]] in $scene"
}

proc path_count {ports scene} {
  return [llength [find_timing_paths -path_delay min_max -to $ports -scenes $scene -group_path_count 1]]
}

# The top's delay buffers on each tx_clk, by the name the flow gives them
proc delay_buffers {pair} {
  return [get_cells -quiet tx_clk${pair}_delay_buffer*]
}

proc chain_delay {pair scene} {
  set buffers [delay_buffers $pair]
  if {[llength $buffers] == 0} {
    return {0 0.0 0.0}
  }
  set chain_in 1e9
  set chain_out -1e9
  foreach buffer $buffers {
    set name [get_full_name $buffer]
    set chain_in [expr {min($chain_in, [rise_arrival [get_pins $name/A] $scene])}]
    set chain_out [expr {max($chain_out, [rise_arrival [get_pins $name/Y] $scene])}]
  }
  return [list [llength $buffers] $chain_out [expr {$chain_out - $chain_in}]]
}

# The top port that a copy's tx scan output reaches, through the top's buffers
proc tx_scan_port {copy scene} {
  set pin [get_pins $copy/scan_out\[2\]]
  set ports {}
  foreach end [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 8 -endpoint_path_count 1] {
    set port [get_full_name [get_property $end endpoint]]
    if {[llength [get_ports -quiet $port]] == 1 && $port ni $ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] != 1} {
    error "$copy/scan_out\[2\] reaches [llength $ports] top ports in $scene ([join $ports {, }])"
  }
  return [get_ports $ports]
}

set hold_uncertainty 10.0
set failures 0

if {[catch {
  set reports build/targets
  if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
  }
  file mkdir $reports
  open_flat_session shift

  say "tx_clk delay against the tx scan outputs' hold in shift, since the words have no path there\
    (hold slack includes the $hold_uncertainty ps uncertainty)"
  set columns "  %-7s %-6s %8s %10s %10s %10s %10s %10s  %s"
  set row "  %-7s %-6s %8d %10.1f %10.1f %10.1f %10.1f %10.1f  %s"
  say [format $columns pair corner buffers "chain out" "delay" "hold" "needed" "launch" output]
  foreach corner $corners {
    set scene shift_$corner
    for {set pair 0} {$pair < 4} {incr pair} {
      set copy u_pair$pair
      if {$copy ni $copies} {
        error "no partition copy $copy for tx_clk$pair"
      }
      set words [get_ports -quiet [list tx_word[expr {2 * $pair}]* tx_word[expr {2 * $pair + 1}]*]]
      if {[llength $words] == 0} {
        error "the top has no word ports of tx_clk$pair"
      }
      if {[path_count $words $scene] > 0} {
        set end [worst_end $words $scene min]
        say [format "FAIL words tx_clk%d %s: a path to %s in shift, hold slack %.1f ps" \
          $pair $corner [get_full_name [get_property $end endpoint]] [ps [$end slack]]]
        incr failures
        continue
      }
      set ends [tx_scan_port $copy $scene]
      lassign [chain_delay $pair $scene] buffers pin delay
      # A report of arrivals frees the path ends found before it, so the end
      # is read out first.
      set end [worst_end $ends $scene min]
      set hold [ps [$end slack]]
      set start [get_property $end startpoint]
      set output [get_full_name [get_property $end endpoint]]
      set launch [rise_arrival $start $scene]
      set needed [expr {$delay - $hold}]
      say [format $row tx_clk$pair $corner $buffers $pin $delay $hold $needed $launch $output]
    }
  }
} message]} {
  say "ERROR tx word hold could not run: $message"
  exit 2
}
exit [expr {$failures > 0 ? 1 : 0}]
