# Fault for the chain check: the first synchronizer stage on a chain is moved
# to the end of that chain, ahead of its scan output port. Sourced by the
# floorplan check after it has read the layout, so its procedures are here.
set block [ord::get_db_block]

# Chain members from scan_in to scan_out, as the check walks them
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL" && [llength $flops] < 100000} {
    lassign [chain_step $net "scan_out\[$chain\]"] kind target
    if {$kind ne "flop"} {
      break
    }
    lappend flops [$target getInst]
    set net [[[$target getInst] findITerm QN] getNet]
  }
  return $flops
}

set moved ""
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set flops [chain_flops $chain]
    foreach flop [lrange $flops 0 end-1] {
      if {![is_sync_first_stage_name [$flop getName]]} {
        continue
      }
      # Bypass the stage: its successor's SI takes the stage's SI net
      set stage_in [[$flop findITerm SI] getNet]
      lassign [chain_step [[$flop findITerm QN] getNet] "scan_out\[$chain\]"] kind next_si
      $next_si disconnect
      $next_si connect $stage_in
      [$flop findITerm SI] disconnect

      # Put it last: the port moves to the stage's output
      set port [$block findBTerm "scan_out\[$chain\]"]
      set end_net [$port getNet]
      $port disconnect
      [$flop findITerm SI] connect $end_net
      $port connect [[$flop findITerm QN] getNet]
      set moved [$flop getName]
      break
    }
    if {$moved ne ""} {
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no synchronizer first stage inside a chain"
}
puts "case: $moved moved to the end of its chain"
