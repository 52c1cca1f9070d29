# Reading, saving and sizing up stage databases
source flow/lib/port_budgets.tcl

# A partition's abstract comes from its own build folder.
proc read_cell_views {} {
  global kit_tech_lef vts macros partitions
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $vts] {
    read_lef $lef
  }
  foreach lef [kit_macro_files $macros lef] {
    read_lef $lef
  }
  foreach partition $partitions {
    read_lef build/$partition/$partition.lef
  }
  read_timing_views
}

# A partition's timing view is its own placed database's, slow corner.
proc read_timing_views {} {
  global vts macros partitions
  foreach lib [concat [kit_liberty SS $vts] [kit_macro_files $macros lib]] {
    read_liberty $lib
  }
  foreach partition $partitions {
    read_liberty build/$partition/${partition}_ss.lib
  }
}

proc read_constraints {} {
  global sdc_file kit_rc kit_dont_use
  align_output_budgets
  read_sdc $sdc_file
  source $kit_rc
  set_dont_use $kit_dont_use
}

proc open_stage {name} {
  global build_dir
  read_timing_views
  read_db $build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Cell area as it will be after the scan swap, without taps and macros
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set twin [kit_scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Utilization counts cells, taps and SRAMs over the core less the
# partitions. Core and partitions count by their notched outlines.
proc report_size {stage} {
  global build_dir partitions core_outline
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cells 0
  set flops 0
  set taps 0
  set tap_area 0.0
  set macro_area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      set partition_area [expr {$partition_area + [notched_area]}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + [master_area $master]}]
    } else {
      incr cells
      if {[kit_scan_twin [$master getName]] ne "" || [string match SDFH* [$master getName]]} {
        incr flops
      }
    }
  }
  set scan_area [scan_cell_area]
  set free_area [expr {[polygon_area $core_outline] - $partition_area}]
  set lines [list \
    "stage $stage" \
    [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
    "cells $cells" \
    "flops $flops" \
    "taps $taps" \
    [format "scan_cell_area_um2 %.1f" $scan_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "free_core_area_um2 %.1f" $free_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($scan_area + $macro_area) / $free_area}]] \
    [format "utilization_with_taps_pct %.1f" [expr {100.0 * ($scan_area + $macro_area + $tap_area) / $free_area}]]]
  file mkdir $build_dir/reports
  set file [open $build_dir/reports/${stage}_size.rpt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Standard cells by threshold flavour, taps left out
proc vt_counts {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Timing at the slow corner on placement parasitics, with ideal clocks
proc report_placed_timing {stage} {
  global build_dir slvt_share_limit
  estimate_parasitics -placement
  set file $build_dir/reports/${stage}_timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -group_path_count 40 -format end >> $file
  report_checks -path_delay min -group_path_count 20 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  set counts [vt_counts]
  set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  set slvt_share [expr {double([dict get $counts SL]) / $cells}]
  set summary [open $build_dir/reports/${stage}_summary.rpt w]
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $summary "cells $cells"
  puts $summary "slvt_cells [dict get $counts SL]"
  puts $summary [format "slvt_pct %.1f" [expr {100 * $slvt_share}]]
  close $summary
  if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT takes %.1f%% of the cells, over the limit of %.0f%%" \
      [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
  }
}

# Instance names as written in the RTL: escapes dropped, brackets literal
proc name_matches {pattern name} {
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
  return [string match $pattern [string map [list "\\" ""] $name]]
}
