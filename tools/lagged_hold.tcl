# laypnr: the options of the partition's second, lagged hold pass. Without
# -hold_missed_only its repair also pads ends that meet the margin narrowly
# (RSZ-9495), which the first pass has already done. Sourced by
# repair_hold (flow/lib/backend.tcl) through LAGGED_HOLD_SETTINGS; it
# reads lagged_hold_repair.
set lagged_hold_repair {-hold_missed_only}
