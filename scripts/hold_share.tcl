# Hold-repair cells as a share of one level's standard-cell area
# Environment: LEVEL, CONFIG (the configuration's name in the results;
# default LEVEL), DEF, STAGE, SUMMARY, CASE, PAIR_LEF and CELLS (a file for each
# hold cell's master and area, read by scripts/hold_repair.py). Exit 1 on a
# missed target, 2 when the check could not run or the layout is not the
# final one.

# Limit of the specification, in percent of the standard-cell area
set share_limit 8.0

# Hold repair names each cell it inserts hold<N>. The flow's clock delay
# buffers (<clock>_delay) sit in the clock trees and are shown apart.
set hold_pattern hold*
set clock_delay_pattern *_delay*

proc say {line} {
  puts $line
  if {[info exists ::env(SUMMARY)]} {
    set out [open $::env(SUMMARY) a]
    puts $out $line
    close $out
  }
}

proc area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Ends of the buffer chains that a net feeds, as {port NAME} or {pin ITERM}
proc chain_ends {net} {
  set ends {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out
        }
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# Whether an input port drives the cell through buffers alone
proc port_behind {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# What a hold cell serves: an SRAM input, a scan input or scan output, a
# path from an input port, or anything else, in that order of precedence
proc consumer {inst} {
  global macros
  set kinds {}
  foreach end [chain_ends [[$inst findITerm Y] getNet]] {
    lassign $end type object
    if {$type eq "port"} {
      if {[string match scan_out* $object]} {
        lappend kinds scan
      }
      continue
    }
    set master [[$object getInst] getMaster]
    if {[$master getName] in $macros} {
      lappend kinds sram
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      lappend kinds scan
    }
  }
  foreach kind {sram scan} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  if {[port_behind $inst]} {
    return port
  }
  return other
}

if {[catch {
  set level $::env(LEVEL)
  set config $level
  if {[info exists ::env(CONFIG)] && $::env(CONFIG) ne ""} {
    set config $::env(CONFIG)
  }
  set def $::env(DEF)
  set stage $::env(STAGE)
  if {![file readable $def]} {
    error "the layout $def is missing"
  }
  source flow/$level/setup.tcl
  say "level $level[expr {$config ne $level ? " ($config)" : ""}], $stage stage,\
    [clock format [file mtime $def] -format {%Y-%m-%d %H:%M}]: $def"

  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs {L SL R}] [kit_macro_files $macros lef]] {
    read_lef $lef
  }
  foreach partition $partitions {
    set lef build/$partition/$partition.lef
    if {[info exists ::env(PAIR_LEF)]} {
      set lef $::env(PAIR_LEF)
    }
    read_lef $lef
  }
  read_def $def
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    say "case $::env(CASE)"
    source $::env(CASE)
  }

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set delay_area 0.0
  set delay_count 0
  set by_kind [dict create sram {0 0.0} port {0 0.0} scan {0 0.0} other {0 0.0}]
  set cell_rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    set cell [area $master]
    set cell_area [expr {$cell_area + $cell}]
    set name [$inst getName]
    if {[string match $hold_pattern $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell}]
      set kind [consumer $inst]
      lappend cell_rows [list $name [$master getName] [format %.4f $cell]]
      lassign [dict get $by_kind $kind] count kind_area
      dict set by_kind $kind [list [incr count] [expr {$kind_area + $cell}]]
    } elseif {[string match $clock_delay_pattern $name]} {
      incr delay_count
      set delay_area [expr {$delay_area + $cell}]
    }
  }
  if {$cell_area == 0.0} {
    error "the layout holds no standard cells"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]

  say [format "  %d hold cells, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
  foreach {kind label} {sram "SRAM inputs" port "input ports" scan "scan paths" other "other"} {
    lassign [dict get $by_kind $kind] count kind_area
    say [format "  %-12s %6d cells %8.1f um2  %5.2f%%" $label $count $kind_area [expr {100.0 * $kind_area / $cell_area}]]
  }
  say [format "  clock delay buffers, not counted: %d cells, %.1f um2" $delay_count $delay_area]
  if {$hold_count == 0} {
    error "no cell is named $hold_pattern: hold repair has not run, or names its cells otherwise"
  }
  if {[info exists ::env(CELLS)]} {
    set out [open $::env(CELLS) w]
    puts $out "# generated by scripts/hold_share.tcl from $def"
    puts $out [join [list standard_cells - [format %.4f $cell_area]] \t]
    foreach row $cell_rows {
      puts $out [join $row \t]
    }
    close $out
  }
} message]} {
  say "ERROR hold share could not run: $message"
  exit 2
}

set verdict [expr {$share <= $share_limit ? "PASS" : "FAIL"}]
say [format "%s hold-repair share %s: %.2f%%, limit %.0f%%" $verdict $config $share $share_limit]
if {$stage ni {signoff final}} {
  say "ERROR hold share: $config is at stage $stage, and the target is taken from the final layout"
  exit 2
}
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
