# Clock insertion delay and skew of the flat design in functional mode
# Environment: as for flat_timing.tcl, without MODE. Exit 1 on a missed
# target, 2 when the run could not finish.

set flat_session_only 1
source scripts/flat_timing.tcl

# Limits of the specification, in ps
set core_insertion_limit 590.0
set core_skew_limit 100.0
set tx_insertion_limit 350.0
set tx_skew_limit 80.0

# Release targets for tx_clk at SS (release notes of 1.1): insertion at most
# 300 ps, 50 ps inside the limit, and the late arrival with the constraints'
# OCV derate inside the limit as well
set tx_insertion_target 300.0

# Arrival of a clock's rising edge at each of its sinks in one scene, as
# {pin {early late}}. Sinks are the clock pins of registers and SRAMs. Clock
# gates are part of the tree and are not sinks.
proc sink_arrivals {clock scene} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at $name in $scene"
    }
    dict set found $name [list $early $late]
  }
  if {[dict size $found] == 0} {
    error "$clock reaches no register in $scene"
  }
  return $found
}

# Insertion delay and skew over a set of sinks, as {earliest latest skew
# count early late}. Each sink's arrival is taken midway between early and
# late, as the flow's clock reports take it, so that the constraints' OCV
# derate counts neither as insertion delay nor as skew. The earliest early
# and latest late arrivals are kept for the record.
proc spread {arrivals} {
  set early {}
  set late {}
  set middle {}
  dict for {pin times} $arrivals {
    lassign $times first last
    lappend early $first
    lappend late $last
    lappend middle [expr {($first + $last) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$middle]
  set high [tcl::mathfunc::max {*}$middle]
  return [list $low $high [expr {$high - $low}] [dict size $arrivals] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc judge {name figure limit text} {
  global failures
  set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  say [format "%s %s: %s, limit %.0f ps" $verdict $name $text $limit]
}

set failures 0
set mode func

if {[catch {
  if {$::env(TOP_STAGE) in {floorplan place}} {
    error "the top at stage $::env(TOP_STAGE) has no clock tree to measure"
  }
  open_flat_session $mode

  set figures {}
  foreach corner $corners {
    set scene ${mode}_$corner
    set arrivals [sink_arrivals core_clk $scene]
    dict set figures core_clk $corner [spread $arrivals]
    set levels {}
    dict for {pin times} $arrivals {
      dict set levels [level_of $pin] $pin $times
    }
    foreach level [lsort [dict keys $levels]] {
      lassign [spread [dict get $levels $level]] low high skew count
      say [format "  core_clk %s %-8s %5d sinks, %.1f to %.1f ps, skew %.1f ps" $corner $level $count $low $high $skew]
    }
    foreach copy $copies {
      set clock tx_clk[string range $copy end end]
      set arrivals [sink_arrivals $clock $scene]
      set outside [lsearch -all -inline -not [lmap pin [dict keys $arrivals] {level_of $pin}] $copy]
      if {[llength $outside] > 0} {
        error "$clock reaches [llength $outside] sinks outside $copy"
      }
      dict set figures $clock $corner [spread $arrivals]
      lassign [dict get $figures $clock $corner] low high skew count
      say [format "  %s %s %-8s %5d sinks, %.1f to %.1f ps, skew %.1f ps" $clock $corner $copy $count $low $high $skew]
    }
  }
} message]} {
  say "ERROR clock targets could not run: $message"
  exit 2
}

# Targets: insertion from the port to every sink, and skew over the block
# for core_clk and over each partition for its tx_clk
dict for {clock corners_of} $figures {
  if {$clock eq "core_clk"} {
    set insertion_limit $core_insertion_limit
    set skew_limit $core_skew_limit
  } else {
    set insertion_limit $tx_insertion_limit
    set skew_limit $tx_skew_limit
  }
  dict for {corner range} $corners_of {
    lassign $range low high skew count early late
    judge "$clock insertion $corner" $high $insertion_limit \
      [format "%.1f ps latest, %.1f ps earliest (%.1f ps late, %.1f ps early with OCV)" $high $low $late $early]
    judge "$clock skew $corner" $skew $skew_limit [format "%.1f ps over %d sinks" $skew $count]
    if {$clock ne "core_clk" && $corner eq "SS"} {
      judge "$clock insertion target $corner" $high $tx_insertion_target [format "%.1f ps latest" $high]
      judge "$clock insertion with OCV $corner" $late $insertion_limit [format "%.1f ps late with OCV" $late]
    }
  }
}
exit [expr {$failures > 0 ? 1 : 0}]
