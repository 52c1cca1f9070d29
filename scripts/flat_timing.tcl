# Flat timing of the top and its partition copies in one mode, SS and FF
# Environment: MODE, TOP_STAGE, TOP_PARASITICS (extracted or estimated),
# TOP_NETLIST, TOP_SPEF_SS, TOP_SPEF_FF, PAIR_NETLIST, PAIR_SPEF_SS,
# PAIR_SPEF_FF, REPORTS, SUMMARY and CASE. Exit 1
# on a missed target, 2 when the run could not finish. Run by openroad with
# ESTIMATE_DEF and ESTIMATE_OUT, it writes an unrouted top's netlist and
# estimated parasitics instead. With WORDS=1 it gives the SerDes words' output
# slack in func alone, flat or with SCOPE=partition on the partition by itself.

source flow/lib/kit.tcl
source scripts/boundary_parasitics.tcl

set corners {SS FF}
set top_design els
set partition_design link_pair
set sram_liberty [kit_macro_files fakeram7_256x32 lib]

# Output lines go to the log and to the summary file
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

proc file_age {file} {
  return [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]
}

# Threshold flavours that a netlist or DEF uses, by the kit's cell suffix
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

# Which level an instance or pin belongs to: a partition copy or the top
proc level_of {name} {
  foreach copy $::copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return top
}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# Estimated top
# The top's nets keep the names they had before the port buffers and clock
# buffers went in, so a net can share its name with a port it no longer
# drives, or with an instance. Verilog would join such a net to the port,
# which loops the port buffer on itself, and the parasitics file would read
# the net's nodes as the instance's pins. Those nets are renamed first.
if {[info exists ::env(ESTIMATE_DEF)]} {
  if {[catch {
    set def [input_file ESTIMATE_DEF]
    source flow/els/setup.tcl
    set vts [used_vts [list $def]]
    set pair_lef build/link_pair/link_pair.lef
    if {[info exists ::env(PAIR_LEF)]} {
      set pair_lef $::env(PAIR_LEF)
    }
    read_lef $kit_tech_lef
    foreach lef [concat [kit_cell_lefs $vts] [kit_macro_files $macros lef] [list $pair_lef]] {
      read_lef $lef
    }
    foreach lib [concat [kit_liberty SS $vts] [kit_macro_files $macros lib]] {
      read_liberty $lib
    }
    read_def $def
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
      set name [$net getName]
      set port [$block findBTerm $name]
      if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
        $net rename ${name}_net
        incr renamed
      }
    }
    puts "renamed $renamed nets"
    source $kit_rc
    set_wire_rc -signal -layers $signal_estimate_layers
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
    write_verilog -remove_cells {FILLER* TAPCELL*} $::env(ESTIMATE_OUT).v
  } message]} {
    puts "ERROR the estimate could not be written: $message"
    exit 2
  }
  exit 0
}

# Clock gates in shift
# In shift the constraints hold scan_en at 1, which holds every clock gate's
# SE pin at 1, and the installed sta then passes no rising edge through the
# gate: the registers behind it go unclocked and their paths untimed (the
# sign-off command's closing notes, ASAP7). Sign-off and the layout tool
# time them. Sessions in shift therefore hold the gates' SE pins at 0, set
# before the constraints so that the budgets' mean arrival counts these
# registers too. The gate's clock arc is the same either way, and its enable
# becomes a signal rather than a constant. Returns the count of gates.
proc open_clock_gates {mode} {
  if {$mode ne "shift"} {
    return 0
  }
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "direction == input && name == SE"]
  if {[llength $pins] > 0} {
    set_case_analysis 0 $pins
  }
  return [llength $pins]
}

