# A level's Liberty view against its flat extracted timing at the ports, one corner
# Environment: LEVEL, CORNER, SIDE (flat or liberty), TABLE, WORK, and for the
# flat side NETLIST, SPEF, and at the top PAIR_NETLIST and PAIR_SPEF; for the
# liberty side LIBERTY, SUMMARY, REPORT and CASE. Exit 1 when a port is
# optimistic beyond the tolerance or an arc is missing, 2 when the check could
# not run. A port pessimistic beyond the tolerance is listed and passes.

source flow/lib/kit.tcl
source scripts/boundary_parasitics.tcl

# Tolerance in ps, from the specification (Hand-off views)
set tolerance {link_pair {SS 10 FF 5} els {SS 11 FF 6}}

# Port conditions of both sides
set input_slew 25
set output_load 4

# Interface groups: name, direction, ports, clock. A port on no row fails
# the check, and so does a row that matches no port. The resets and scan_en
# are named on rows of their own that are not compared (clock "-").
set groups(link_pair) {
  head_      in  {head_*}                          core_clk
  pop_       out {pop_*}                           core_clk
  pause_     in  {pause_mask*}                     core_clk
  stop       in  {stop}                            core_clk
  rd_req_    out {rd_req_*}                        core_clk
  rd_data    in  {rd_data*}                        core_clk
  done_      out {done_*}                          core_clk
  cfg_       in  {cfg_valid cfg_op* cfg_link cfg_addr* cfg_wdata*} core_clk
  cfg_       out {cfg_ack cfg_rdata*}              core_clk
  core_rst_n in  {core_rst_n}                      core_clk
  tx_word0   out {tx_word0*}                       tx_clk
  tx_word1   out {tx_word1*}                       tx_clk
  scan       in  {scan_in[0] scan_in[1]}           core_clk
  scan       out {scan_out[0] scan_out[1]}         core_clk
  scan       in  {scan_in[2]}                      tx_clk
  scan       out {scan_out[2]}                     tx_clk
  tx_rst_n   in  {tx_rst_n}                        -
  scan_en    in  {scan_en}                         -
}
set groups(els) {
  desc_      in  {desc_valid* desc_data*}          core_clk
  desc_      out {desc_ready*}                     core_clk
  pause_mask in  {pause_mask*}                     core_clk
  rd_req_    out {rd_req_*}                        core_clk
  rd_data    in  {rd_data*}                        core_clk
  release_   in  {release_ready}                   core_clk
  release_   out {release_valid release_handle*}   core_clk
  core_rst_n in  {core_rst_n}                      -
  tx_rst_n   in  {tx_rst_n*}                       -
  scan_en    in  {scan_en}                         -
}
foreach pair {0 1 2 3} {
  foreach word [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend groups(els) tx_word$word out [list tx_word$word\[*\]] tx_clk$pair
  }
}
set core_chains {0 1 3 4 6 7 9 10 12 13 14 15}
lappend groups(els) scan in [lmap chain $core_chains {string cat scan_in\[$chain\]}] core_clk
lappend groups(els) scan out [lmap chain $core_chains {string cat scan_out\[$chain\]}] core_clk
foreach pair {0 1 2 3} {
  set chain [expr {3 * $pair + 2}]
  lappend groups(els) scan in [list scan_in\[$chain\]] tx_clk$pair
  lappend groups(els) scan out [list scan_out\[$chain\]] tx_clk$pair
}

proc say {line} {
  puts $line
  if {[info exists ::env(SUMMARY)]} {
    set out [open $::env(SUMMARY) a]
    puts $out $line
    close $out
  }
}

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

proc used_vts {files} {
  set vts {}
  foreach file $files {
    set in [open $file]
    set text [read $in]
    close $in
    foreach vt {L SL R} {
      if {$vt ni $vts && [string first "_ASAP7_75t_$vt " $text] >= 0} {
        lappend vts $vt
      }
    }
  }
  if {[llength $vts] == 0} {
    error "no kit cell in [join $files {, }]"
  }
  return $vts
}

