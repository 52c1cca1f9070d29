# Floorplan and scan check of a placed level against its flow settings
# Environment: LEVEL, DEF, CASE (a script that edits the design first),
# CHECKS (the checks to run, all by default) and PENDING (the pending list,
# signoff/pending by default).
# Exit 0: every item holds. Exit 1: an item fails. Exit 2: the check could
# not run, which never counts as a pass.

set failures 0

proc fail {item text} {
  global failures
  incr failures
  puts "FAIL $item: $text"
}

proc pass {item text} {
  puts "ok   $item: $text"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "unknown layer $name"
  }
  return [$layer getRoutingLevel]
}

proc is_std_cell {inst} {
  return [expr {![[$inst getMaster] isBlock]}]
}

# Utilization: cells, taps and SRAMs over the core less the partitions, each
# by its notched outline where it has one
proc check_utilization {} {
  global utilization_target utilization_tolerance partitions core_outline
  set block [ord::get_db_block]
  set area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      set partition_area [expr {$partition_area + [notched_area]}]
    } else {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set free_area [expr {[polygon_area $core_outline] - $partition_area}]
  set utilization [expr {$area / $free_area}]
  set text [format "%.2f%% of %.1f um2, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $free_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

  # A miss listed in the pending list under LEVEL_placed_utilization, whose
  # reason opens with the figure, is printed PENDING up to that figure. A
  # higher figure fails, and so does a listed miss that no longer misses.
  set key "$::env(LEVEL)_placed_utilization"
  set listed [pending_figure $key]
  set within [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
  if {$within && $listed ne ""} {
    fail utilization "$text, but $key is still listed in $::pending_file"
  } elseif {$within} {
    pass utilization $text
  } elseif {$listed ne "" && 100 * $utilization <= $listed + 0.005} {
    puts "PENDING utilization: $text, listed in $::pending_file as $key at $listed%"
  } elseif {$listed ne ""} {
    fail utilization "$text, above the $listed% listed in $::pending_file as $key"
  } else {
    fail utilization $text
  }
}

# The percentage that opens the reason of a pending row, or "" with no row
proc pending_figure {key} {
  set in [open $::pending_file]
  set rows [split [read $in] "\n"]
  close $in
  foreach line $rows {
    if {[regexp {^(\S+)\s{2,}(\S.*)$} $line -> name reason] && $name eq $key} {
      if {![regexp {^([0-9.]+)%} $reason -> figure]} {
        error "the pending row $key does not open with its figure"
      }
      return $figure
    }
  }
  return ""
}

# Channels between partitions, west to east
proc check_channels {} {
  global partitions max_channel
  if {[llength $partitions] == 0} {
    return
  }
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set boxes [lsort -integer -index 1 $boxes]
  set wide 0
  set widest 0.0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west_name - west_edge west_y
    lassign [lindex $boxes $i] east_name east_edge - east_y
    set channel [um [expr {$east_edge - $west_edge}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel > $max_channel || $channel < 0} {
      fail channels [format "%.2f um between %s and %s, at most %.1f" $channel $west_name $east_name $max_channel]
      incr wide
    }
    if {$west_y != $east_y} {
      fail channels "$west_name and $east_name are not in one row"
      incr wide
    }
  }
  if {$wide == 0} {
    pass channels [format "%d partitions in a row, widest channel %.2f um" [llength $boxes] $widest]
  }
}

# Keep-outs: cells inside the core, out of a notch, off macros and their
# halos. A partition keeps out its notched outline, not its notch.
proc check_keepouts {} {
  global macro_halo partitions core_margin
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
  set holes {}
  if {[info exists ::link_pair_notch_west] && [llength $partitions] == 0} {
    set margin [expr {round($core_margin * $dbu)}]
    lappend holes [list [expr {round($::link_pair_notch_west * $dbu) - $margin}] \
      [expr {round(($::link_pair_height - $::link_pair_notch_depth) * $dbu) - $margin}] \
      [expr {round(($::link_pair_notch_west + $::link_pair_notch_width) * $dbu) + $margin}] \
      [expr {round($::link_pair_height * $dbu)}]]
  }
  set keepouts {}
  set macros 0
  foreach inst [$block getInsts] {
    if {[is_std_cell $inst]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set outer [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] in $partitions} {
      lassign [instance_notch $inst] x0 y0 x1 y1
      lappend keepouts {*}[box_minus $outer [list [expr {$x0 + $halo}] [expr {$y0 + $halo}] [expr {$x1 - $halo}] [expr {$y1 + $halo}]]]
    } else {
      lappend keepouts $outer
    }
  }
  set outside 0
  set blocked 0
  set in_notch 0
  foreach inst [$block getInsts] {
    if {![is_std_cell $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
    foreach hole $holes {
      if {[boxes_overlap $box $hole]} {
        incr outside
      }
    }
    foreach keepout $keepouts {
      if {[boxes_overlap $box $keepout]} {
        incr blocked
        break
      }
    }
  }
  if {$outside > 0} {
    fail keepouts "$outside cells lie outside the core"
  } elseif {$blocked > 0} {
    fail keepouts "$blocked cells lie on a macro or its halo"
  } else {
    pass keepouts "every cell inside the core and off $macros macros and their halos"
  }
}

proc boxes_overlap {box other} {
  lassign $other x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Every instance placed
proc check_placed {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    fail placement "$unplaced instances are not placed"
  } else {
    pass placement "every instance placed"
  }
}

# Pins on their planned edge and span, on allowed layers
proc check_pins {} {
  global pin_plan max_routing_layer
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_level [layer_level $max_routing_layer]
  set planned {}
  foreach {edge start end specs} $pin_plan {
    foreach spec $specs {
      foreach name [port_bits $spec] {
        dict set planned $name [list $edge $start $end]
      }
    }
  }
  set wrong 0
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr checked
    if {![dict exists $planned $name]} {
      fail pins "$name is not in the pin plan"
      incr wrong
      continue
    }
    lassign [dict get $planned $name] edge start end
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail pins "$name has no pin shape"
      incr wrong
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      notch {
        lassign $::notch_floor west east floor
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set on_edge [expr {[$box yMax] == round($floor * $dbu)}]
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 - round($west * $dbu)}]
        set length [expr {round(($east - $west) * $dbu)}]
      }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]; set length [$die dx] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]; set length [$die dx] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]; set length [$die dy] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]; set length [$die dy] }
    }
    set share [expr {$along / $length}]
    if {!$on_edge} {
      fail pins "$name is not on the $edge edge"
      incr wrong
    } elseif {$share < $start - 0.005 || $share > $end + 0.005} {
      fail pins [format "%s lies at %.3f of the %s edge, planned %.3f to %.3f" $name $share $edge $start $end]
      incr wrong
    }
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          fail layers "$name has a pin above $max_routing_layer"
          incr wrong
        }
      }
    }
  }
  if {$checked == 0} {
    fail pins "the design has no signal pins"
  } elseif {$wrong == 0} {
    pass pins "$checked pins on their planned edges and spans"
  }
}