# Flat session
# Both levels' netlists are linked into one design, and each partition
# copy's parasitics are read under its instance path. SS and FF are scenes
# of one mode. The installed sta crashes when a second mode's constraints
# measure the clock tree, so each mode runs in a session of its own.
proc open_flat_session {mode} {
  global corners top_design partition_design sram_liberty copies vts
  set stage $::env(TOP_STAGE)
  set top_netlist [input_file TOP_NETLIST]
  set pair_netlist [input_file PAIR_NETLIST]
  set spef {}
  foreach corner $corners {
    dict set spef $corner [list [input_file TOP_SPEF_$corner] [input_file PAIR_SPEF_$corner]]
  }
  set sdc constraints/${top_design}_$mode.sdc
  if {![file readable $sdc]} {
    error "no constraints for mode $mode ($sdc)"
  }
  set parasitics $::env(TOP_PARASITICS)
  if {$parasitics ni {extracted estimated}} {
    error "TOP_PARASITICS is $parasitics, not extracted or estimated"
  }
  set propagated [expr {$stage ni {floorplan place}}]

  say "inputs"
  say "  top        $stage stage, $parasitics parasitics, [file_age $top_netlist]: $top_netlist"
  foreach corner $corners {
    say "             $corner parasitics: [lindex [dict get $spef $corner] 0]"
  }
  say "  partition  [file_age $pair_netlist]: $pair_netlist"
  foreach corner $corners {
    say "             $corner parasitics: [lindex [dict get $spef $corner] 1]"
  }
  say "  sdc        $sdc"
  if {$parasitics eq "estimated"} {
    say "note: the top's wires are estimated from its placement, so every figure is an estimate"
  }
  if {!$propagated} {
    say "note: the top has no clock tree, so every clock is ideal"
  }
  say "note: the SRAM model is typical only, derated by 10% in the constraints"

  set vts [used_vts [list $top_netlist $pair_netlist]]
  foreach corner $corners {
    foreach lib [kit_liberty $corner $vts] {
      read_liberty $lib
    }
  }
  foreach lib $sram_liberty {
    read_liberty $lib
  }
  read_verilog $pair_netlist
  read_verilog $top_netlist
  link_design $top_design
  set copies [lsort [lmap cell [get_cells * -filter "ref_name == $partition_design"] {get_full_name $cell}]]
  if {[llength $copies] == 0} {
    error "the top netlist holds no copy of $partition_design"
  }
  say "  copies     [join $copies {, }]; flavours [join $vts {, }]"

  # Parasitics, one set for each distinct pair of files
  set names {}
  set boundaries {}
  foreach corner $corners {
    set files [dict get $spef $corner]
    if {[dict exists $names $files]} {
      continue
    }
    dict set names $files $corner
    lassign $files top_file pair_file
    read_spef -name $corner $top_file
    foreach copy $copies {
      read_spef -name $corner -path $copy $pair_file
    }
    set work build/targets
    if {[info exists ::env(REPORTS)]} {
      set work $::env(REPORTS)
    }
    dict set boundaries $corner [read_boundary_parasitics $top_file $pair_file $work/boundary \
      $corner [list -name $corner]]
  }

  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_liberty $corner $vts] $sram_liberty] \
      -spef [dict get $names [dict get $spef $corner]]
  }
  # Read back before any timing, since report_net gives the reduced
  # networks once delays are calculated
  dict for {corner summary} $boundaries {
    say "  boundary   $corner: nets across the partitions' edges stitched, [check_boundary_parasitics $summary 40] read back"
  }

  # The constraints take the port budgets from the mean clock arrival, which
  # needs the clocks propagated while they are read.
  set ::clock_tree_built $propagated
  set gates [open_clock_gates $mode]
  if {$gates > 0} {
    say "note: the $gates clock gates' SE pins are held at 0 in shift, so that the clock reaches the registers behind them"
  }
  read_sdc -mode $mode $sdc
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }

  # Tx budgets from the clock port
  # The top has no register on a tx clock, so its constraints count the tx
  # ports' budgets from the clock port, as sign-off times them. Flat, the
  # same lines would count from the partitions' tx registers, about 335 ps
  # later, so the budgets are given again against the clock itself.
  if {$mode eq "func"} {
    foreach clock [get_clocks tx_clk*] {
      set pair [string range [get_name $clock] end end]
      set chain [expr {3 * $pair + 2}]
      set outputs [get_ports [list tx_word[expr {2 * $pair}]* tx_word[expr {2 * $pair + 1}]* scan_out\[$chain\]]]
      unset_output_delay $outputs
      set_output_delay -clock $clock -max 420 [get_ports [list tx_word[expr {2 * $pair}]* tx_word[expr {2 * $pair + 1}]*]]
      set_output_delay -clock $clock -max 530 [get_ports scan_out\[$chain\]]
      set_output_delay -clock $clock -min 0 $outputs
      unset_input_delay [get_ports scan_in\[$chain\]]
      set_input_delay -clock $clock -max 530 [get_ports scan_in\[$chain\]]
      set_input_delay -clock $clock -min 0 [get_ports scan_in\[$chain\]]
    }
  }

  # Partition crossings
  # Flat, each copy's FIFO pointers and flush handshake cross between
  # core_clk and that pair's tx clock, which the top's constraints never see
  # since a partition is a timing view there. They get the bounds of the
  # partition's own constraints: one core period without clock latency, and
  # no hold check across the asynchronous crossing.
  if {$mode eq "func"} {
    foreach clock [get_clocks tx_clk*] {
      set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
      set_false_path -hold -from [get_clocks core_clk] -to $clock
      set_max_delay 1176 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
      set_false_path -hold -from $clock -to [get_clocks core_clk]
    }
  }

  check_annotation
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    say "case $::env(CASE)"
    uplevel #0 [list source $::env(CASE)]
  }
}

