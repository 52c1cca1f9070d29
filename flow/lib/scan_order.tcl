# Scan chains put in clock-tree leaf order once the tree is built

# Buffers, hold buffers and inverters, which repair puts on a chain. Timing
# repair that rebuilds logic can leave a pair of inverters between a flop
# and the next one's SI.
proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Flops of a chain in shift order, from its scan input port. The walk goes
# through the repeaters that repair put on the chain; these are returned as
# well, as {flops buffers}.
proc trace_scan_chain {chain} {
  set block [ord::get_db_block]
  set net [port_net scan_in\[$chain\]]
  set flops {}
  set buffers {}
  for {set step 0} {$step < 100000} {incr step} {
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return [list $flops $buffers]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        if {$next ne "NULL"} {
          error "scan chain $chain forks at net [$net getName]"
        }
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {$pin eq "A" && [is_repeater [$inst getMaster]]} {
        set out [[$inst findITerm Y] getNet]
        if {[chain_continues $out $chain]} {
          if {$next ne "NULL"} {
            error "scan chain $chain forks at net [$net getName]"
          }
          lappend buffers $inst
          set next $out
        }
      }
    }
    if {$next eq "NULL"} {
      error "scan chain $chain stops after [llength $flops] flops, at net [$net getName]"
    }
    set net $next
  }
  error "scan chain $chain does not end"
}

# A buffer's output belongs to the chain if it reaches an SI pin or the
# chain's scan output, through further buffers. A repair buffer can fan out
# to several, and the chain may go on behind any of them.
proc chain_continues {net chain} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting] > 0 && [dict size $seen] < 256} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return 1
      }
      if {$pin eq "A" && [is_repeater [[$iterm getInst] getMaster]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out
        }
      }
    }
  }
  return 0
}

# Points {name x y} in snake order from the north, in bands of the given
# height in database units
proc snake_points {points band} {
  set top [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]]
  set keyed {}
  foreach point $points {
    lassign $point name x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $name $row [expr {$row % 2 == 0 ? $x : -$x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Leaves in snake order of their centres, and each leaf's flops by nearest
# neighbour from where the chain has got to
proc leaf_order {flops start band} {
  set band [expr {round($band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [inst_center $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  lassign $start at_x at_y
  set order {}
  foreach leaf [snake_points $centres $band] {
    set left [dict get $leaves $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [inst_center [lindex $left $i]] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lassign [inst_center $inst] at_x at_y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain keeps its flops, ports and length, so its inversion parity
# stays, and is stitched again leaf by leaf: neighbours on one leaf share
# the whole clock path, which leaves their shift paths almost no skew and
# needs no hold cells. Buffers that repair put on the old chain go. Returns
# {chain {flops leaves}}.
proc reorder_scan_chains {chains_by_clock sync_first_stages band} {
  set block [ord::get_db_block]
  set result {}
  dict for {clock chains} $chains_by_clock {
    foreach chain $chains {
      lassign [trace_scan_chain $chain] flops buffers
      set order [leaf_order $flops [port_location scan_in\[$chain\]] $band]
      set order [move_off_chain_end $order $sync_first_stages]
      foreach inst $order {
        [$inst findITerm SI] disconnect
      }
      set from_net [port_net scan_in\[$chain\]]
      set leaves {}
      foreach inst $order {
        [$inst findITerm SI] connect $from_net
        set from_net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
        dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
      }
      set out_buffer [$block findInst scan_out_buffer_[regsub -all {[^0-9]} $chain ""]]
      if {$out_buffer eq "NULL"} {
        error "scan chain $chain has no output buffer"
      }
      [$out_buffer findITerm A] connect $from_net
      remove_idle_buffers [lsearch -all -inline -not -exact $buffers $out_buffer]
      dict set result $chain [list [llength $order] [dict size $leaves]]
    }
  }
  return $result
}

# Buffers of the old chain that now drive nothing, also in series
proc remove_idle_buffers {buffers} {
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      set loads [llength [lsearch -all -inline -not [lmap iterm [$out getITerms] {$iterm isInputSignal}] 0]]
      if {$loads == 0 && [llength [$out getBTerms]] == 0} {
        foreach iterm [$buffer getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        set removed 1
      } else {
        lappend kept $buffer
      }
    }
    set buffers $kept
  }
}
