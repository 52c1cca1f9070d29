# link_pair release 1.2 ECO: SerDes words held idle while scan_en is high,
# on the routed partition of release 1.1.1
source flow/link_pair/setup.tcl
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/lib/abstract.tcl

# Start
set modes [dict create func $sdc_file shift constraints/${design}_shift.sdc]
open_mode_stage final $modes {SS FF}
read_constraints_on_tree
set build_dir build/link_pair_eco
file mkdir $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Start cells stay put
# Every cell of the start is locked while the new cells are legalised, and
# gets its own status back afterwards. Fill is noted by name and place, so
# that only the fill under a new cell is lost.
set start_cells {}
set fill {}
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}
remove_fillers
global_route -start_incremental

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Touched nets lose their wires and are routed again.
set rerouted {}
proc reroute {net} {
  global rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}

# Word gates
# Each word bit leaves through an inverter from its register's QN, and that
# inverter stays the pin's driver, so the pin keeps its buffer. An OR gate
# goes in front of it, next to it, with scan_en on its other input: the pin
# is low while scan_en is high.
set gate_cell OR2x2_ASAP7_75t_L
set gates {word0 {} word1 {}}
foreach word {word0 word1} {
  for {set bit 0} {$bit < 132} {incr bit} {
    set port_net [[$block findBTerm tx_${word}\[$bit\]] getNet]
    set inverter [[net_driver $port_net] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
      error "tx_${word}\[$bit\] is driven by [$inverter getName], not an inverter"
    }
    set input [$inverter findITerm A]
    set register_net [$input getNet]
    set inner [new_net scan_idle_${word}_$bit]
    $input disconnect
    $input connect $inner
    lassign [$inverter getLocation] x y
    set gate [new_cell $gate_cell scan_idle_gate_${word}_$bit $x $y]
    [$gate findITerm A] connect $register_net
    [$gate findITerm Y] connect $inner
    reroute $register_net
    dict lappend gates $word [list $x $gate]
  }
}

# scan_en tree
# A buffer next to the scan_en pin keeps the pin's load as it was, and a
# second one sits between the two words' halves of the south edge. Each
# half has a buffer of its own, which drives clusters of twelve gates in x
# order, one buffer each.
set cluster_size 12
set enable_pin [$block findBTerm scan_en]
set enable_net [$enable_pin getNet]
set pin_box [$enable_pin getBBox]
set pin_buffer [new_cell BUFx2_ASAP7_75t_L scan_idle_buffer_pin [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $row_height}]]
[$pin_buffer findITerm A] connect $enable_net
reroute $enable_net
set scan_net [new_net scan_idle_scan_en]
[$pin_buffer findITerm Y] connect $scan_net

set south_y [expr {14 * $row_height}]
set clock_box [[$block findBTerm tx_clk] getBBox]
set south_buffer [new_cell BUFx4_ASAP7_75t_L scan_idle_buffer_south [$clock_box xMin] $south_y]
[$south_buffer findITerm A] connect $scan_net
set idle_net [new_net scan_idle_enable]
[$south_buffer findITerm Y] connect $idle_net

foreach word {word0 word1} {
  set members [lsort -integer -index 0 [dict get $gates $word]]
  set xs [lmap member $members {lindex $member 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set half_buffer [new_cell BUFx4_ASAP7_75t_L scan_idle_buffer_$word $middle $south_y]
  [$half_buffer findITerm A] connect $idle_net
  set half_net [new_net scan_idle_enable_$word]
  [$half_buffer findITerm Y] connect $half_net
  for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
    set cluster [lrange $members $first [expr {$first + $cluster_size - 1}]]
    set cluster_x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 0}]] / [llength $cluster]}]
    set index [expr {$first / $cluster_size}]
    set buffer [new_cell BUFx2_ASAP7_75t_L scan_idle_buffer_${word}_$index $cluster_x [expr {$south_y - 4 * $row_height}]]
    [$buffer findITerm A] connect $half_net
    set cluster_net [new_net scan_idle_enable_${word}_$index]
    [$buffer findITerm Y] connect $cluster_net
    foreach member $cluster {
      [[lindex $member 1] findITerm B] connect $cluster_net
    }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalise the new cells alone
detailed_placement
set moved 0
dict for {name start} $start_cells {
  lassign $start status x y master
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  error "$moved start cells moved or changed in legalisation"
}
check_placement

# Route the touched nets
global_route -end_incremental -verbose -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
lassign [drc_markers $build_dir/reports/eco_drc.rpt] markers notch_markers
puts "router markers $markers, of which $notch_markers are pins against the die's notch"
if {$markers > $notch_markers} {
  error "detailed routing left [expr {$markers - $notch_markers}] violations, listed in $build_dir/reports/eco_drc.rpt"
}

# Fill
# The start's fill comes back wherever no new cell stands, and the gaps
# round the new cells are filled as the finish stage fills.
set new_boxes {}
foreach inst [$block getInsts] {
  if {[string match scan_idle_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set dropped 0
foreach entry $fill {
  lassign $entry name master x y orient
  set cell [$db findMaster $master]
  set x1 [expr {$x + [$cell getWidth]}]
  set y1 [expr {$y + [$cell getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
puts "fill: $restored cells kept, $dropped removed under new cells"
puts "eco: [llength [dict get $gates word0]] + [llength [dict get $gates word1]] word gates, [llength $rerouted] start nets rerouted"

# Final checks
check_placement
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Hand-off
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Abstract
# Pins and outline are release 1.1.1's, so this must equal the abstract that
# the top was built with.
write_abstract_lef -bloat_occupied_layers $build_dir/abstract_raw.lef
set notch [list $link_pair_notch_west [expr {$link_pair_height - $link_pair_notch_depth}] \
  [expr {$link_pair_notch_west + $link_pair_notch_width}] $link_pair_height]
carve_abstract $build_dir/abstract_raw.lef $build_dir/$design.lef $notch $max_routing_layer

# Parasitics and timing on them
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corner_timing eco