# Macros and partitions upright: the FinFET rows allow no rotation
proc check_orientation {} {
  set count 0
  set rotated 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_std_cell $inst]} {
      continue
    }
    incr count
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} {
      fail orientation "[$inst getName] is placed $orient"
      incr rotated
    }
  }
  if {$rotated == 0} {
    pass orientation "$count macros, none rotated by 90 degrees"
  }
}

# Supplies: pins on the supply layer, every supply pin of every cell joined
proc check_supplies {} {
  global supply_pin_layer max_routing_layer
  set block [ord::get_db_block]
  set top_level [layer_level $max_routing_layer]
  set supply_level [layer_level $supply_pin_layer]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail supplies "no net $name"
      continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          incr pins
          if {[[$shape getTechLayer] getRoutingLevel] != $supply_level} {
            fail supplies "$name has a pin on [[$shape getTechLayer] getName]"
          }
        }
      }
    }
    if {$pins == 0} {
      fail supplies "$name has no pins"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          fail layers "$name has a strap on [$layer getName]"
          break
        }
      }
    }
  }
  check_macro_supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr open
        }
      }
    }
  }
  if {$open > 0} {
    fail supplies "$open supply pins of cells are not on a supply net"
  } else {
    pass supplies "supply pins on $supply_pin_layer, every cell joined"
  }
}