# A netlist that the parasitics do not match leaves nets unannotated.
# Unused SRAM outputs and tie cells account for a few.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "parasitic annotation report not understood"
  }
  set leaves [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]
  say "  parasitics $unannotated of $leaves cells' drivers unannotated"
  if {$unannotated > 0.01 * $leaves} {
    error "$unannotated drivers have no parasitics: the netlists and parasitics do not match"
  }
}

# Partition session
# The partition alone with its own constraints, as its sign-off times it
proc open_partition_session {mode} {
  global corners partition_design copies vts
  set pair_netlist [input_file PAIR_NETLIST]
  set sdc constraints/${partition_design}_$mode.sdc
  say "inputs"
  say "  partition  [file_age $pair_netlist]: $pair_netlist"
  foreach corner $corners {
    say "             $corner parasitics: [input_file PAIR_SPEF_$corner]"
  }
  say "  sdc        $sdc"

  set vts [used_vts [list $pair_netlist]]
  foreach corner $corners {
    foreach lib [kit_liberty $corner $vts] {
      read_liberty $lib
    }
  }
  read_verilog $pair_netlist
  link_design $partition_design
  set copies {}

  set names {}
  foreach corner $corners {
    set file [input_file PAIR_SPEF_$corner]
    if {![dict exists $names $file]} {
      dict set names $file $corner
      read_spef -name $corner $file
    }
  }
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [kit_liberty $corner $vts] \
      -spef [dict get $names [input_file PAIR_SPEF_$corner]]
  }
  set ::clock_tree_built 1
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  check_annotation
}

