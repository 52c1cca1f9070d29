# Stages after placement: modes and corners in one session, clock roots,
# and reports

# One scene for each mode and corner, as MODE_CORNER. Modes is a dict of
# mode name and SDC file, corners are Liberty tags (SS, TT, FF). The kit's RC
# script resets the wire estimates, so they are set again here.
proc open_mode_stage {name modes corners} {
  global build_dir vts macros kit_rc kit_dont_use signal_estimate_layers clock_estimate_layer
  dict for {mode file} $modes {
    dict set ::mode_sdc $mode $file
  }
  foreach corner $corners {
    foreach lib [concat [kit_liberty $corner $vts] [kit_macro_files $macros lib]] {
      read_liberty $lib
    }
  }
  read_db $build_dir/$name.odb
  source $kit_rc
  set_dont_use $kit_dont_use
  align_output_budgets
  dict for {mode file} $modes {
    read_sdc -mode $mode $file
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [kit_liberty $corner $vts] [kit_macro_files $macros lib]]
    }
  }
  set_mode [lindex [dict keys $modes] 0]
  set_wire_rc -signal -layers $signal_estimate_layers
  set_wire_rc -clock -layer $clock_estimate_layer
}

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again once the tree stands.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  align_output_budgets
  set first [lindex [dict keys $::mode_sdc] 0]
  dict for {mode file} $::mode_sdc {
    read_sdc -mode $mode $file
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode $first
}

# Hold repair, then again with the top's clock arrivals at the pins
# A level's setup may list {mode clock port lag_ps} in context_latency, for a
# top that delays one clock pin against the others in that mode. The second
# pass gives the port that lag as source latency, early and late alike, so
# that registers on the delayed clock keep their own paths as they are, and
# only paths into them are padded. Paths out of them get no credit, since
# the first pass repaired them without the lag.
# The second pass leaves out paths from and to the level's ports: the lag
# also moves the port budgets' reference register when that register is on
# the delayed clock, which the top's own budgets, timed and repaired at the
# top, do not do; padded here, the SerDes words took about 40 ps that the
# top's tx_clk delay gives them at less cost. It pads only ends that miss
# the margin under the lag, and not those that meet it narrowly, since the
# first pass has already kept those in hand: the options for that are the
# tool's own, from the settings file that LAGGED_HOLD_SETTINGS names
# (lagged_hold_repair). The shift constraints have no
# path exceptions of their own, so taking the pass's ones back afterwards
# restores them as read.
proc repair_hold {margin} {
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin $margin
  if {[info exists ::context_latency]} {
    foreach {mode clock port lag} $::context_latency {
      set_mode $mode
      set_clock_latency -source $lag -clock [get_clocks $clock] [get_ports $port]
      set_false_path -hold -from [all_inputs -no_clocks]
      set_false_path -hold -to [all_outputs]
      puts "context latency: $mode $clock at $port, $lag"
    }
    set options {}
    if {[info exists ::env(LAGGED_HOLD_SETTINGS)]} {
      source $::env(LAGGED_HOLD_SETTINGS)
      set options $lagged_hold_repair
    }
    repair_timing -hold -hold_margin $margin {*}$options
    foreach {mode clock port lag} $::context_latency {
      set_mode $mode
      set_clock_latency -source 0 -clock [get_clocks $clock] [get_ports $port]
      unset_path_exceptions -hold -from [all_inputs -no_clocks]
      unset_path_exceptions -hold -to [all_outputs]
    }
    set_mode [lindex [dict keys $::mode_sdc] 0]
  }
  set_dont_use {HB*}
}

