# Fault case of the read-back of stitched nets (scripts/boundary_parasitics.tcl):
# the partition alone with its parasitics, and a summary that gives its
# scan_out[0] net a total of 1 pF, far above its wire. The read-back must
# fail. Environment: PAIR_NETLIST, PAIR_SPEF, WORK.
source flow/lib/kit.tcl
source scripts/boundary_parasitics.tcl
foreach lib [kit_liberty SS L] {
  read_liberty $lib
}
read_verilog $::env(PAIR_NETLIST)
link_design link_pair
read_spef $::env(PAIR_SPEF)
file mkdir $::env(WORK)
set summary $::env(WORK)/wrong_total.tsv
set out [open $summary w]
puts $out "scan_out_net_0\t1.0\t1"
close $out
if {[catch {check_boundary_parasitics $summary 40} message]} {
  puts "read-back failed: $message"
  exit 1
}
puts "read-back passed"
exit 0