# Worst setup and hold slack to each SerDes word in func, over its bits
proc say_word_slack {scope} {
  global corners
  set words [lsort -dictionary -unique [lmap port [get_ports tx_word*] {
    regsub {\[\d+\]$} [get_full_name $port] ""
  }]]
  if {[llength $words] == 0} {
    error "no tx_word ports"
  }
  say "SerDes words' output slack in func, worst bit of each word"
  say [format "  %-10s %-9s %-6s %9s %9s  %s" scope word corner setup hold "worst ends"]
  foreach corner $corners {
    foreach word $words {
      set figures {}
      foreach side {max min} {
        set end [lindex [find_timing_paths -path_delay $side -to [get_ports ${word}*] -scenes func_$corner \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
          error "no $side path to $word in func_$corner"
        }
        lappend figures [ps [$end slack]] [get_full_name [get_property $end endpoint]]
      }
      lassign $figures setup setup_end hold hold_end
      say [format "  %-10s %-9s %-6s %9.1f %9.1f  %s, %s" $scope $word $corner $setup $hold $setup_end $hold_end]
    }
  }
}

# Figures are in ps. A slack beyond a microsecond either way means that the
# delay calculation broke down (a loop or a broken net) or that nothing is
# timed, and neither is a figure.
proc scene_slack {scene side} {
  set value [ps [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  if {abs($value) > 1e6} {
    set where ""
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
      set where " at [get_full_name [get_property $end endpoint]]"
      break
    }
    error [format "worst %s slack in %s is %.3g ps%s: the delay calculation failed or nothing is timed" \
      $side $scene $value $where]
  }
  return $value
}

proc scene_tns {scene side} {
  return [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# Worst paths of a scene, as {slack start end from to clocks}, where from
# and to are the levels of the start and end points. With through pins, only
# the paths through them.
proc worst_paths {scene side count {through {}}} {
  set options {}
  if {[llength $through] > 0} {
    set options [list -through $through]
  }
  set found {}
  foreach end [find_timing_paths {*}$options -path_delay $side -scenes $scene \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set clocks [lmap key {startpoint_clock endpoint_clock} {
      set clock [get_property $end $key]
      expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
    }]
    lappend found [list [get_property $end slack] $start $stop [level_of $start] [level_of $stop] [join $clocks " to "]]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc say_paths {title scene count {through {}}} {
  say $title
  foreach {check side} {setup max hold min} {
    foreach path [worst_paths $scene $side $count $through] {
      lassign $path slack start stop from to clocks
      say [format "  %-5s %8.1f ps  %s -> %s  (%s to %s, %s)" $check $slack $start $stop $from $to $clocks]
    }
  }
}

# Boundary pins, less the clock pins, which only carry the clock trees
proc partition_boundary {} {
  global copies
  set pins {}
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      if {[get_name $pin] ni {core_clk tx_clk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {[info exists flat_session_only]} {
  return
}

if {[info exists ::env(WORDS)] && $::env(WORDS) eq "1"} {
  if {[catch {
    set scope flat
    if {[info exists ::env(SCOPE)]} {
      set scope $::env(SCOPE)
    }
    if {$scope eq "partition"} {
      open_partition_session func
    } elseif {$scope eq "flat"} {
      open_flat_session func
    } else {
      error "SCOPE is $scope, not flat or partition"
    }
    say_word_slack $scope
  } message]} {
    say "ERROR word slack could not run: $message"
    exit 2
  }
  exit 0
}

set failures 0
set setup_limit 0.0
set hold_limit 0.0

if {[catch {
  set mode $::env(MODE)
  set reports build/targets
  if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
  }
  file mkdir $reports
  open_flat_session $mode
  set boundary_pins [partition_boundary]

  set figures {}
  foreach corner $corners {
    set scene ${mode}_$corner
    dict set figures $corner setup [list [scene_slack $scene max] [scene_tns $scene max]]
    dict set figures $corner hold [list [scene_slack $scene min] [scene_tns $scene min]]

    set file $reports/flat_${scene}.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end > $file
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap} -digits 1 >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap} -digits 1 >> $file
    set file $reports/flat_${scene}_boundary.rpt
    report_checks -through $boundary_pins -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -digits 1 > $file
    report_checks -through $boundary_pins -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -digits 1 >> $file

    say_paths "worst paths, $mode $corner" $scene 3
    say_paths "worst paths across the partition boundary, $mode $corner" $scene 5 $boundary_pins
  }
} message]} {
  say "ERROR flat timing could not run: $message"
  exit 2
}

# Targets: setup and hold met in every mode at both corners
foreach corner $corners {
  foreach {check limit} [list setup $setup_limit hold $hold_limit] {
    lassign [dict get $figures $corner $check] wns tns
    set verdict [expr {$wns >= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    say [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps, limit WNS >= %.1f ps" $verdict $check $mode $corner $wns $tns $limit]
  }
}
exit [expr {$failures > 0 ? 1 : 0}]
