# els floorplan: outline, partitions and SRAMs, pins, taps
source flow/els/setup.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/macros.tcl

read_cell_views
fit_partition_footprint link_pair
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Outline
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_tracks

# Partitions and SRAMs
set placed [place_partitions $partition_placements $macro_halo]
lappend placed {*}[place_sram_slots $sram_placements $macro_halo $link_pair_notch_slots $sram_band]
check_macros_placed $placed

# Pins
constrain_pins $pin_plan
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Notch columns and the band over the SRAMs
# The SRAMs block M1 to M4, so a cell between two of them, or between one and
# the notch wall, reaches the rest of the top only by M5 and M6 over an SRAM.
# Cells there drew long wires over the SRAMs and through the gaps, so these
# areas lose their rows, and the band above each SRAM group stays free for
# routing. The free middle slots of u_pair0 and u_pair3 keep their rows above
# the partition's top edge only, since sign-off reads the partition's full
# outline and counts a cell in the notch as an overlap.
puts "notch areas closed: [block_notch_gaps $partitions $macro_halo 5.0]"

# Soft keep-outs
# Logic in the rows under the partitions or in the middle channel reaches the
# strip only through a channel 11.7 um wide, with the partitions closed to
# every layer below M7 on both sides. Placed there, link 4's queue logic and
# the drop counters filled the middle channel with vertical wires, and
# detailed routing stopped at 2,306 markers where the channel meets the strip.
# The placer keeps out of these areas, while legalization may still put the
# port buffers and repair cells there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set west_pair [[ord::get_db_block] findInst u_pair1]
set east_pair [[ord::get_db_block] findInst u_pair2]
set partition_top [expr {[lindex [$west_pair getLocation] 1] + round($link_pair_height * $dbu)}]
set keep_outs [list \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {round($partition_south * $dbu) - $halo}]] \
  [list [expr {[[$west_pair getBBox] xMax] + $halo}] [$core yMin] [expr {[[$east_pair getBBox] xMin] - $halo}] \
    [expr {$partition_top + $halo}]]]
foreach box $keep_outs {
  [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft
}

report_size floorplan
save_stage floorplan
