# Utilization, SLVT share and channel widths of one level's layout
# Environment: LEVEL, CONFIG (the configuration, such as link_pair_eco, whose
# name keys the pending rows; default LEVEL), DEF, STAGE, SUMMARY, CASE,
# PAIR_LEF and PENDING (default signoff/pending). Utilization is judged on the
# floorplan, the SLVT share on
# the final layout and the channels on both. A miss whose key stands in the
# pending list is printed PENDING. Exit 0 when every miss is listed, 1 on an
# unlisted miss or a listed item that passes, 2 when the check could not run
# or a later layout is not the final one.

# Limits of the specification
set utilization_starts {link_pair 60.0 els 54.0}
set slvt_limit 25.0
set channel_limit 12.0

# Points of utilization that half a row or half a placement grid step moves,
# on each dimension that a level is sized by
set utilization_rounding {link_pair 0.26 els 0.16}

set failures 0
set listed {}
set pending {}

proc say {line} {
  puts $line
  if {[info exists ::env(SUMMARY)]} {
    set out [open $::env(SUMMARY) a]
    puts $out $line
    close $out
  }
}

# Keys without a colon in the pending list are the project's own rows.
proc read_pending {file} {
  set rows {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s{2,}(\S.*)$} $line -> key reason]} {
      close $in
      error "unreadable line in $file: $line"
    }
    if {[string first : $key] < 0} {
      dict set rows $key $reason
    }
  }
  close $in
  return $rows
}

proc judge {name key pass text} {
  global failures listed pending
  set known [dict exists $pending $key]
  if {$pass && $known} {
    incr failures
    say "FAIL $name: $text, but $key is still listed in $::pending_file"
  } elseif {$pass} {
    say "PASS $name: $text"
  } elseif {$known} {
    lappend listed $key
    say "PENDING $name: $text, listed in $::pending_file as $key"
  } else {
    incr failures
    say "FAIL $name: $text"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Utilization as the floorplan sizes it: standard cells, each flop at its
# scan twin's size since the swap follows the floorplan, and SRAMs, over
# the core less the partitions, each partition by its notched outline
proc utilization {} {
  global partitions core_outline
  set db [ord::get_db]
  set cells 0.0
  set srams 0.0
  set taps 0.0
  set taken 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      set taken [expr {$taken + [notched_area]}]
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + [area $master]}]
    } elseif {[is_standard_cell $master]} {
      set twin [kit_scan_twin [$master getName]]
      if {$twin ne ""} {
        set master [$db findMaster $twin]
      }
      set cells [expr {$cells + [area $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + [area $master]}]
    }
  }
  set core [polygon_area $core_outline]
  set free [expr {$core - $taken}]
  return [list [expr {100.0 * ($cells + $srams) / $free}] $cells $srams $free $taps $core $taken]
}

# Row sites that a cell can take: every site of a row that touches no block
# and no hard placement blockage, a partition by its notched outline. Soft
# keep-outs stay open, since legalization still puts cells there. Returns the
# open area and the part of it under soft keep-outs, in square microns.
proc open_area {} {
  global partitions
  set block [ord::get_db_block]
  set hard {}
  set soft {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
      lappend soft $rect
    } else {
      lappend hard $rect
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master getName] in $partitions} {
      lappend hard {*}[box_minus $rect [instance_notch $inst]]
    } else {
      lappend hard $rect
    }
  }

  set open 0.0
  set under_soft 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set width [$site getWidth]
    set area [expr {[microns $width] * [microns [$site getHeight]]}]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach rect $hard {
      lassign $rect x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        set free [span_minus $free $x0 $x1]
      }
    }
    set count [site_count $free [$box xMin] [$row getSpacing] $width]
    set open [expr {$open + $count * $area}]
    foreach rect $soft {
      lassign $rect x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        set free [span_minus $free $x0 $x1]
      }
    }
    set outside [site_count $free [$box xMin] [$row getSpacing] $width]
    set under_soft [expr {$under_soft + ($count - $outside) * $area}]
  }
  return [list $open $under_soft]
}

# Spans {x0 x1} less the interval from x0 to x1
proc span_minus {spans x0 x1} {
  set pieces {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend pieces $span
      continue
    }
    if {$x0 > $a} {
      lappend pieces [list $a $x0]
    }
    if {$x1 < $b} {
      lappend pieces [list $x1 $b]
    }
  }
  return $pieces
}

