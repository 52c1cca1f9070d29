# Stages of the top after placement: partition views per corner, notch
# areas, port buffers, SRAM clocks, tx_clk delay, hold cells by consumer

# As open_mode_stage, with each partition's own view of the corner. The
# routed partition's views replace the placed ones at the same paths.
proc open_top_stage {name modes corners} {
  global build_dir vts macros partitions kit_rc kit_dont_use signal_estimate_layers clock_estimate_layer
  dict for {mode file} $modes {
    dict set ::mode_sdc $mode $file
  }
  set views {}
  foreach corner $corners {
    set files [concat [kit_liberty $corner $vts] [kit_macro_files $macros lib]]
    foreach partition $partitions {
      lappend files build/$partition/${partition}_[string tolower $corner].lib
    }
    foreach lib $files {
      read_liberty $lib
    }
    dict set views $corner $files
  }
  read_db $build_dir/$name.odb
  source $kit_rc
  set_dont_use $kit_dont_use
  align_output_budgets
  dict for {mode file} $modes {
    read_sdc -mode $mode $file
    dict for {corner files} $views {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set_mode [lindex [dict keys $modes] 0]
  set_wire_rc -signal -layers $signal_estimate_layers
  set_wire_rc -clock -layer $clock_estimate_layer
}

proc is_buffer_master {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# A buffer between every signal port and the logic, so that each port sees
# one known cell. Clock ports and ports matching a skip pattern keep their
# nets. Returns the count of input and output buffers.
proc buffer_ports {cell skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $clock_ports} {
      continue
    }
    if {[lsearch -exact [lmap pattern $skip {string match $pattern $name}] 1] >= 0} {
      continue
    }
    set others [lmap iterm [$net getITerms] {expr {[is_buffer_master [[$iterm getInst] getMaster]] ? [continue] : $iterm}}]
    if {[llength $others] == 0 && [llength [$net getITerms]] <= 1} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name input_buffer -net_name input_net
      incr inputs
    } elseif {[$bterm getIoType] eq "OUTPUT" && [llength $others] > 0} {
      # The port keeps its net, which carries the port's name in the
      # netlist. The driver and the other loads move to a net of their own.
      set inner [odb::dbNet_create $block output_net_$outputs]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      set buffer [odb::dbInst_create $block $master output_buffer_$outputs]
      lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      incr outputs
    }
  }
  return [list $inputs $outputs]
}

# Clock nets below the given nets, through buffers and inverters but not
# through clock gates, as {net driver_pin}
proc clock_nets_below {roots} {
  set block [ord::get_db_block]
  set found {}
  set waiting $roots
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting name]
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set found $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $found [$out getName]]} {
          lappend waiting [$out getName]
        }
      }
    }
  }
  return $found
}

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# a net of the register tree within reach. The buffer's input goes first to
# the latest net that leaves a first guess of room before the target (ps, one
# scene), and then, with the buffer's and wire's delay measured, to the
# latest net that still reaches the pin by the target. Returns
# {sram net arrival}.
proc hang_on_tree {pins roots target scene reach cell} {
  set block [ord::get_db_block]
  set candidates {}
  dict for {net driver} [clock_nets_below $roots] {
    set inst [$block findInst [file dirname $driver]]
    lappend candidates [list $net [pin_arrival [get_pins $driver] $scene] [inst_center $inst]]
  }
  set hung {}
  foreach iterm $pins {
    set sram [$iterm getInst]
    set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    lassign [iterm_location $iterm] x y
    set room 25.0
    # Within the reach first; where no net there is early enough, as the
    # tree of one placement left gen_link[5]'s SRAM, within up to twice it.
    foreach scale {1.0 1.5 2.0} {
      set near {}
      foreach candidate $candidates {
        lassign $candidate net arrival centre
        lassign $centre cx cy
        if {abs([microns $cx] - $x) + abs([microns $cy] - $y) <= $scale * $reach} {
          lappend near [list $net $arrival]
        }
      }
      set near [lsort -real -decreasing -index 1 $near]
      set chosen [latest_before $near [expr {$target - $room}]]
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      error "no tree net within [expr {2 * $reach}] um of [$sram getName] reaches it early enough"
    }
    if {$scale > 1.0} {
      puts [format "SRAM %s: no tree net within %.0f um early enough, taken from within %.0f um" \
        [$sram getName] $reach [expr {$scale * $reach}]]
    }
    lassign $chosen net arrival
    $iterm connect [$block findNet $net]
    lassign [box_centre [$sram getBBox]] centre_x centre_y
    set side [expr {[dbu $x] < $centre_x ? -1.0 : 1.0}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x + $side}] $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    estimate_parasitics -placement
    set room [expr {[pin_arrival $pin $scene] - $arrival}]
    set better [latest_before $near [expr {$target - $room}]]
    if {$better ne "" && [lindex $better 0] ne $net} {
      lassign $better net arrival
      set input [[$block findInst [get_full_name $buffer]] findITerm A]
      $input disconnect
      $input connect [$block findNet $net]
      estimate_parasitics -placement
    }
    set_dont_touch $buffer
    lappend hung [list [$sram getName] $net $arrival]
  }
  return $hung
}

