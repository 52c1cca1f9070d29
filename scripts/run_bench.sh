#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every run of designs/els.json.
# Usage: scripts/run_bench.sh [-k] [-d FILE] [-o FOLDER] [-a FILE] [-r FOLDER] [TEST ...] [+PLUSARG ...]
#   TEST      run only the runs whose plusargs name +test=TEST
#   +PLUSARG  added to every run (for example +seed=2)
#   -k        keep the existing build
#   -d FILE   take the sources and runs from design file FILE
#   -o FOLDER build and log folder (default build/bench)
#   -a FILE   also build FILE after the bench (a checker that binds into the
#             RTL); its lines that start with CHECKER are not read as the verdict
#   -r FOLDER take the design's RTL files from a copy under FOLDER
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=designs/els.json
folder=build/bench
jobs=4
keep=0
tests=()
extra=()
added=()
rtl_root=.
while [ "$#" -gt 0 ]; do
  case "$1" in
    -k) keep=1 ;;
    -o)
      if [ "$#" -lt 2 ]; then
        echo "run_bench: -o needs a folder" >&2
        exit 2
      fi
      folder=$2
      shift ;;
    -a|-d|-r)
      if [ "$#" -lt 2 ]; then
        echo "run_bench: $1 needs an argument" >&2
        exit 2
      fi
      case "$1" in
        -a) added+=("$2") ;;
        -d) design=$2 ;;
        *) rtl_root=${2%/} ;;
      esac
      shift ;;
    +*) extra+=("$1") ;;
    *) tests+=("$1") ;;
  esac
  shift
done

if [ ! -f "$design" ]; then
  echo "run_bench: missing design file $design" >&2
  exit 2
fi

# Files and runs from the design file
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
what = sys.argv[2]
if what == "rtl":
    print("\n".join(design["files"]))
elif what == "bench":
    print("\n".join(bench["files"]))
elif what == "top":
    print(bench["top"])
elif what == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif what == "period":
    print("%g" % design["clocks"][0]["period_ns"])
elif what == "runs":
    for entry in bench["plusargs"]:
        print(entry)
EOF
}

mapfile -t rtl < <(read_design rtl | sed "s|^|$rtl_root/|; s|^\./||") || exit 2
mapfile -t bench < <(read_design bench) || exit 2
mapfile -t runs < <(read_design runs) || exit 2
top=$(read_design top) || exit 2
timescale=$(read_design timescale) || exit 2
period=$(read_design period) || exit 2
models=(tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v)

for file in "${rtl[@]}" "${bench[@]}" "${models[@]}" "${added[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing file $file" >&2
    exit 2
  fi
done
if [ "${#runs[@]}" -eq 0 ]; then
  echo "run_bench: $design lists no runs" >&2
  exit 2
fi

mkdir -p "$folder"

# Source folders are searched for modules that the design file does not list,
# as the sign-off build does
includes=()
while read -r path; do
  includes+=("-I$path")
done < <(for file in "${rtl[@]}" "${bench[@]}"; do dirname "$file"; done | sort -u)

# Build
if [ "$keep" -eq 0 ] || [ ! -x "$folder/obj/bench" ]; then
  rm -rf "$folder/obj"
  echo "building $top"
  if ! verilator --binary --timing --timescale "$timescale" -j "$jobs" --build-jobs "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique -O2 \
      --Mdir "$folder/obj" --top-module "$top" -o bench "${includes[@]}" \
      "${models[@]}" "${rtl[@]}" "${bench[@]}" "${added[@]}" > "$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log" >&2
    echo "run_bench: the bench does not build; see $folder/build.log" >&2
    exit 2
  fi
fi

# Runs, four at a time
selected=()
for entry in "${runs[@]}"; do
  if [ "${#tests[@]}" -eq 0 ]; then
    selected+=("$entry")
  else
    for test in "${tests[@]}"; do
      case " $entry " in
        *" +test=$test "*) selected+=("$entry") ;;
      esac
    done
  fi
done
if [ "${#selected[@]}" -eq 0 ]; then
  echo "run_bench: no run matches ${tests[*]}" >&2
  exit 2
fi

run_one() {
  local entry=$1
  local name
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  local log="$folder/run.$name.log"
  local start end status
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/bench" $entry "${extra[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  local verdict
  verdict=$(grep -v -E "$skipped" "$log" | sed '/^[[:space:]]*$/d' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    printf "PASS  %-28s %6.1f s\n" "$name" "$(echo "$end - $start" | bc)"
  else
    printf "FAIL  %-28s %6.1f s  exit %s, last line: %s\n" "$name" "$(echo "$end - $start" | bc)" "$status" "$verdict"
    grep -m 3 "^ERROR" "$log" | sed 's/^/      /'
  fi
  grep "^FIGURE " "$log" | sed 's/^/      /'
}

skipped='^(FIGURE |- )'
if [ "${#added[@]}" -gt 0 ]; then
  skipped='^(FIGURE |- |CHECKER )'
fi
results="$folder/results.txt"
: > "$results"
running=0
for entry in "${selected[@]}"; do
  run_one "$entry" >> "$results" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

cat "$results"
passed=$(grep -c "^PASS" "$results")
total=${#selected[@]}
echo "$passed of $total runs passed"
[ "$passed" -eq "$total" ]
