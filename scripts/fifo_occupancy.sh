#!/usr/bin/env bash
# Occupancy check of every tx FIFO in every run of the testbench.
# Usage: scripts/fifo_occupancy.sh [-o FOLDER] [PATCH]
#   -o FOLDER work folder (default build/fifo_occupancy)
#   PATCH     applied with patch -p1 to a copy of rtl/ first
# Exit 0 on a pass, 1 when a check fails, 2 when the check can't run.
set -u -o pipefail

folder=build/fifo_occupancy
if [ "${1:-}" = -o ]; then
  folder=${2:?fifo_occupancy: -o needs a folder}
  shift 2
fi
patch_file=${1:+$(realpath "$1")}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
fifos=8

rm -rf "$folder"
mkdir -p "$folder"
bench_options=(-o "$folder/bench" -a tb/fifo_occupancy.sv)

# Patched copy of the RTL
if [ -n "$patch_file" ]; then
  cp -r rtl "$folder/rtl"
  if ! (cd "$folder" && patch -p1 --quiet < "$patch_file"); then
    echo "FIFO-OCCUPANCY ERROR: $patch_file does not apply"
    exit 2
  fi
  bench_options+=(-r "$folder")
fi

scripts/run_bench.sh "${bench_options[@]}" > "$folder/bench.out" 2>&1
bench_status=$?
cat "$folder/bench.out"
if [ "$bench_status" -ne 0 ] && [ "$bench_status" -ne 1 ]; then
  echo "FIFO-OCCUPANCY ERROR: the testbench did not run (exit $bench_status)"
  exit 2
fi

# Every run: its violations, and each FIFO's edge counts
python3 - "$folder" "$fifos" <<'EOF'
import re, sys

folder, fifos = sys.argv[1], int(sys.argv[2])
try:
    results = open(f"{folder}/bench/results.txt").read().splitlines()
except OSError:
    print("FIFO-OCCUPANCY ERROR: no run results")
    sys.exit(2)
runs = [line.split()[1] for line in results if line.startswith(("PASS ", "FAIL "))]
passed = {line.split()[1] for line in results if line.startswith("PASS ")}
if not runs:
    print("FIFO-OCCUPANCY ERROR: no run results")
    sys.exit(2)

counted = re.compile(r"^CHECKER fifo_occupancy (\S+)\.u_occupancy: (\d+) of (\d+) core_clk and (\d+) of (\d+) tx_clk edges checked$")
violation = re.compile(r"FIFO-OCCUPANCY FAIL (\S+)\.u_occupancy at ([\d.]+ ns): (.*)$")
failures = []
totals = {}
for run in runs:
    try:
        lines = open(f"{folder}/bench/run.{run}.log").read().splitlines()
    except OSError:
        print(f"FIFO-OCCUPANCY ERROR: no log for {run}")
        sys.exit(2)
    violations = []
    seen = {}
    for line in lines:
        match = violation.search(line)
        if match:
            violations.append(f"{run}: {match.group(1)} at {match.group(2)}: {match.group(3)}")
        match = counted.match(line)
        if match:
            seen[match.group(1)] = [int(number) for number in match.groups()[1:]]
    failures += violations
    for fifo, counts in seen.items():
        total = totals.setdefault(fifo, [0, 0, 0, 0])
        for index, count in enumerate(counts):
            total[index] += count

    # A violation stops the run, so its counts are incomplete
    if violations:
        continue
    if run not in passed:
        failures.append(f"{run}: the run failed without an occupancy violation")
    if len(seen) != fifos:
        failures.append(f"{run}: {len(seen)} of {fifos} FIFOs reported their counts")
    for fifo, (core, _, tx, _) in sorted(seen.items()):
        if core == 0 or tx == 0:
            failures.append(f"{run}: {fifo} checked {core} core_clk and {tx} tx_clk edges")

print(f"{'FIFO':40} {'core_clk edges checked':>24} {'tx_clk edges checked':>24}")
for fifo, (core, core_edges, tx, tx_edges) in sorted(totals.items()):
    print(f"{fifo:40} {core:11d} of {core_edges:9d} {tx:11d} of {tx_edges:9d}")
print(f"summed over {len(runs)} runs")
for failure in failures:
    print(f"  {failure}")
if failures:
    print(f"FIFO-OCCUPANCY FAIL: {len(failures)} findings")
    sys.exit(1)
print(f"FIFO-OCCUPANCY PASS: {fifos} FIFOs checked in each of {len(runs)} runs")
EOF
