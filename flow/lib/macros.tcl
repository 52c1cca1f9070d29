# Macros and partitions placed from tables of instance queries

# Each entry: instance name or glob as in the RTL, lower-left x and y in um,
# orientation. An entry must match exactly one block instance. A placement
# blockage of the halo's width keeps cells off each macro's edges.
proc place_macro_table {table halo} {
  set block [ord::get_db_block]
  set halo [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set placed {}
  foreach {pattern x y orient} $table {
    if {$orient ni {R0 R180 MX MY}} {
      error "$pattern would be turned $orient, but FinFET rows allow no rotation"
    }
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [name_matches $pattern [$inst getName]]} {
        lappend matches [$inst getName]
      }
    }
    if {[llength $matches] != 1} {
      error "macro table entry $pattern matches [llength $matches] instances"
    }
    set name [lindex $matches 0]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    dict set placed $name 1
  }
  return [dict keys $placed]
}

# Every block instance must have been placed by a table.
proc check_macros_placed {placed} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
      error "macro [string map [list "\\" ""] [$inst getName]] has no entry in the macro tables"
    }
  }
}

# Notched partitions: each entry as in place_macro_table. The halo's
# blockage follows the notched outline, so the notch stays open for the top's
# cells and SRAMs, and the rows beside the notch are cut away.
proc place_partitions {table halo} {
  set block [ord::get_db_block]
  set halo [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set placed {}
  foreach {pattern x y orient} $table {
    set inst [find_block_instance $pattern]
    if {$orient ne "R0"} {
      error "partition $pattern would be placed $orient; the notch is only known at R0"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    lassign [instance_notch $inst] notch_x0 notch_y0 notch_x1 notch_y1
    lassign [$inst getLocation] x0 y0
    set outline [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
      [expr {$x0 + [[$inst getMaster] getWidth] + $halo}] [expr {$notch_y1 + $halo}]]
    set hole [list [expr {$notch_x0 + $halo}] [expr {$notch_y0 + $halo}] [expr {$notch_x1 - $halo}] [expr {$notch_y1 + $halo}]]
    set pieces [box_minus $outline $hole]
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
    }
    cut_rows_under $pieces
    lappend placed [$inst getName]
  }
  return $placed
}

# Rows are split round each box {x0 y0 x1 y1}, on whole sites.
proc cut_rows_under {boxes} {
  set block [ord::get_db_block]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach row [$block getRows] {
      set rect [$row getBBox]
      if {[$rect yMax] <= $by0 || [$rect yMin] >= $by1 || [$rect xMax] <= $bx0 || [$rect xMin] >= $bx1} {
        continue
      }
      set site [$row getSite]
      set pitch [$row getSpacing]
      lassign [$row getOrigin] origin_x origin_y
      set orient [$row getOrient]
      set name [$row getName]
      set sites [$row getSiteCount]
      set west_sites [expr {($bx0 - $origin_x) / $pitch}]
      set east_start [expr {$origin_x + (($bx1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
      set east_sites [expr {$sites - ($east_start - $origin_x) / $pitch}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
      }
    }
  }
}

proc find_block_instance {pattern} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [name_matches $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro table entry $pattern matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

# SRAMs in the notch slots of placed partitions. Each entry: instance as in
# the RTL, partition instance, slot (0 is the west one), orientation. The
# slots share the notch with equal gaps beside and between them. Each SRAM's
# top edge stands the band's height below the core's north edge, and its
# place is rounded down so that its pins lie on tracks of their own layer and
# of the layer above.
proc place_sram_slots {table halo slots band} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set placed {}
  foreach {pattern partition slot orient} $table {
    set sram [find_block_instance $pattern]
    set master [$sram getMaster]
    lassign [instance_notch [find_block_instance $partition]] notch_x0 notch_y0 notch_x1 notch_y1
    set gap [expr {(($notch_x1 - $notch_x0) - $slots * [$master getWidth]) / ($slots + 1)}]
    if {$gap < 2 * $halo * $dbu} {
      error "the notch of $partition is too narrow for $slots slots of [$master getName]"
    }
    set x [expr {$notch_x0 + $gap + $slot * ([$master getWidth] + $gap)}]
    set y [expr {[$core yMax] - round($band * $dbu) - [$master getHeight]}]
    lassign [pin_column_offset $master $orient] offset_x offset_y layer
    set grid [$block findTrackGrid [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]]
    set x [snap_to_track [expr {$x + $offset_x}] [$grid getGridX]]
    set x [expr {$x - $offset_x}]
    set grid [$block findTrackGrid $layer]
    set y [expr {[snap_to_track [expr {$y + $offset_y}] [$grid getGridY]] - $offset_y}]
    if {$y < $notch_y0 || $y + [$master getHeight] > [$core yMax]} {
      error "$pattern does not fit between the notch floor of $partition and the core's north edge"
    }
    place_macro_table [list $pattern [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient] $halo
    lappend placed [$sram getName]
  }
  return $placed
}

# Centre of a macro's first signal pin from its lower-left corner, as placed
# in the orientation, and the pin's layer
proc pin_column_offset {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set pin [lindex [$mterm getMPins] 0]
      set shape [lindex [$pin getGeometry] 0]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      switch $orient {
        R0 { }
        MY { set x [expr {[$master getWidth] - $x}] }
        MX { set y [expr {[$master getHeight] - $y}] }
        R180 { set x [expr {[$master getWidth] - $x}]; set y [expr {[$master getHeight] - $y}] }
      }
      return [list $x $y [$shape getTechLayer]]
    }
  }
  error "[$master getName] has no signal pin"
}

# Nearest track at or below a coordinate
proc snap_to_track {value tracks} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {$track <= $value} {
      set best $track
    }
  }
  return $best
}

# The narrow areas that the SRAMs leave in each partition's notch, between an
# SRAM and its neighbour or the notch wall and above the SRAM group, lose
# their rows and taps and get a placement blockage. Wide free slots keep their
# rows above the partition's top edge only. Returns the count of areas closed.
proc block_notch_gaps {partitions halo widest} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set widest [expr {round($widest * $dbu)}]
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $partitions} {
      set box [$inst getBBox]
      lappend srams [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set count 0
  set hosts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $partitions ? $inst : [continue]}}]
  set top [[$block getCoreArea] yMax]
  foreach inst $hosts {
    lassign [instance_notch $inst] x0 y0 x1 y1
    set pieces [list [list $x0 $y0 $x1 $top]]
    foreach sram $srams {
      set pieces [concat {*}[lmap piece $pieces {box_minus $piece $sram}]]
    }
    set closed {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {min($px1 - $px0, $py1 - $py0) < $widest} {
        lappend closed $piece
      } elseif {$py0 < $y1} {
        lappend closed [list $px0 $py0 $px1 $y1]
      }
    }
    foreach piece $closed {
      lassign $piece x0 y0 x1 y1
      foreach cell [$block getInsts] {
        set box [$cell getBBox]
        if {[[$cell getMaster] getType] eq "CORE_WELLTAP" && [$box xMax] > $x0 && [$box xMin] < $x1 \
            && [$box yMax] > $y0 && [$box yMin] < $y1} {
          odb::dbInst_destroy $cell
        }
      }
      cut_rows_under [list $piece]
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      incr count
    }
  }
  return $count
}
