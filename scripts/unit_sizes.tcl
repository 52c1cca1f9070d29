# Cells and flops of each unit of the top, from its synthesized netlist
# Environment: NETLIST, RESULTS and FORMAT (text or rst). Exit 1 when
# the units do not add up to the synthesis report, 2 when the split could
# not run.

source flow/els/setup.tcl

set netlist build/els/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set results build/els/reports/synth_results.rpt
if {[info exists ::env(RESULTS)]} {
  set results $::env(RESULTS)
}
set format text
if {[info exists ::env(FORMAT)]} {
  set format $::env(FORMAT)
}

# Units in the order of the specification's unit table. Partition-return
# registers and the glue of els.v itself are the unit "els".
set unit_order {reset_sync north_edge desc_intake config_unit link_queues refcount els}

# Registers, clock gates and SRAMs keep their RTL names, so they are placed
# by name. Every other cell is anonymous and goes with the unit whose
# registers it feeds, or else with the unit that feeds it.
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^gen_link\[([0-7])\]\.u_queues\.} $name -> link]} {
    return "link_queues $link"
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit] && $unit in {reset_sync north_edge desc_intake config_unit refcount}} {
    return $unit
  }
  if {[regexp {^[a-z_]+_q\[[0-9]+\]} $name]} {
    return els
  }
  return ""
}

proc is_anonymous {name} {
  return [regexp {^_[0-9]+_$} $name]
}

proc area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_flop {inst} {
  global flop_ids
  return [dict exists $flop_ids [$inst getId]]
}

# Unit sets as bit masks
proc unit_bit {unit} {
  global unit_bits unit_names
  if {![dict exists $unit_bits $unit]} {
    dict set unit_bits $unit [expr {1 << [dict size $unit_bits]}]
    lappend unit_names $unit
  }
  return [dict get $unit_bits $unit]
}

proc units_in {mask} {
  global unit_names
  set units {}
  set index 0
  foreach unit $unit_names {
    if {$mask & (1 << $index)} {
      lappend units $unit
    }
    incr index
  }
  return $units
}

# Unit list for a summary line, with the copies of a unit counted
proc short {units} {
  set kinds {}
  foreach unit $units {
    dict incr kinds [lindex $unit 0]
  }
  set words {}
  foreach kind [dict keys $kinds] {
    set copies [dict get $kinds $kind]
    if {$copies > 1} {
      lappend words "$kind x$copies"
    } elseif {$kind in $units} {
      lappend words $kind
    } else {
      lappend words [lsearch -inline $units "$kind *"]
    }
  }
  return [expr {[llength $words] > 0 ? [join $words " + "] : "ports"}]
}

# Units reached through anonymous cells, towards the loads or the drivers
proc reach {inst direction} {
  global unit_by_inst reached visiting
  set key "$direction [$inst getId]"
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  if {[info exists visiting($key)]} {
    error "combinational loop through [$inst getName]"
  }
  set visiting($key) 1
  set mask 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      set unit $unit_by_inst([$next getId])
      if {$unit eq "anonymous"} {
        set mask [expr {$mask | [reach $next $direction]}]
      } elseif {$unit ne "partition"} {
        set mask [expr {$mask | [unit_bit $unit]}]
      }
    }
  }
  unset visiting($key)
  set reached($key) $mask
  return $mask
}

# Flops next to a port. Buffers and inverters may stand between, and on an
# input also one gate, which is where synthesis folds a synchronous reset.
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set repeaters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $repeaters $name]
}

proc port_flops {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set flops {}
  set nets [list [$bterm getNet] 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net gates]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $inst]} {
        if {!$input || [[$iterm getMTerm] getName] eq "D"} {
          lappend flops [$inst getName]
        }
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set repeater [is_repeater $master]
      if {!$repeater && !($input && $gates == 0)} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet] [expr {$repeater ? $gates : $gates + 1}]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc report_count {key} {
  global results
  set file [open $results]
  set text [read $file]
  close $file
  if {![regexp -line "^$key (\[0-9\]+)$" $text -> count]} {
    error "no '$key' line in $results"
  }
  return $count
}

if {[catch {
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs $synth_vts] [kit_macro_files $macros lef] \
      [lmap partition $partitions {string cat build/$partition/$partition.lef}]] {
    read_lef $lef
  }
  foreach lib [kit_liberty SS $synth_vts] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design
  set block [ord::get_db_block]
  set repeaters {}
  set flop_ids {}
  foreach cell [all_registers -cells -edge_triggered] {
    dict set flop_ids [[sta::sta_to_db_inst $cell] getId] 1
  }

  # Named instances
  set unit_bits {}
  set unit_names {}
  set unknown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      set unit partition
    } elseif {[is_anonymous $name]} {
      set unit anonymous
    } else {
      set unit [unit_of_name $name]
      if {$unit eq ""} {
        lappend unknown $name
        continue
      }
    }
    set unit_by_inst([$inst getId]) $unit
  }
  if {[llength $unknown] > 0} {
    error "[llength $unknown] instances belong to no unit, first [lindex $unknown 0]"
  }

  # Anonymous cells
  set counts {}
  set between {}
  set shared {}
  foreach inst [$block getInsts] {
    set unit $unit_by_inst([$inst getId])
    if {$unit eq "anonymous"} {
      set loads [units_in [reach $inst loads]]
      set drivers [units_in [reach $inst drivers]]
      if {[llength $loads] == 1} {
        set unit [lindex $loads 0]
        if {[llength $drivers] == 1 && $drivers ne $loads} {
          dict incr between "[short $drivers] to [short $loads]"
        }
      } elseif {[llength $drivers] == 1} {
        set unit [lindex $drivers 0]
      } else {
        set unit unattributed
        dict incr shared "[short $drivers] to [short $loads]"
      }
    }
    if {$unit eq "partition"} {
      continue
    }
    set master [$inst getMaster]
    if {![dict exists $counts $unit]} {
      dict set counts $unit {cells 0 flops 0 gates 0 macros 0 area 0.0}
    }
    if {[$master isBlock]} {
      dict update counts $unit figures {
        dict incr figures macros
      }
      continue
    }
    dict update counts $unit figures {
      dict incr figures cells
      dict set figures area [expr {[dict get $figures area] + [area $master]}]
      if {[is_flop $inst]} {
        dict incr figures flops
      } elseif {[$master isSequential]} {
        dict incr figures gates
      }
    }
  }

  # Port registers
  set port_registers {INPUT 0 OUTPUT 0}
  set port_bits {INPUT 0 OUTPUT 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set flops [port_flops $bterm]
    if {[llength $flops] > 0} {
      dict incr port_bits [$bterm getIoType]
      dict incr port_registers [$bterm getIoType] [llength $flops]
    }
  }

  # Inverters right behind a flop, which gives only the inverted output
  set flop_inverters 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [is_repeater $master]
            && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_inverter]} {
          incr flop_inverters
        }
      }
    }
  }

  set report_cells [report_count cells]
  set report_registers [report_count registers]
} message]} {
  puts "ERROR unit sizes could not run: $message"
  exit 2
}