# First of {net arrival} pairs, latest first, that arrives by the time
proc latest_before {nets time} {
  foreach entry $nets {
    if {[lindex $entry 1] <= $time} {
      return $entry
    }
  }
  return ""
}

# Worst hold slack, in ps, of paths that end at the given ports, over the
# scenes
proc worst_hold_to {ports scenes} {
  set worst 1e9
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay min -to $ports -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  return $worst
}

# Series buffers ahead of a clock pin until the paths to the given ports
# meet hold with the margin (ps). Returns the buffers added.
proc delay_for_hold {pin_name ports scenes margin cell prefix location} {
  set added {}
  for {set count 0} {$count < 16} {incr count} {
    if {[worst_hold_to $ports $scenes] >= $margin} {
      break
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location $location \
      -buffer_name ${prefix}_delay_buffer -net_name ${prefix}_delay]
    set_dont_touch $buffer
    lappend added [get_full_name $buffer]
    estimate_parasitics -placement
  }
  return $added
}

# Hold cells by what they serve: SRAM inputs, scan shift (a scan input),
# paths from input ports, and the rest. A cell is counted once, by the
# first endpoint found behind it.
proc hold_cells_by_consumer {} {
  set block [ord::get_db_block]
  set shares [dict create sram 0.0 scan 0.0 port 0.0 other 0.0]
  set counts [dict create sram 0 scan 0 port 0 other 0]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set kind other
    set net [[$inst findITerm Y] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set kind sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          set kind scan
        } elseif {[string match hold* [$load getName]] || [string match input_buffer* [$load getName]]} {
          set next [[$load findITerm Y] getNet]
          continue
        }
      }
      if {$kind ne "other" || $next eq "NULL"} {
        break
      }
      set net $next
    }
    if {$kind eq "other" && [input_port_behind $inst]} {
      set kind port
    }
    dict incr counts $kind
    dict set shares $kind [expr {[dict get $shares $kind] + [master_area [$inst getMaster]]}]
  }
  return [list $counts $shares]
}

# Whether a port drives the cell through buffers alone
proc input_port_behind {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer_master [$driver getMaster]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc report_hold_consumers {stage} {
  global build_dir
  lassign [hold_cells_by_consumer] counts areas
  set cell_area [standard_cell_area]
  set file [open $build_dir/reports/${stage}_hold.rpt w]
  foreach kind {sram port scan other} {
    set line [format "hold_%s cells %d area_um2 %.1f share_pct %.2f" $kind [dict get $counts $kind] \
      [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $cell_area}]]
    puts $line
    puts $file $line
  }
  close $file
}


# The partition's context lag in shift (context_latency in its settings)
proc partition_context_lag {} {
  set in [open flow/link_pair/setup.tcl]
  set text [read $in]
  close $in
  if {![regexp -line {^set context_latency \{shift shift_clk core_clk ([0-9.]+)\}} $text -> lag]} {
    error "no shift context_latency in flow/link_pair/setup.tcl"
  }
  return $lag
}

# Lag of tx_clk behind core_clk at each partition's pins in shift, at SS
# and FF: the context that the partition's lagged hold repair takes
# (context_latency in the partition's settings). The lag compares the mean
# of each pin's early and late arrival. A hold check from a tx_clk register
# into a core_clk register takes tx_clk's early arrival and core_clk's late
# one, so the derates on the top's part of both clock paths widen it: the
# hold lag line gives core_clk's late arrival less tx_clk's early one, which
# is the figure that the partition's setting follows.
proc report_context_lag {stage} {
  set setting [partition_context_lag]
  foreach scene {shift_SS shift_FF} {
    for {set pair 0} {$pair < 4} {incr pair} {
      lassign [pin_arrival_sides [get_pins u_pair$pair/core_clk] $scene] core_early core_late
      lassign [pin_arrival_sides [get_pins u_pair$pair/tx_clk] $scene] tx_early tx_late
      set core [expr {($core_early + $core_late) / 2.0}]
      set tx [expr {($tx_early + $tx_late) / 2.0}]
      set hold_lag [expr {$core_late - $tx_early}]
      puts [format "context lag %s %s u_pair%d: core_clk %.1f ps, tx_clk %.1f ps, lag %+.1f ps, hold lag %.1f ps (core_clk late %.1f less tx_clk early %.1f), %s the partition's %s ps" \
        $stage $scene $pair $core $tx [expr {$tx - $core}] $hold_lag $core_late $tx_early \
        [expr {$hold_lag <= $setting ? "within" : "OVER"}] $setting]
    }
  }
}
