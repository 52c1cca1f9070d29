# Worst hold path through each hold-repair cell, in one mode and one corner
# Environment: LEVEL (link_pair or els), MODE, CORNER, OUT, LAGGED (1 for
# the clock lag that the level's context_latency names, as its hold repair
# saw it), and the inputs of scripts/targets.mk (PAIR_NETLIST,
# PAIR_SPEF_<corner>, and for the top TOP_*). Exit 2 when the session could
# not run.

source flow/lib/kit.tcl

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set file $::env($name)
  if {![file readable $file]} {
    error "$name names $file, which is missing"
  }
  return $file
}

proc open_partition_session {mode corner} {
  uplevel #0 {source flow/link_pair/setup.tcl}
  foreach lib [kit_liberty $corner $::vts] {
    read_liberty $lib
  }
  read_verilog [input_file PAIR_NETLIST]
  link_design link_pair
  read_spef [input_file PAIR_SPEF_$corner]
  set ::clock_tree_built 1
  uplevel #0 {set flat_session_only 1; source scripts/flat_timing.tcl}
  puts "clock gates held open in $mode: [open_clock_gates $mode]"
  read_sdc constraints/link_pair_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc open_top_session {mode corner} {
  uplevel #0 {source flow/els/setup.tcl}
  set ::flat_session_only 1
  uplevel #0 {source scripts/flat_timing.tcl}
  set ::corners [list $corner]
  open_flat_session $mode
}

# Path walking
# Along a path the slack at every pin equals the path's slack, so the worst
# hold path through a cell is followed pin by pin, each time to the
# neighbour with the least hold slack. The walk forward stops at a timing
# check or an output port, the walk backward at a register's output (whose
# neighbour is its clock pin) or an input port.
proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}

proc slack_of {object} {
  set value [get_property $object slack_min]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return inf
  }
  return $value
}

proc least_slack {objects} {
  set best ""
  set best_slack inf
  foreach object $objects {
    set slack [slack_of $object]
    if {$best eq "" || ($slack ne "inf" && ($best_slack eq "inf" || $slack < $best_slack))} {
      set best $object
      set best_slack $slack
    }
  }
  return $best
}

proc walk_forward {pin} {
  for {set step 0} {$step < 400} {incr step} {
    set name [get_full_name $pin]
    set next {}
    foreach object [get_fanout -from $pin -pin_levels 1 -flat] {
      if {[get_full_name $object] ne $name} {
        lappend next $object
      }
    }
    if {[llength $next] == 0} {
      return $pin
    }
    set pin [least_slack $next]
  }
  error "no end found after 400 steps from [get_full_name $pin]"
}

proc walk_backward {pin} {
  for {set step 0} {$step < 400} {incr step} {
    set name [get_full_name $pin]
    set next {}
    foreach object [get_fanin -to $pin -pin_levels 1 -flat] {
      if {[get_full_name $object] eq $name} {
        continue
      }
      if {![is_port $object] && [get_property $object is_register_clock]} {
        return [list $pin $object]
      }
      lappend next $object
    }
    if {[llength $next] == 0} {
      return [list $pin ""]
    }
    set pin [least_slack $next]
  }
  error "no start found after 400 steps from [get_full_name $pin]"
}

# The SRAM's Liberty view does not mark it as a macro
proc is_macro {instance} {
  return [expr {[get_property $instance ref_name] in $::macros}]
}

# Kinds of ends: sram, scan (a scan input or a scan output port), register,
# port; of starts: port, register, macro
proc end_kind {pin} {
  if {[is_port $pin]} {
    return [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "port"}]
  }
  if {[is_macro [get_cells -of_objects $pin]]} {
    return sram
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return register
}

# Clock domains by the port that clocks each register. Clocks are defined
# anew on each clock port, so this runs after every slack is read.
proc register_domains {} {
  set domains {}
  set ports [get_ports -quiet {core_clk tx_clk*}]
  if {[llength $ports] == 0} {
    error "no clock port found"
  }
  foreach port $ports {
    set name [get_full_name $port]
    create_clock -name $name -period 10000 $port
  }
  foreach port $ports {
    set name [get_full_name $port]
    foreach cell [all_registers -clock [get_clocks $name] -cells] {
      dict set domains [get_full_name $cell] $name
    }
  }
  return $domains
}

proc domain_of {domains pin} {
  if {$pin eq "" || [string first / $pin] < 0} {
    return -
  }
  set cell [file dirname $pin]
  if {[dict exists $domains $cell]} {
    return [dict get $domains $cell]
  }
  return -
}

if {[catch {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set lagged [expr {[info exists ::env(LAGGED)] && $::env(LAGGED) eq "1"}]
  switch $level {
    link_pair { open_partition_session $mode $corner }
    els { open_top_session $mode $corner }
    default { error "LEVEL is $level, not link_pair or els" }
  }

  # The top's clock lag, as the level's hold repair sees it
  set lags {}
  if {$lagged} {
    if {![info exists context_latency]} {
      error "LAGGED is set, and $level has no context_latency"
    }
    foreach {lag_mode clock port lag} $context_latency {
      if {$lag_mode eq $mode} {
        set_clock_latency -source $lag -clock [get_clocks $clock] [get_ports $port]
        lappend lags "$clock at $port $lag ps"
      }
    }
    if {[llength $lags] == 0} {
      error "$level's context_latency names no lag in mode $mode"
    }
  }

  set cells [get_cells hold*]
  if {[llength $cells] == 0} {
    error "the netlist holds no cell named hold*"
  }
  set rows {}
  foreach cell $cells {
    set output ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set output $pin
      }
    }
    if {$output eq ""} {
      error "[get_full_name $cell] has no output pin"
    }
    set slack [slack_of $output]
    if {$slack eq "inf"} {
      lappend rows [list [get_full_name $cell] none - - -]
      continue
    }
    set end [walk_forward $output]
    set start [lindex [walk_backward $output] 0]
    if {[is_port $start]} {
      set start_kind port
    } else {
      set start_kind [expr {[is_macro [get_cells -of_objects $start]] ? "macro" : "register"}]
    }
    lappend rows [list [get_full_name $cell] [format %.2f $slack] [get_full_name $start] $start_kind \
      [get_full_name $end] [end_kind $end]]
  }

  set domains [register_domains]
  set timed 0
  set out [open $::env(OUT).part w]
  if {[llength $lags] > 0} {
    puts $out "# lag [join $lags {, }]"
  }
  puts $out "# cell\tslack_ps\tstart\tstart_kind\tstart_domain\tend\tend_kind\tend_domain"
  foreach row $rows {
    lassign $row cell slack start start_kind end end_kind
    if {$slack eq "none"} {
      puts $out [join [list $cell none - - - - - -] \t]
      continue
    }
    incr timed
    puts $out [join [list $cell $slack $start $start_kind [domain_of $domains $start] \
      $end $end_kind [domain_of $domains $end]] \t]
  }
  close $out
  file rename -force $::env(OUT).part $::env(OUT)
  puts "$level $mode $corner[expr {$lagged ? { lagged} : {}}]: [llength $cells] hold cells, $timed with a hold path"
} message]} {
  puts "ERROR hold paths could not run: $message"
  exit 2
}
exit 0
