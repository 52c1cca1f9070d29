# Nets across the partitions' edges, read whole in flat timing
#
# The top's SPEF and each partition copy's (read_spef -path) hold one part
# each of a net that crosses a partition's edge, and the timer keeps only the
# part on the driver's side: a partition output then drives no top wire, and
# a top net into a partition reaches its loads without the partition's wire.
# On the layouts of release 1.3 that made scan_out[0] of each pair 14 ps
# early at SS beside the partition's own view, which sees both parts.
# scripts/stitch_spef.py writes those nets whole, and the file is read after
# the others so that it takes their place. A sample of the stitched nets is
# then read back from the timer, so that a file the timer did not take fails
# the run.

# Stitch the nets of one pair of files and read them. Arguments: the top's
# SPEF, the partition's, a folder for the files, a tag for their names, and
# the extra arguments of read_spef (such as -name CORNER). Returns the
# summary file of the stitched nets.
proc read_boundary_parasitics {top_spef pair_spef work tag read_args} {
  file mkdir $work
  set out $work/boundary_$tag.spef
  set summary $work/boundary_$tag.tsv
  file delete -force $out $summary
  if {[catch {exec python3 scripts/stitch_spef.py --top $top_spef --partition $pair_spef \
      --design link_pair --out $out --summary $summary} message]} {
    error "stitching the nets across the partitions' edges failed: $message"
  }
  read_spef {*}$read_args $out
  return $summary
}

# Wire capacitance that the timer holds for each of up to COUNT stitched nets,
# spread over the summary, against the file's total. Returns the number of
# nets compared; a net whose figure differs by over 0.5% fails the run. Call
# it before delays are calculated: report_net then gives the reduced
# networks, whose totals are a few percent lower.
proc check_boundary_parasitics {summary count} {
  set in [open $summary]
  set rows {}
  while {[gets $in line] >= 0} {
    lassign [split $line \t] net total parts
    if {$net eq "" || ![string is double -strict $total]} {
      close $in
      error "line not understood in $summary: $line"
    }
    lappend rows [list $net $total]
  }
  close $in
  if {[llength $rows] == 0} {
    error "$summary lists no net"
  }
  set step [expr {max(1, [llength $rows] / $count)}]
  set compared 0
  for {set index 0} {$index < [llength $rows]} {incr index $step} {
    lassign [lindex $rows $index] net total
    set expected [expr {1000.0 * $total}]
    set nets [get_nets -quiet $net]
    if {[llength $nets] != 1} {
      error "stitched net $net is not in the netlist"
    }
    # report_net writes past with_output_to_variable, so its text is taken
    # by the timer's own redirection.
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $nets]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
      error "report_net of $net not understood: $text"
    }
    if {$high eq ""} {
      set high $low
    }
    set slack [expr {0.005 * $expected + 0.001}]
    if {$expected < $low - $slack || $expected > $high + $slack} {
      error [format "the timer holds %s to %s fF of wire on %s, against %.4f fF stitched" $low $high $net $expected]
    }
    incr compared
  }
  return $compared
}