# Mean latency of a clock's rising-edge registers in one scene, in ps
proc mean_register_latency {clock scene} {
  set pins [dict get [::clock_arrival::sinks $clock] $scene]
  return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

# Buffers at a clock's root until its registers' mean latency comes within
# half a buffer's delay of the reference clock's, in one scene. Returns the
# buffers added.
proc balance_clock_root {clock reference scene cell} {
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  set added {}
  set step 0.0
  for {set count 0} {$count < 12} {incr count} {
    set gap [expr {[mean_register_latency $reference $scene] - [mean_register_latency $clock $scene]}]
    if {$gap <= 0.5 * $step} {
      break
    }
    set before [mean_register_latency $clock $scene]
    set net [[$block findBTerm $clock] getNet]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    set_dont_touch $buffer
    lappend added [get_full_name $buffer]
    estimate_parasitics -placement
    set step [expr {[mean_register_latency $clock $scene] - $before}]
  }
  return $added
}

# Hold-repair cells are the buffers that hold repair names hold*.
proc hold_cell_area {} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $count $area]
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Standard cells without taps, fillers and macros
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_filler $master]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Standard cells by threshold flavour, without taps and fillers
proc cell_vt_counts {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_filler $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Latency of each clock at its rising-edge registers, per scene, in ps:
# {clock {scene {min mean max}}}. Arrivals are taken midway between early
# and late, as the port budgets take them.
proc register_clock_spread {} {
  set ::clock_tree_built 1
  set spread {}
  dict for {mode file} $::mode_sdc {
    set_mode $mode
    foreach clock [all_clocks] {
      set name [get_name $clock]
      dict for {scene pins} [::clock_arrival::sinks $name] {
        set times [dict values $pins]
        dict set spread $name $scene [list [tcl::mathfunc::min {*}$times] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
      }
    }
  }
  set_mode [lindex [dict keys $::mode_sdc] 0]
  return $spread
}

# Timing at every corner of the session, clock trees, hold cells and Vt
proc report_corner_timing {stage} {
  global build_dir
  set file $build_dir/reports/${stage}_timing.rpt
  set summary [open $build_dir/reports/${stage}_summary.rpt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $summary [format "setup_wns_%s_ps %.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $summary [format "setup_tns_%s_ps %.1f" $name [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $summary [format "hold_wns_%s_ps %.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $summary [format "hold_tns_%s_ps %.1f" $name [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  dict for {clock scenes} [register_clock_spread] {
    dict for {scene range} $scenes {
      lassign $range low mean high
      puts $summary [format "clock_%s_%s_latency_ps %.1f to %.1f, mean %.1f, skew %.1f" \
        $clock $scene $low $high $mean [expr {$high - $low}]]
    }
  }
  lassign [hold_cell_area] hold_cells hold_area
  set cell_area [standard_cell_area]
  puts $summary "hold_cells $hold_cells"
  puts $summary [format "hold_cell_area_um2 %.1f" $hold_area]
  puts $summary [format "hold_cell_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  set counts [cell_vt_counts]
  set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  puts $summary "cells $cells"
  puts $summary "slvt_cells [dict get $counts SL]"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $cells}]]
  close $summary

  report_clock_latency > $file
  report_clock_skew >> $file
  report_clock_skew -hold >> $file
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay max -scenes $name -group_path_count 30 -format end >> $file
    report_checks -path_delay min -scenes $name -group_path_count 3 -digits 1 >> $file
    report_checks -path_delay min -scenes $name -group_path_count 30 -format end >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set in [open $build_dir/reports/${stage}_summary.rpt]
  puts -nonewline [read $in]
  close $in
}

# Edges of a notched die that lie inside its bounding box, as {x0 y0 x1 y1}
# in microns
proc die_notch_edges {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
    if {$x0 == $x1 && ($x0 == [$die xMin] || $x0 == [$die xMax])} {
      continue
    }
    if {$y0 == $y1 && ($y0 == [$die yMin] || $y0 == [$die yMax])} {
      continue
    }
    lappend edges [lmap value [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
      [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] {expr {double($value) / $dbu}}]
  }
  return $edges
}

# Markers in a router DRC report, as {all notch}. The router counts the
# notch of a notched die as an obstruction, so a pin on the notch's edge
# gets an end-of-line and a short marker against it, which no wire can mend
# and which the sign-off checker does not report. Those are counted apart:
# markers against an unnamed obstruction within 5 nm of a notch edge. A
# missing report is an error, not a pass.
proc drc_markers {file} {
  if {![file exists $file]} {
    error "router DRC report $file is missing"
  }
  set edges [die_notch_edges]
  set tolerance 0.005
  set in [open $file]
  set count 0
  set notch 0
  set sources ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]
        || ![regexp {obstruction:\s*$} $sources]} {
      continue
    }
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1
      if {$x0 >= $ex0 - $tolerance && $x1 <= $ex1 + $tolerance \
          && $y0 >= $ey0 - $tolerance && $y1 <= $ey1 + $tolerance} {
        incr notch
        break
      }
    }
  }
  close $in
  return [list $count $notch]
}

# A buffer in front of every output port that a logic gate drives. Ports
# that a buffer, an inverter or a hold cell drives are left alone.
proc buffer_output_ports {cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || [regexp {^(BUF|INV|HB)} [[[lindex $drivers 0] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name output_buffer -net_name output_net
    incr added
  }
  return $added
}

# A buffer after every input port whose net reaches other cells than one
# buffer. Clock ports and ports that reach no cell are left alone.
proc buffer_input_ports {cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name input_buffer -net_name input_net
    incr added
  }
  return $added
}
