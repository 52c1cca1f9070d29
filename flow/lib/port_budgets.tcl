# Output budgets against a reference register, read as sign-off reads them
#
# The port budgets count from a register near the mean clock arrival
# (set_output_delay -reference_pin). The two timers take different sides of
# that register's clock arrival for an output: the layout tool counts setup
# from its early arrival and hold from its late one, and sign-off's timer
# (OpenSTA) counts setup from the late arrival and hold from the early one.
# Both agree on the arrival itself, on the register they choose for one set
# of corners, and on input budgets (early for hold, late for setup). With
# the constraints' 5% derates the reference's early and late arrivals lie
# about 28 ps apart at FF, so the layout tool saw every output's hold and
# setup that much tighter than sign-off does, and repaired for it (record:
# the timer correlation run record).
#
# In layout sessions the output budgets with a reference pin are therefore
# eased by that spread: -max by the spread less, -min by the spread more.
# The spread is the smallest over the loaded scenes that time the clock, so
# that at no corner does the layout tool read an output easier than sign-off.
# Budgets without a reference pin, and input budgets, pass unchanged.

namespace eval ::port_budgets {
  variable told {}
}

# The reference register's late less early rising arrival, in the design's
# time unit, smallest over the scenes where the clock reaches the pin
proc ::port_budgets::spread {clock pin} {
  set found {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable text [list report_arrival -scene $name -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {$late - $early}]
    }
  }
  if {[llength $found] == 0} {
    error "port budgets: no rising arrival of $clock at the reference pin [get_full_name $pin]"
  }
  set value [tcl::mathfunc::min {*}$found]
  if {$value < 0} {
    error "port budgets: the late arrival of $clock at [get_full_name $pin] lies before the early one"
  }
  return $value
}

# set_output_delay as the constraints give it, with the budget eased where
# it counts from a reference pin
proc ::port_budgets::output_delay {arguments} {
  variable told
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [::port_budgets::raw_output_delay {*}$arguments]
  }
  set pin [lindex $arguments [expr {$at + 1}]]
  set clock_at [lsearch -exact $arguments -clock]
  if {$clock_at < 0} {
    error "port budgets: an output budget with a reference pin names no clock"
  }
  set clock [lindex $arguments [expr {$clock_at + 1}]]
  set sides [lmap side {-min -max} {expr {$side in $arguments ? $side : [continue]}}]
  if {[llength $sides] != 1} {
    error "port budgets: give an output budget with a reference pin as -min or -max alone"
  }
  # Options with a value, then the delay and the ports
  set words {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-clock -reference_pin}} {
      incr i
    } elseif {![string match -* $word]} {
      lappend words $i
    }
  }
  if {[llength $words] != 2} {
    error "port budgets: expected a delay and ports in set_output_delay $arguments"
  }
  set value_at [lindex $words 0]
  set value [lindex $arguments $value_at]
  set spread [::port_budgets::spread $clock $pin]
  set eased [expr {$sides eq "-min" ? $value + $spread : $value - $spread}]
  set key [list $clock [get_full_name $pin]]
  if {$key ni $told} {
    lappend told $key
    puts [format "port budgets: outputs on %s from %s eased by %.1f, the smallest late less early arrival there" \
      $clock [get_full_name $pin] $spread]
  }
  return [::port_budgets::raw_output_delay {*}[lreplace $arguments $value_at $value_at $eased]]
}

# In the layout tool only: sign-off's timer and the hand-off sessions keep
# the command as it is.
proc align_output_budgets {} {
  if {[info commands ::ord::get_db] eq "" || [info commands ::port_budgets::raw_output_delay] ne ""} {
    return
  }
  rename ::set_output_delay ::port_budgets::raw_output_delay
  proc ::set_output_delay {args} {
    ::port_budgets::output_delay $args
  }
}
