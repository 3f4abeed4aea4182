#!/usr/bin/env bash
# latency cases of tests/latency_tb.sv on the RTL of one folder
set -uo pipefail

if [ "$#" -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: scripts/latency_cases.sh RTL_DIR, with RTL_DIR a folder"
  echo "LATENCY FAIL"
  exit 1
fi
rtl=$(realpath "$1")
cd "$(dirname "$0")/.."
limit=10
refusal="only 4 and 5 lanes meet the latency of 10 cycles"
failed=0

fail() {
  echo "$1"
  failed=1
}

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "LATENCY FAIL"
  exit 1
fi

# design files of design.json, taken from the folder
design=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ ! -f "$rtl/$(basename "$file")" ]; then
    echo "$rtl/$(basename "$file") not found"
    echo "LATENCY FAIL"
    exit 1
  fi
  design+=("$rtl/$(basename "$file")")
done
if [ "${#design[@]}" -eq 0 ]; then
  echo "no design files in design.json"
  echo "LATENCY FAIL"
  exit 1
fi

out=build/latency/$(echo "$rtl" | sed 's|^/||; s|/|_|g')
[ "$out" != build/latency/ ] || out=build/latency/root
rm -rf "$out"
mkdir -p "$out"

# Verilator rather than Icarus, because Icarus spends about 50 ms a cycle on mixed windows. The C++ is
# built at -O0, which takes about 25 s instead of 100 s, and every run still ends within a second.
# USERFATAL is made an error so that a $fatal in an elaboration block refuses the build.
build() {
  local lanes=$1
  timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERFATAL -j 4 \
    --top-module idu_latency_tb -GLANES="$lanes" -Mdir "$out/lanes$lanes" \
    -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/latency_tb.sv tb/models/icg_cell.v models/fakeram_256x128.v "${design[@]}" \
    > "$out/build$lanes.log" 2>&1
}

# one case: name, lanes, label, then plusargs; sets worst and taken
run_case() {
  local name=$1 lanes=$2 label=$3
  shift 3
  local log="$out/$name.$lanes$(echo "$label" | tr -c 'a-z0-9' '_').log"
  local result
  worst=""
  taken=""
  if ! timeout 120 "$out/lanes$lanes/Vidu_latency_tb" +case="tests/cases/latency_$name.txt" "$@" > "$log" 2>&1; then
    fail "$name, $lanes lanes$label: the simulation stopped (see $log): FAIL"
    return
  fi
  if ! grep -qx "LATENCY BENCH DONE" "$log"; then
    fail "$name, $lanes lanes$label: $(grep -m1 '^error' "$log" || echo 'no end line') (see $log): FAIL"
    return
  fi
  result=$(grep -m1 "^RESULT lanes $lanes " "$log")
  taken=$(grep -m1 "^TAKEN" "$log" | sed 's/^TAKEN *//')
  if [ -z "$result" ]; then
    fail "$name, $lanes lanes$label: no result line (see $log): FAIL"
    return
  fi
  set -- $result
  if [ "$5" = none ]; then
    fail "$name, $lanes lanes$label: no window qualified, $9 taken: FAIL"
    return
  fi
  worst=$5
  line="$name, $lanes lanes$label: worst $worst cycles (window taken in cycle $7, last group shown in cycle $9), ${11} of ${13} windows qualified"
  if [ "${13}" -le 40 ]; then
    line="$line, taken in cycles $taken"
  fi
  if [ "$worst" -gt "$limit" ]; then
    fail "$line: FAIL"
  else
    echo "$line: pass"
  fi
}

# the first two windows are taken back to back, before hop_ready falls
ready_rise() {
  local lanes=$1 label=$2 low=$3
  run_case ready_rise "$lanes" "$label, hop_ready low in cycle $low" +low="$low"
  case "$taken" in
    "1 2 "*) ;;
    *) fail "ready_rise, $lanes lanes$label, hop_ready low in cycle $low: first windows taken in cycles ${taken:0:8}, not 1 and 2: FAIL" ;;
  esac
}

for lanes in 4 5; do
  if ! build "$lanes"; then
    fail "$lanes lanes: build failed: $(grep -m1 -E '%Error|error' "$out/build$lanes.log") (see $out/build$lanes.log): FAIL"
    continue
  fi
  for low in 9 13 17 21; do
    ready_rise "$lanes" "" "$low"
  done
  run_case random "$lanes" ", seed 1" +seed=1
  run_case random "$lanes" ", seed 2" +seed=2
done

# three lanes pass only when refused at elaboration or when every window meets the limit
if build 3; then
  echo "3 lanes: elaborated"
  for low in 7 13 19; do
    ready_rise 3 ", elaborated" "$low"
  done
  run_case three_lanes_high 3 ", elaborated"
elif grep -q "$refusal" "$out/build3.log"; then
  echo "3 lanes: elaboration refused ($refusal): pass"
else
  fail "3 lanes: build failed without the refusal: $(grep -m1 -E '%Error|error' "$out/build3.log") (see $out/build3.log): FAIL"
fi

if [ "$failed" -ne 0 ]; then
  echo "LATENCY FAIL"
  exit 1
fi
echo "LATENCY PASS"
