# Release 1.2's check on release 1.1.1's layout, run at release 1.2's commit
# Fault for the tx word hold report: the cells that drive the word ports are
# taken out of timing on a layout without the ECO's scan_idle gates, so the
# words have no path in shift and the report must stop with exit 2.
set word_drivers [get_pins -of_objects [get_nets tx_word*] -filter "direction == output"]
set_disable_timing [get_cells -of_objects $word_drivers]
