#!/usr/bin/env bash
# prints the netlist, chain order file and database to check: the final ones of the route
# variant, or else a stand-in stitched from a copy of the placed base variant
set -euo pipefail
cd "$(dirname "$0")/.."

route=build/flow/results/asap7/idu/${ROUTE_VARIANT:-route}
if [ -f "$route/6_final.v" ]; then
  echo "$route/6_final.v $route/scan_chains.txt $route/6_final.odb"
  exit 0
fi

# continuous integration places globally only, and the stitch needs locations alone
base=build/flow/results/asap7/idu/base
standin=build/scan_sim/standin
placed=$base/3_place.odb
[ -f "$placed" ] || placed=$base/3_3_place_gp.odb
if [ ! -f "$placed" ]; then
  echo "neither $route/6_final.v nor a placed base variant exists" >&2
  exit 1
fi
echo "no final netlist yet, so a stand-in is stitched from $placed" >&2

# one stitch at a time when targets run in parallel
mkdir -p build/scan_sim
exec 9> build/scan_sim/standin.lock
flock 9

if [ ! -f "$standin/idu_stitched.v" ] || [ "$(cat "$standin/source" 2>/dev/null)" != "$placed" ] || \
   [ -n "$(find "$placed" flow/scan_stitch.tcl scripts/scan_standin.tcl -newer "$standin/idu_stitched.v")" ]; then
  rm -rf "$standin"
  mkdir -p "$standin"
  echo "$placed" > "$standin/source"
  cp "$placed" "$standin/3_place.odb"
  PROJECT_HOME=$PWD RESULTS_DIR=$PWD/$standin STANDIN_DB_IN=$PWD/$standin/3_place.odb \
    openroad -exit -no_splash -threads 1 scripts/scan_standin.tcl > "$standin/stitch.log" 2>&1 || {
    tail -20 "$standin/stitch.log" >&2
    exit 1
  }
  rm "$standin/3_place.odb"
fi
echo "$standin/idu_stitched.v $standin/scan_chains.txt $standin/idu_stitched.odb"