# Each port bit with its group, direction and clock
proc port_groups {level} {
  set found {}
  foreach {group direction patterns clock} $::groups($level) {
    set matched 0
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {[dict exists $found $name]} {
          continue
        }
        set actual [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
        if {$actual ne $direction} {
          continue
        }
        dict set found $name [list $group $direction $clock]
        incr matched
      }
    }
    if {$matched == 0} {
      error "group $group ($direction, $clock) matches no port"
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $found $name] && ![string match {*_clk*} $name]} {
      error "port $name belongs to no interface group"
    }
  }
  return $found
}

# Port conditions
# Both sides read the level's own constraints for the clocks, case analysis,
# derates and exceptions. Driving cells, port delays and uncertainty are left
# out, and every port gets the same transition, load and zero delay against
# its clock, so that the figures read as Liberty values.
proc port_conditions {level work} {
  set sdc constraints/${level}_func.sdc
  if {![file readable $sdc]} {
    error "no constraints for $level ($sdc)"
  }
  set in [open $sdc]
  set out [open $work/${level}_ports.sdc w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty|source)\M} $line]} {
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  proc ::at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  read_sdc $work/${level}_ports.sdc
  set_propagated_clock [all_clocks]

  # Flat, the top sees each partition's crossings, which its constraints
  # leave to the partition. They get the partition's own bounds.
  if {$level eq "els"} {
    foreach clock [get_clocks tx_clk*] {
      set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
      set_false_path -hold -from [get_clocks core_clk] -to $clock
      set_max_delay 1176 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
      set_false_path -hold -from $clock -to [get_clocks core_clk]
    }
  }

  set_input_transition $::input_slew [all_inputs]
  set_load $::output_load [all_outputs]
  dict for {name row} $::port_groups {
    lassign $row group direction clock
    if {$clock eq "-"} {
      continue
    }
    if {$direction eq "in"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
  }
}

# Setup and hold requirement at an input, clock to output at an output, rise
# and fall, each in ps against the clock edge at its port; "-" where no path
# is timed.
proc port_figures {name direction clock} {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  set figures {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {$slack eq "" || abs($slack) > 1e6} {
        lappend figures -
      } elseif {$direction eq "in"} {
        lappend figures [format %.2f [expr {$side eq "max" ? $period - $slack : -$slack}]]
      } else {
        lappend figures [format %.2f [expr {$side eq "max" ? $period - $slack : $slack}]]
      }
    }
  }
  return $figures
}

proc measure {file} {
  set out [open $file w]
  dict for {name row} $::port_groups {
    lassign $row group direction clock
    if {$clock eq "-"} {
      puts $out [join [list $name $group $direction $clock - - - -] \t]
    } else {
      puts $out [join [concat [list $name $group $direction $clock] [port_figures $name $direction $clock]] \t]
    }
  }
  close $out
}

# Flat side
# The level's routed netlist and the sign-off run's parasitics, and at the
# top every partition copy's netlist and parasitics under its instance path
proc open_flat {level corner} {
  set netlist [input_file NETLIST]
  set spef [input_file SPEF]
  set netlists [list $netlist]
  if {$level eq "els"} {
    set pair_netlist [input_file PAIR_NETLIST]
    set pair_spef [input_file PAIR_SPEF]
    set netlists [list $pair_netlist $netlist]
  }
  foreach lib [kit_liberty $corner [used_vts $netlists]] {
    read_liberty $lib
  }
  if {$level eq "els"} {
    foreach lib [kit_macro_files fakeram7_256x32 lib] {
      read_liberty $lib
    }
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $level
  read_spef $spef
  if {$level eq "els"} {
    set copies [lmap cell [get_cells * -filter "ref_name == link_pair"] {get_full_name $cell}]
    if {[llength $copies] == 0} {
      error "the top netlist holds no copy of link_pair"
    }
    foreach copy $copies {
      read_spef -path $copy $pair_spef
    }
    set boundary [read_boundary_parasitics $spef $pair_spef $::env(WORK) $corner {}]
    set read_back [check_boundary_parasitics $boundary 40]
  }
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "parasitic annotation report not understood"
  }
  set leaves [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]
  if {$unannotated > 0.01 * $leaves} {
    error "$unannotated of $leaves drivers have no parasitics: the netlist and parasitics do not match"
  }
  puts "flat $level $corner: [join $netlists {, }], $spef, $unannotated of $leaves drivers unannotated"
  if {$level eq "els"} {
    puts "flat els $corner: nets across the partitions' edges stitched, $read_back read back"
  }
}

