# link_pair outline, read by the partition's flow and by the top

# A rectangle with a notch in the middle of its north edge. At the top the
# notch takes the lower part of three upright SRAMs, in slots with pin-access
# gaps between them, deep enough to leave a routing band above them. The sizes are derived in the notch floorplan record.
set link_pair_width 99.792
set link_pair_height 71.82
set link_pair_notch_width 34.992
set link_pair_notch_depth 12.96
set link_pair_notch_west [expr {($link_pair_width - $link_pair_notch_width) / 2}]
set link_pair_notch_slots 3
