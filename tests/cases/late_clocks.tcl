# Faults for flat timing and the clock targets, which must fail on each:
# eight delay cells between the core_clk port and its tree, as a root
# buffer far too weak would add, and four more ahead of u_pair2's core_clk
# pin, as a late tap would add, and four ahead of u_pair1's tx_clk pin, as
# a delay chain sized on the wrong timing would add

proc delay_ahead {net pins count prefix} {
  set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
  foreach pin $pins {
    disconnect_pin $net $pin
  }
  set from $net
  for {set i 0} {$i < $count} {incr i} {
    make_instance ${prefix}_$i $cell
    make_net ${prefix}_net$i
    connect_pin $from ${prefix}_$i/A
    connect_pin ${prefix}_net$i ${prefix}_$i/Y
    set from ${prefix}_net$i
  }
  foreach pin $pins {
    connect_pin $from $pin
  }
}

set loads [lmap pin [get_pins -of_objects [get_nets core_clk]] {get_full_name $pin}]
delay_ahead core_clk $loads 8 case_root

set tap [get_full_name [lindex [get_nets -of_objects [get_pins u_pair2/core_clk]] 0]]
delay_ahead $tap [list u_pair2/core_clk] 4 case_tap

set tx_net [get_full_name [lindex [get_nets -of_objects [get_pins u_pair1/tx_clk]] 0]]
delay_ahead $tx_net [list u_pair1/tx_clk] 4 case_tx