# Table
proc copies_of {unit} {
  global counts
  return [lsort -dictionary [lsearch -all -inline -regexp [dict keys $counts] "^${unit}( \[0-9\])?\$"]]
}

proc figure {copies item} {
  global counts
  set values [lmap copy $copies {dict get $counts $copy $item}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set total [tcl::mathop::+ {*}$values]
  return [list $low $high $total]
}

proc thousands {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

proc range {low high} {
  if {$low == $high} {
    return [thousands $low]
  }
  return "[thousands $low] to [thousands $high]"
}

set rows {}
set total_cells 0
set total_flops 0
set total_macros 0
set total_area 0.0
set total_gates 0
foreach unit [concat $unit_order unattributed] {
  set copies [copies_of $unit]
  if {[llength $copies] == 0} {
    continue
  }
  lassign [figure $copies cells] cells_low cells_high cells
  lassign [figure $copies flops] flops_low flops_high flops
  lassign [figure $copies gates] - - gates
  lassign [figure $copies macros] - - unit_macros
  lassign [figure $copies area] - - unit_area
  if {$unit eq "unattributed"} {
    lappend rows [list $unit "" "" [thousands $cells] "" [thousands $flops] $gates $unit_macros [format %.1f $unit_area]]
  } else {
    lappend rows [list $unit [llength $copies] [range $cells_low $cells_high] [thousands $cells] \
      [range $flops_low $flops_high] [thousands $flops] $gates $unit_macros [format %.1f $unit_area]]
  }
  incr total_gates $gates
  incr total_cells $cells
  incr total_flops $flops
  incr total_macros $unit_macros
  set total_area [expr {$total_area + $unit_area}]
}
lappend rows [list total "" "" [thousands $total_cells] "" [thousands $total_flops] $total_gates $total_macros [format %.1f $total_area]]
set header {unit copies "cells per copy" cells "flops per copy" flops "clock gates" SRAMs "area (um2)"}

if {$format eq "rst"} {
  puts ".. Generated by make unit-sizes UNIT_SIZES_FORMAT=rst from [file tail $netlist] and [file tail $results]"
  puts ""
  puts ".. list-table:: Top units as synthesized"
  puts "   :header-rows: 1"
  puts ""
  foreach row [linsert $rows 0 $header] {
    set bullet "*"
    foreach field $row {
      if {$bullet eq "*" && [lindex $row 0] ni {unit total unattributed}} {
        set field "``$field``"
      }
      puts [string trimright "   $bullet - $field"]
      set bullet " "
    }
  }
} else {
  puts [format "%-12s %6s %14s %7s %14s %7s %11s %5s %10s" {*}$header]
  foreach row $rows {
    puts [format "%-12s %6s %14s %7s %14s %7s %11s %5s %10s" {*}$row]
  }
}

proc summary {title kinds shown} {
  set cells 0
  foreach kind [dict keys $kinds] {
    incr cells [dict get $kinds $kind]
  }
  puts [format "%s: %d cells" $title $cells]
  set order [lsort -integer -decreasing -stride 2 -index 1 $kinds]
  foreach {kind count} [lrange $order 0 [expr {2 * $shown - 1}]] {
    puts [format "  %5d  %s" $count $kind]
  }
  return $cells
}

puts ""
summary "unattributed, reaching several units both ways" $shared 6
summary "between two units, counted with the unit fed" $between 6
puts [format "inverters behind flops: %d" $flop_inverters]
puts [format "port registers: %d flops on %d input bits, %d flops on %d output bits" \
  [dict get $port_registers INPUT] [dict get $port_bits INPUT] [dict get $port_registers OUTPUT] [dict get $port_bits OUTPUT]]

# Totals against the synthesis report, whose cell count takes in the SRAMs
# and the partition instances
set partition_count [llength [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] "^([join $partitions |])$"]]
set counted [expr {$total_cells + $total_macros + $partition_count}]
set verdict [expr {$counted == $report_cells && $total_flops == $report_registers ? "PASS" : "FAIL"}]
puts [format "%s unit sizes: %s cells with %d SRAMs and %d partitions against %s in the report, %s flops against %s" \
  $verdict [thousands $counted] $total_macros $partition_count [thousands $report_cells] \
  [thousands $total_flops] [thousands $report_registers]]
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
