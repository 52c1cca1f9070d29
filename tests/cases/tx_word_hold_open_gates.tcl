# Release 1.2's check on the ECO'd partition, run at that release's commit
# Fault for the tx word hold report on an ECO'd layout: every scan_idle gate
# has its scan_en input held at the value that passes the word, so the words
# have a path in shift again and the report must fail with exit 1.
set gate_inputs [get_pins -quiet */scan_idle_gate_*/B]
if {[llength $gate_inputs] == 0} {
  error "no scan_idle gate found"
}
foreach pin $gate_inputs {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set_case_analysis [expr {[string match AND* $master] ? 1 : 0}] $pin
}
