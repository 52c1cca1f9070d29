# Clock trunk of the top: buffers placed by hand, loads moved to the taps

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at {x y} in um from an input net, driving a new net of the given
# name. It stays where it is put and no repair touches it.
proc place_clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock buffer cell $cell is not loaded"
  }
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  set_dont_touch [get_cells ${name}_buffer]
  return $output
}

# Input pins of a net, as {iterm ...}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Centre of an instance's pin as placed, in um
proc iterm_location {iterm} {
  lassign [box_centre [$iterm getBBox]] x y
  return [list [microns $x] [microns $y]]
}

proc port_location_um {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  return [list [microns $x] [microns $y]]
}

# Registers and clock gates of one clock net, split by x among the given
# boundaries: {0 {iterms} 1 {iterms} ...}
proc split_by_x {iterms boundaries} {
  set parts {}
  for {set i 0} {$i <= [llength $boundaries]} {incr i} {
    dict set parts $i {}
  }
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set part 0
    foreach boundary $boundaries {
      if {$x >= $boundary} {
        incr part
      }
    }
    dict lappend parts $part $iterm
  }
  return $parts
}

# Clock arrival at a pin in one scene, midway between early and late, in ps
proc pin_arrival {pin scene} {
  lassign [pin_arrival_sides $pin $scene] early late
  return [expr {($early + $late) / 2.0}]
}

# Early and late rising clock arrival at a pin in one scene, in ps
proc pin_arrival_sides {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# Series buffers ahead of a pin, on a net of their own, while the arrival
# at a pin after it (the same pin by default) is more than the tolerance (ps)
# before the target, in one scene. Returns the buffers added.
proc delay_pin {pin_name target scene cell prefix tolerance {measured_pin ""}} {
  if {$measured_pin eq ""} {
    set measured_pin $pin_name
  }
  set added {}
  for {set count 0} {$count < 16} {incr count} {
    set arrival [pin_arrival [get_pins $measured_pin] $scene]
    if {$target - $arrival <= $tolerance} {
      break
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
      -buffer_name ${prefix}_delay_buffer -net_name ${prefix}_delay]
    set_dont_touch $buffer
    lappend added [get_full_name $buffer]
    estimate_parasitics -placement
  }
  return $added
}
