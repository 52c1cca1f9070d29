#!/usr/bin/env bash
# Runs the CI steps in parallel lanes, prints each verdict, and ends with the pass and fail counts.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results
: > "$results"
started=$SECONDS

# The machine has 15 threads for CI. The top's sign-off holds 4 throughout,
# the layouts take the flow's 8 (THREADS in tools/tools.mk) beside the
# simulations alone, and each of the two check lanes that follow holds 4.
# Checks get THREADS=4 only once their layouts exist, so that no layout is
# ever built at another thread count.
check_threads=4

steps=(signoff_els four_state four_state_fails latency latency_fails hold_report_fails stitch_fails rates_sweep_fails
  place_link_pair place_els
  flow_link_pair floorplan_link_pair floorplan_check_fails scan_shift_link_pair scan_shift_fails
  chains_fails early_link_pair fifo_occupancy fifo_occupancy_fails quiet_window_fails
  signoff_link_pair early_els)

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" | tee -a "$results"
  else
    echo "FAIL  $name  $((SECONDS - start)) s" | tee -a "$results"
    return 1
  fi
}

# A step whose layout was not built fails without running.
not_run() {
  local name=$1
  local reason=$2
  echo "not run: $reason" > "build/ci/$name.log"
  echo "FAIL  $name  0 s  (not run: $reason)" | tee -a "$results"
}

source_checks=lock,design,bench,coverage,mutants

# Sign-off of the top's sources, bench, coverage and mutants, the longest step
step signoff_els signoff run signoff/els.toml --only $source_checks -j 4 --out build/ci/signoff_els &

# The project's own simulations on the RTL. Each check and its fault case
# share a work folder, so they run one after the other. The fault cases of
# the hold-repair report, the stitched parasitics and the rates sweep, which
# need no layout, follow them.
simulations() {
  step four_state make four-state
  step four_state_fails make four-state-case
  step latency make latency
  step latency_fails make latency-case
  step hold_report_fails make handoff-hold-case
  step stitch_fails make stitch-spef-case
  step rates_sweep_fails make rates-sweep-case
}
simulations &
simulation_lane=$!

# Both levels through global placement, with the partition's abstract and
# timing views that the top and its early sign-off read
pair_placed=0
top_placed=0
if step place_link_pair make place-link_pair build/link_pair/link_pair.lef \
    build/link_pair/link_pair_ss.lib build/link_pair/link_pair_tt.lib build/link_pair/link_pair_ff.lib; then
  pair_placed=1
  step place_els make place-els && top_placed=1
else
  not_run place_els "place_link_pair failed"
fi
wait "$simulation_lane"

# Partition checks on the placed layout, the chain check's case on the placed
# top, then the FIFO occupancy runs and the quiet window's fault case
partition_checks() {
  local name
  if [ "$pair_placed" -eq 1 ]; then
    step flow_link_pair make ci-flow THREADS=$check_threads
    step floorplan_link_pair make check-link_pair
    step floorplan_check_fails make check-case-link_pair THREADS=$check_threads
    step scan_shift_link_pair make scan-shift-link_pair SCAN_STAGE=place
    step scan_shift_fails make scan-shift-case
    step early_link_pair make early-link_pair THREADS=$check_threads
  else
    for name in flow_link_pair floorplan_link_pair floorplan_check_fails scan_shift_link_pair \
        scan_shift_fails early_link_pair; do
      not_run $name "place_link_pair failed"
    done
  fi
  if [ "$top_placed" -eq 1 ]; then
    step chains_fails make chains-case-link_pair chains-case-els CHAIN_STAGE=place
  else
    not_run chains_fails "place_els failed or did not run"
  fi
  step fifo_occupancy make fifo-occupancy
  step fifo_occupancy_fails make fifo-occupancy-case
  step quiet_window_fails make quiet-window-case
}

# Partition sign-off, then the top's constraints and taps
top_checks() {
  step signoff_link_pair signoff run signoff/link_pair.toml --only $source_checks -j 4 --out build/ci/signoff_link_pair
  if [ "$top_placed" -eq 1 ]; then
    step early_els make early-els THREADS=$check_threads
  else
    not_run early_els "place_els failed or did not run"
  fi
}

partition_checks &
top_checks &
wait

# Steps without a verdict, from a lane that died, count as failures.
for name in "${steps[@]}"; do
  if ! grep -q "^[A-Z]*  $name  " "$results"; then
    echo "FAIL  $name  (no verdict)" | tee -a "$results"
  fi
done

# Logs of the failed steps
for name in $(awk '$1 == "FAIL" {print $2}' "$results"); do
  echo "--- $name: build/ci/$name.log"
  tail -25 "build/ci/$name.log" 2>&1 | sed 's/^/      /'
done

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed, $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
