#!/usr/bin/env bash
# Runs each CI step, prints its verdict, and ends with the pass and fail counts.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# Sign-off of sources, bench, coverage and mutants at each level
step signoff_link_pair signoff run signoff/link_pair.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_link_pair
step signoff_els signoff run signoff/els.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_els

# Partition flow through global placement, its netlist against the RTL
step flow_link_pair make ci-flow
step floorplan_link_pair make check-link_pair
step floorplan_check_fails make check-case-link_pair

# The project's own simulations, each also on its fault case
step four_state make four-state
step four_state_fails make four-state-case
step latency make latency
step latency_fails make latency-case
step scan_shift_link_pair make scan-shift-link_pair SCAN_STAGE=place
step scan_shift_fails make scan-shift-case

# Constraints and taps before routing, every level
step early_link_pair make early-link_pair
step early_els make early-els

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
