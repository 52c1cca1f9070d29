# SerDes words' hold in shift against the top's tx_clk delay, SS and FF
# Environment as for scripts/flat_timing.tcl (the flat inputs), with REPORTS
# and SUMMARY. Exit 2 when the run could not finish; the figures judge
# nothing, since flat timing and the clock targets hold the limits.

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

# The top's delay buffers on each tx_clk, by the name the flow gives them
proc delay_buffers {pair} {
  return [get_cells -quiet tx_clk${pair}_delay_buffer*]
}

set hold_uncertainty 10.0

if {[catch {
  set reports build/targets
  if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
  }
  file mkdir $reports
  open_flat_session shift

  say "tx_clk delay against the SerDes words' hold in shift (hold slack includes the $hold_uncertainty ps uncertainty)"
  say [format "  %-7s %-6s %8s %10s %10s %10s %10s %10s" pair corner buffers "chain out" "delay" "hold" "needed" "launch"]
  foreach corner $corners {
    set scene shift_$corner
    for {set pair 0} {$pair < 4} {incr pair} {
      set words [get_ports [list tx_word[expr {2 * $pair}]* tx_word[expr {2 * $pair + 1}]*]]
      set buffers [delay_buffers $pair]
      set delay 0.0
      if {[llength $buffers] > 0} {
        set chain_in 1e9
        set chain_out -1e9
        foreach buffer $buffers {
          set name [get_full_name $buffer]
          set chain_in [expr {min($chain_in, [rise_arrival [get_pins $name/A] $scene])}]
          set chain_out [expr {max($chain_out, [rise_arrival [get_pins $name/Y] $scene])}]
        }
        set delay [expr {$chain_out - $chain_in}]
      }
      set pin [expr {[llength $buffers] > 0 ? $chain_out : 0.0}]
      set end [worst_end $words $scene min]
      set hold [ps [$end slack]]
      set launch [rise_arrival [get_property $end startpoint] $scene]
      set needed [expr {$delay - $hold}]
      say [format "  %-7s %-6s %8d %10.1f %10.1f %10.1f %10.1f %10.1f" tx_clk$pair $corner [llength $buffers] \
        $pin $delay $hold $needed $launch]
    }
  }
} message]} {
  say "ERROR tx word hold could not run: $message"
  exit 2
}
exit 0