# Whole sites of a row, from its origin at its pitch, inside the spans
proc site_count {spans origin pitch width} {
  set count 0
  foreach span $spans {
    lassign $span a b
    set first [expr {($a - $origin + $pitch - 1) / $pitch}]
    set last [expr {($b - $origin - $width) / $pitch}]
    if {$last >= $first} {
      incr count [expr {$last - $first + 1}]
    }
  }
  return $count
}

# Standard cells by flavour, without taps and fillers
proc slvt_share {} {
  set count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$count == 0} {
    error "the layout holds no standard cells"
  }
  return [list [expr {100.0 * $slvt / $count}] $slvt $count]
}

# Gaps between neighbouring partitions, west to east, as {west east width}
proc channels {} {
  global partitions
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 1 $boxes]
  set gaps {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west - west_edge west_south west_north
    lassign [lindex $boxes $i] east east_edge - east_south east_north
    if {$east_south >= $west_north || $west_south >= $east_north} {
      error "$west and $east do not face each other across a channel"
    }
    lappend gaps [list $west $east [microns [expr {$east_edge - $west_edge}]]]
  }
  return $gaps
}

set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}

if {[catch {
  set pending [read_pending $pending_file]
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

  set floorplan [expr {$stage eq "floorplan"}]
  set target [dict get $utilization_starts $level]
  set rounding [dict get $utilization_rounding $level]
  lassign [utilization] percent cells srams free taps core taken
  set text [format "%.1f%% (%.1f um2 of cells at scan size and %.1f um2 of SRAMs in %.1f um2)" \
    $percent $cells $srams $free]
  if {$floorplan} {
    judge "utilization $config" ${config}_starting_utilization [expr {abs($percent - $target) <= $rounding}] \
      [format "%s, target %.0f%% within %.2f points" $text $target $rounding]
  } else {
    say "  utilization at this stage: $text"
  }
  set counted [format "the core inside its %.2f um margin (%.1f um2)" $core_margin $core]
  if {[llength $partitions] > 0} {
    set count [llength [lmap inst [[ord::get_db_block] getInsts] \
      {expr {[[$inst getMaster] getName] in $partitions ? $inst : [continue]}}]]
    append counted [format " less %d partitions by their notched outlines (%.1f um2), with notches,\
      channels, south rows, SRAM halos, routing band and blockages left in" $count $taken]
  } else {
    append counted ", notch cut out"
  }
  say "  counted: cells at scan size without taps, fillers and decaps, and SRAMs, over $counted"

  lassign [open_area] open under_soft
  say [format "  open to cells: %.1f%% (%.1f um2 of cells at scan size in %.1f um2 of row sites clear of\
    blocks and hard blockages, %.1f um2 of them under soft keep-outs), taps %.1f um2 more" \
    [expr {100.0 * $cells / $open}] $cells $open $under_soft $taps]

  lassign [slvt_share] percent slvt count
  set text [format "%.1f%% (%d of %d cells), limit %.0f%%" $percent $slvt $count $slvt_limit]
  if {$floorplan} {
    say "  SLVT share at this stage: $text"
  } else {
    judge "SLVT share $config" ${config}_slvt_share [expr {$percent <= $slvt_limit}] $text
  }

  if {[llength $partitions] > 0} {
    set gaps [channels]
    if {[llength $gaps] == 0} {
      error "the top holds fewer than two partitions"
    }
    foreach gap $gaps {
      lassign $gap west east width
      judge "channel $west to $east" ${config}_channel_${west}_$east [expr {$width >= 0 && $width <= $channel_limit}] \
        [format "%.3f um, limit %.0f um" $width $channel_limit]
    }
  }
} message]} {
  say "ERROR level figures could not run: $message"
  exit 2
}

if {!$floorplan && $stage ni {signoff final}} {
  say "ERROR level figures: $config is at stage $stage, and the SLVT share is taken from the final layout"
  exit 2
}
if {[llength $listed] > 0} {
  say "level figures: [llength $listed] miss(es) listed in $pending_file ([join $listed {, }]),\
    $failures failure(s) not listed"
}
exit [expr {$failures > 0 ? 1 : 0}]