# Liberty side
# The view's cell alone in a wrapper whose ports carry the cell's pin names
proc open_liberty {level work liberty} {
  read_liberty $liberty
  set cell [sta::find_liberty_cell $level]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$liberty has no cell $level"
  }
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} {
      continue
    }
    set name [get_name $port]
    set range ""
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    set direction [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set file $work/${level}_abstract.v
  set out [open $file w]
  puts $out "module ${level}_abstract ([join [lmap line $connections {string trim [lindex [split $line ()] 1]}] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $level u_view (\n[join $connections ,\n]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $file
  link_design ${level}_abstract
  puts "liberty $level: $liberty"
}

# Comparison
proc read_table {file} {
  set rows {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      close $in
      error "line not understood in $file: $line"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  if {[dict size $rows] == 0} {
    error "$file holds no port"
  }
  return $rows
}

proc compare {level corner flat_file liberty_file report} {
  set flat [read_table $flat_file]
  set view [read_table $liberty_file]
  set limit [dict get $::tolerance $level $corner]
  set failures 0
  set worst {}
  set optimistic {}
  set pessimistic {}
  set missing {}
  set untimed {}
  set out [open $report w]
  puts $out [format "%-22s %-10s %-4s %-9s %-5s %-4s %9s %9s %8s  %s" port group dir clock check edge flat liberty diff verdict]

  foreach name [lsort -dictionary [dict keys $flat]] {
    if {![dict exists $view $name]} {
      lappend missing "$name is in the flat netlist but not in the Liberty"
      continue
    }
    lassign [dict get $flat $name] group direction clock
    set flat_figures [lrange [dict get $flat $name] 3 end]
    set view_figures [lrange [dict get $view $name] 3 end]
    if {$clock eq "-"} {
      continue
    }
    set checks [expr {$direction eq "in" ? {setup setup hold hold} : {max max min min}}]
    set timed 0
    foreach check $checks edge {rise fall rise fall} flat_value $flat_figures view_value $view_figures {
      set key [list $group $clock $check]
      if {$flat_value eq "-" && $view_value eq "-"} {
        continue
      }
      incr timed
      if {$flat_value eq "-" || $view_value eq "-"} {
        set which [expr {$flat_value eq "-" ? "the Liberty only" : "the flat netlist only"}]
        lappend missing "$name $check $edge is timed in $which"
        continue
      }
      # A larger setup, hold or latest clock to output in the view, or an
      # earlier earliest one, is pessimistic at the top.
      set diff [expr {$view_value - $flat_value}]
      set pessimism [expr {$check eq "min" ? -$diff : $diff}]
      set verdict ""
      if {$pessimism < -$limit} {
        set verdict optimistic
      } elseif {$pessimism > $limit} {
        set verdict pessimistic
        dict lappend pessimistic "$group ($direction, $clock)" [list $name $check $edge $pessimism]
      }
      puts $out [format "%-22s %-10s %-4s %-9s %-5s %-4s %9.2f %9.2f %8.2f  %s" $name $group $direction $clock $check $edge $flat_value $view_value $diff $verdict]
      set row [list $diff $name $edge $flat_value $view_value $pessimism]
      if {![dict exists $worst $key] || abs($diff) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key $row
      }
      if {![dict exists $optimistic $key] || $pessimism < [lindex [dict get $optimistic $key] 5]} {
        dict set optimistic $key $row
      }
    }
    if {$timed == 0} {
      lappend untimed $name
    }
  }
  foreach name [dict keys $view] {
    if {![dict exists $flat $name]} {
      lappend missing "$name is in the Liberty but not in the flat netlist"
    }
  }
  close $out

  say "abstract check $level $corner, tolerance $limit ps"
  say [format "  %-10s %-9s %-6s %8s %8s %8s  %s" group clock check flat liberty diff "worst port"]
  set present {}
  # Each row shows the most optimistic port where one is outside, and else
  # the largest difference either way.
  foreach key [lsort [dict keys $worst]] {
    lassign $key group clock check
    dict set present $group $clock 1
    set verdict ""
    if {[lindex [dict get $optimistic $key] 5] < -$limit} {
      set row [dict get $optimistic $key]
      set verdict "  outside"
      incr failures
    } else {
      set row [dict get $worst $key]
      if {[lindex $row 5] > $limit} {
        set verdict "  pessimistic"
      }
    }
    lassign $row diff name edge flat_value view_value
    say [format "  %-10s %-9s %-6s %8.1f %8.1f %8.1f  %s %s%s" $group $clock $check $flat_value $view_value $diff $name $edge $verdict]
  }

  set pessimistic_count 0
  foreach {group rows} $pessimistic {
    incr pessimistic_count [llength $rows]
  }
  if {$pessimistic_count > 0} {
    say "  pessimistic beyond the tolerance, passed: $pessimistic_count port edges"
    foreach group [lsort [dict keys $pessimistic]] {
      set rows [dict get $pessimistic $group]
      say "    $group: [llength $rows]"
      foreach row [lsort -dictionary -index 0 $rows] {
        lassign $row name check edge pessimism
        say [format "      %-22s %-5s %-4s pessimistic by %.1f ps" $name $check $edge $pessimism]
      }
    }
  }

  # Every compared group must be timed in each of its clocks
  foreach {group direction patterns clock} $::groups($level) {
    if {$clock ne "-" && ![dict exists $present $group $clock]} {
      say "FAIL abstract $level $corner: group $group has no timed port on $clock"
      incr failures
    }
  }
  if {[llength $untimed] > 0} {
    say "  untimed on both sides: [join [lsort -dictionary $untimed] {, }]"
  }
  foreach line $missing {
    say "  missing arc: $line"
    incr failures
  }
  if {$failures > 0} {
    say "FAIL abstract $level $corner: $failures findings, $pessimistic_count port edges pessimistic beyond the tolerance"
    return 1
  }
  say "PASS abstract $level $corner: no port optimistic beyond the tolerance, $pessimistic_count port edges pessimistic beyond it"
  return 0
}

if {[catch {
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  set side $::env(SIDE)
  set work $::env(WORK)
  set table $::env(TABLE)
  if {$level ni {link_pair els}} {
    error "LEVEL is $level, not link_pair or els"
  }
  if {$corner ni {SS FF}} {
    error "CORNER is $corner, not SS or FF"
  }
  file mkdir $work
  if {$side eq "flat"} {
    open_flat $level $corner
  } elseif {$side eq "liberty"} {
    set liberty [input_file LIBERTY]
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
      say "case $::env(CASE)"
      source $::env(CASE)
    }
    open_liberty $level $work $liberty
  } else {
    error "SIDE is $side, not flat or liberty"
  }
  set port_groups [port_groups $level]
  port_conditions $level $work
  if {$side eq "flat"} {
    measure $table.tmp
    file rename -force $table.tmp $table
    exit 0
  }
  set flat_table [input_file TABLE]
  measure $work/${level}_${corner}_liberty.tsv
  set status [compare $level $corner $flat_table $work/${level}_${corner}_liberty.tsv $::env(REPORT)]
} message]} {
  say "ERROR abstract check could not run: $message"
  puts $::errorInfo
  exit 2
}
exit $status
