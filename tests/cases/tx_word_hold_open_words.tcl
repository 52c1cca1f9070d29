# Fault for the tx word hold report: every gate in front of a word has its
# scan_en input held at the value that passes the word, so the words have a
# path in shift again and the report must fail with exit 1.
set open_value {NOR2 0 OR2 0 AND2 1 NAND2 1}

# Master of the cell that an input's net comes from, through buffers and inverters
proc source_master {pin} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return none
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return $master
    }
    set pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
  return none
}

set word_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ NOR2* || ref_name =~ OR2* || ref_name =~ AND2* || ref_name =~ NAND2*"] \
  -filter "direction == output"]
set opened 0
foreach pin $word_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {![regexp {/tx_word[01]\[[0-9]+\]$} [get_full_name $net]]} {
    continue
  }
  set gate [get_cells -of_objects $pin]
  set master [get_property $gate ref_name]
  set kind [lindex [split $master x] 0]
  # The register input is the one that comes from a scan flop
  set enable {}
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    if {![string match SDFH* [source_master $input]]} {
      lappend enable $input
    }
  }
  if {[llength $enable] != 1} {
    error "[get_full_name $gate] in front of [get_full_name $net] has [llength $enable] inputs without a register"
  }
  set_case_analysis [dict get $open_value $kind] $enable
  incr opened
}
if {$opened == 0} {
  error "no gate in front of a word found"
}
puts "case: $opened word gates held open"