# Every macro's supply pins meet the grid: vias from its supply pin layer up
# to the grid inside its outline, for each supply net
proc check_macro_supplies {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[is_std_cell $inst]} {
      continue
    }
    set pin_layers {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            dict set pin_layers [[$shape getTechLayer] getName] 1
          }
        }
      }
    }
    set box [$inst getBBox]
    foreach name {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || ![boxes_overlap $box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} {
            continue
          }
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[dict exists $pin_layers [[$via getBottomLayer] getName]]} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        fail supplies "$name pins of [$inst getName] on [join [dict keys $pin_layers] {, }] have no via to the grid"
      } else {
        incr joined
      }
    }
  }
  if {$joined > 0} {
    puts "     macro supplies: $joined pin nets joined to the grid"
  }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next $input
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc net_loads {net pin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Next stop of a chain from a net: the SI pin of the next flop or the chain's
# scan output port, found through the buffers, inverters and hold cells that
# repair puts on chain nets. Returns {flop ITERM}, {port NAME}, {none} or {fork}.
proc chain_step {net port} {
  set found {}
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      if {[dict exists $seen [$current getId]]} {
        continue
      }
      dict set seen [$current getId] 1
      if {$port in [lmap bterm [$current getBTerms] {$bterm getName}]} {
        lappend found [list port $port]
      }
      foreach load [net_loads $current SI] {
        lappend found [list flop $load]
      }
      foreach load [net_loads $current A] {
        set cell [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          set output [[$cell findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] == 0} {
    return [list none]
  }
  if {[llength $found] > 1} {
    return [list fork]
  }
  return [lindex $found 0]
}

# Synchronizer first stages, matched as the flow's stitching matches them
proc is_sync_first_stage_name {name} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[name_matches $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Chains: each from scan_in[k] to scan_out[k], every flop a scan flop on
# exactly one chain, one clock a chain, as planned, and no chain ending on a
# synchronizer's first stage
proc check_chains {} {
  global scan_chains sync_first_stages
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      fail chains "[$inst getName] is not a scan flop ($master)"
    } elseif {[string match SDF* $master]} {
      dict set flops [$inst getName] -1
    }
  }
  set chained 0
  dict for {clock chains} $scan_chains {
    foreach chain $chains {
      set in [$block findBTerm "scan_in\[$chain\]"]
      set out [$block findBTerm "scan_out\[$chain\]"]
      if {$in eq "NULL" || $out eq "NULL"} {
        fail chains "chain $chain has no scan_in or scan_out port"
        continue
      }
      set net [$in getNet]
      set length 0
      set last ""
      set clocks {}
      set ended 0
      while {$net ne "NULL" && $length <= [dict size $flops]} {
        lassign [chain_step $net "scan_out\[$chain\]"] kind target
        if {$kind eq "port"} {
          set ended 1
          break
        } elseif {$kind eq "flop"} {
          set inst [$target getInst]
          set name [$inst getName]
          if {![dict exists $flops $name]} {
            fail chains "chain $chain reaches [$inst getName], which is no scan flop"
            break
          }
          if {[dict get $flops $name] != -1} {
            fail chains "$name is on two chains"
            break
          }
          dict set flops $name $chain
          incr length
          set last $inst
          dict set clocks [clock_port [$inst findITerm CLK]] 1
          set net [[$inst findITerm QN] getNet]
        } elseif {$kind eq "none"} {
          fail chains "chain $chain stops after $length flops"
          break
        } else {
          fail chains "chain $chain forks after $length flops"
          break
        }
      }
      if {!$ended} {
        fail chains "chain $chain does not reach scan_out\[$chain\]"
        continue
      }
      incr chained $length
      set clock_list [dict keys $clocks]
      if {$clock_list ne [list $clock]} {
        fail chains "chain $chain runs on [join $clock_list {, }], planned $clock"
      }
      if {$last ne "" && [is_sync_first_stage_name [$last getName]]} {
        fail chains "chain $chain ends on the synchronizer stage [$last getName]"
      }
      puts "     chain $chain: $length flops on [join $clock_list {, }]"
    }
  }
  set stages [llength [lmap name [dict keys $flops] {expr {[is_sync_first_stage_name $name] ? 1 : [continue]}}]]
  if {$stages == 0} {
    fail chains "no scan flop matches the synchronizer first-stage patterns $sync_first_stages"
  } else {
    puts "     $stages synchronizer first stages"
  }
  set loose [llength [lsearch -all -exact [dict values $flops] -1]]
  if {$loose > 0} {
    fail chains "$loose scan flops are on no chain"
  }
  if {[dict size $flops] == 0} {
    fail chains "the design has no scan flops"
  } elseif {$chained == [dict size $flops] && $loose == 0} {
    pass chains "$chained scan flops on [llength [concat {*}[dict values $scan_chains]]] chains"
  }
}

# Signal routing layers as set up for the router
proc check_routing_layers {} {
  global max_routing_layer
  set block [ord::get_db_block]
  set top_level [layer_level $max_routing_layer]
  set above 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr above
        break
      }
    }
  }
  if {$above > 0} {
    fail layers "$above nets are routed above $max_routing_layer"
  } else {
    pass layers "no pin, strap or wire above $max_routing_layer"
  }
}

if {[catch {
  set level $::env(LEVEL)
  set pending_file signoff/pending
  if {[info exists ::env(PENDING)]} {
    set pending_file $::env(PENDING)
  }
  source flow/$level/setup.tcl
  source flow/lib/pins.tcl
  source flow/lib/stage.tcl
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs $vts] [kit_macro_files $macros lef] [lmap partition $partitions {string cat build/$partition/$partition.lef}]] {
    read_lef $lef
  }
  read_def $::env(DEF)
  if {[info exists ::env(CASE)]} {
    puts "case $::env(CASE)"
    source $::env(CASE)
  }
  puts "level $level, [file tail $::env(DEF)]"
  set checks {placed utilization keepouts channels pins orientation supplies chains routing_layers}
  if {[info exists ::env(CHECKS)]} {
    set checks $::env(CHECKS)
  }
  foreach check $checks {
    if {[info procs check_$check] eq ""} {
      error "no check named $check"
    }
    check_$check
  }
} message]} {
  puts "ERROR the check could not run: $message"
  exit 2
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
exit 0
