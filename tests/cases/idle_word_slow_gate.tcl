# Fault case of the idle words' timing: the gate in front of tx_word0[0] 2 ns slow
set word_driver [get_pins -of_objects [get_nets {tx_word0[0]}] -filter "direction == output"]
if {[llength $word_driver] != 1} {
  error "tx_word0\[0\] has [llength $word_driver] drivers"
}
foreach pin [get_pins -of_objects [get_cells -of_objects $word_driver] -filter "direction == input"] {
  set_assigned_delay -cell -from $pin -to $word_driver 2000
}
